# The request's synchronizer reset by the core, so a short reset makes the standing request look new
/^  sync_2ff u_sync_snap_req ($/,/^  );$/s/^    \.rst_n (1'b1),$/    .rst_n (core_rst_sync_n),/
