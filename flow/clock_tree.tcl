# Clock trees

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] sync_pairs.tcl]
read_db $build_dir/3_place.odb
design_settings
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Give each register file a clock buffer of its own
# The tree builder would put the twelve macros on a macro tree of their own
# and clock them well before the flops. Behind a buffer beside its clock
# pins, each macro is a sink of the register tree like a clock gate, and
# its two clock pins no longer load a leaf as forty flops would.
set macro_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set root_net [$block findNet core_clk]
set macro_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $macro_buffer_master "register_file_clock_buffer_$macro_index"]
  set leaf [odb::dbNet_create $block "register_file_clock_$macro_index"]
  $leaf setSigType CLOCK
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $leaf
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $leaf
  set x [expr {$pin_x - [to_dbu [expr {$macro_halo + 1.0}]]}]
  $buffer setLocation $x [expr {$pin_y - [$macro_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr macro_index
}
detailed_placement
puts "Buffered the clocks of $macro_index register files"

# Build both trees
# LVT buffers only. The skew bound covers the port registers, which sign-off
# holds to 30 ps of the mean arrival.
set_cts_config -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L
clock_tree_synthesis -max_skew 40 -apply_ndr none

# Clock each synchronizer's two flops from one leaf
sync_pairs::share_leaf

# Read the constraints again against the built tree
# Port budgets count from the mean register latency once the tree exists.
read_flow_constraints
estimate_parasitics -placement
puts "After the tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair setup, then hold at every corner
# Most hold buffers are set by the constraints: lane inputs arrive with no
# hold budget and the register files want about 50 ps on their write pins.
# Hold keeps a small margin here and is repaired again on the global routes.
# The repairs leave the gate and the D net between each synchronizer's flops,
# whose pair shares a leaf again if a repair moved a clock pin.
sync_pairs::keep
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
sync_pairs::share_leaf
detailed_placement
sync_pairs::report
check_placement -verbose
global_connect

# Report timing and the clocks
estimate_parasitics -placement
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join [file dirname [info script]] clock_report.tcl]
report_design_area
report_stage_figures clock_tree

write_db $build_dir/4_cts.odb
stage_done clock_tree $stage_start
