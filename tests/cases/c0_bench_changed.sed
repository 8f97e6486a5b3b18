# Latency limit raised by one cycle
s/^\( *localparam int LATENCY_LIMIT = \)12;$/\113;/
