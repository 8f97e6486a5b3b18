# Snapshot reset sweep: ring phase, reset placement and length, ring reset and power-on

# Start the ring clock at the phase given on the command line
/^    #3\.217;$/c\
    begin\
      real phase;\
      if (!$value$plusargs("ring_phase_ns=%f", phase)) begin\
        phase = 3.217;\
      end\
      #(phase);\
    end

# Declare the sweep settings ahead of the clock processes
/^  \/\/ Core clock process: reset pin, output checks, lane words$/i\
  // Snapshot sweep settings and the times it judges by\
  string   sweep_kind = "";\
  int      sweep_length = 600;\
  realtime ring_edge_time [int];\
  realtime core_run_time = 0;\
  realtime core_first_run_time = 0;\

# Note when the core runs again and when the ring samples
/^    cycle = cycle + 1;$/a\
    if (cycle == core_rise_cycle + 3) begin\
      core_run_time = $realtime;\
      if (core_first_run_time == 0) begin\
        core_first_run_time = $realtime;\
      end\
    end
/^    ring_cycle = ring_cycle + 1;$/a\
    ring_edge_time[ring_cycle] = $realtime;

# Add the sweep tasks ahead of the core_reset run
/^  \/\/ Core reset alone, the first accepted lane word, and a short pulse$/i\
  `include "snapshot_sweep.svh"\

# Read from power-on when the sweep asks for it
/^  task automatic run_core_reset();$/,/^    standard_lanes();$/{
/^    standard_lanes();$/i\
    if ($test$plusargs("sweep_power_on")) begin\
      if ($value$plusargs("core_release=%d", core_rise_cycle)) begin\
        zero_to = core_rise_cycle + 2;\
      end\
      if ($value$plusargs("ring_release=%d", ring_rise_cycle)) begin\
        note($sformatf("ring released in ring cycle %0d", ring_rise_cycle));\
      end\
      sweep_power_on();\
    end
}

# Run one reset of the sweep in place of the rest of the run
/^    \/\/ Reset the core in mid-traffic with a status read on the ring$/i\
    if ($value$plusargs("sweep=%s", sweep_kind)) begin\
      if (!$value$plusargs("sweep_length=%d", sweep_length)) begin\
        sweep_length = 600;\
      end\
      if ($test$plusargs("workaround")) begin\
        sweep_workaround();\
      end else begin\
        sweep_reset();\
      end\
      return;\
    end
