# Finding J10: the ring withdraws its request while it sees the core in reset, so an acknowledge still on its
# way pairs with the next request
/^  assign snapshot_take = /,/^  end$/s/^    if (!rst_n) begin$/    if (!rst_n || core_in_reset_sync) begin/
