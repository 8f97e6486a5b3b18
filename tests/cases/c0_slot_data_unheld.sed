# Slot data loaded in every cycle, not only with a valid row
/slot_data_q <= 64'd0;/{
n
s/end else if (cross_valid) begin/end else begin/
}
