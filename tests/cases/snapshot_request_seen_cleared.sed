# Finding H3's short reset: request_seen cleared by the core reset, so the core takes the standing request as new
s/^    request_seen <= snap_req_sync & (request_seen | rst_n);$/    request_seen <= snap_req_sync \& rst_n;/
