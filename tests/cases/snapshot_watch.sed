# Snapshot reset sweep: load watch on every run, and CORE_STATE reads in place of LANE2_ERRORS with +read_state

# Add the watch beside the sweep tasks
/^  `include "snapshot_sweep.svh"$/a\
  `include "snapshot_watch.svh"

# Read CORE_STATE instead when the run asks for it
s/^        sweep_reset();$/        if ($test$plusargs("read_state")) sweep_state(); else sweep_reset();/
s/^      sweep_power_on();$/      if ($test$plusargs("read_state")) sweep_power_on_state(); else sweep_power_on();/
