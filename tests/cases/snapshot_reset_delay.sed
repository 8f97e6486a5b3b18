/^    \/\/ Reset the core in mid-traffic with a status read on the ring$/i\
    // Delay the reset by the number of core cycles given on the command line\
    begin\
      int delay;\
      if ($value$plusargs("reset_delay=%d", delay)) begin\
        wait_cycles(delay);\
      end\
    end\

/fail(\$sformatf("read across the core reset answered %014h", reply));/{
n
a\
    note($sformatf("core_rst_n fell in core cycle %0d, read answered status %0d data %08h", core_fall_cycle,\
                   reply[48:47], reply[31:0]));
}
