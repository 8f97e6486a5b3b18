# Clock the ring output flop of ring_tx_valid from the core clock port
/u_ring_node\.ring_tx_valid\$_/s/\.CLK([^)]*)/.CLK(core_clk)/
