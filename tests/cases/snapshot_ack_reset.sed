# snap_ack reset by the core alone, so a short reset drops an acknowledge that the ring may still act on
s/^    snap_ack <= snap_req_sync & request_seen;$/    snap_ack <= rst_n \& snap_req_sync \& request_seen;/
