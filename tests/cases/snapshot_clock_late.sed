# Proof clocks without the clock rule: the core clock may start at any time after power-on
/^module snapshot_clock_ratio/,/^endmodule/{
/^    reg       ring_started = 1'b0;$/a\
    reg       core_started = 1'b0;\
    reg       core_ran = 1'b0;
/^        started <= 1'b1;$/a\
        if (core_edge) begin\
            core_started <= 1'b1;\
        end\
        if (ring_edge) begin\
            core_ran <= core_started;\
        end
s/^        if (ring_edge && ring_started) begin$/        if (ring_edge \&\& ring_started \&\& core_ran) begin/
}
