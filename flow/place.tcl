# Placement

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] sync_pairs.tcl]
read_db $build_dir/3_3_clock_gates.odb
design_settings
read_sdc $::env(SDC_FUNC)

# Place by timing and routability
# The placement starts from the first one, so chains and clock gates keep
# their neighbourhoods. Clock gates and macros stay where they are.
global_placement -incremental -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# Put the two flops of each synchronizer side by side
sync_pairs::place_together

# Buffer the ports and repair slew, capacitance and fanout
# Port buffers are LVT, as the plan keeps SLVT for paths that need it.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Connect the supplies of new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report utilization
report_design_area
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
stage_done place $stage_start
