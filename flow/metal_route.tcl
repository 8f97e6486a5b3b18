# Metal-only ECO, routing of the proved patch

source [file join [file dirname [info script]] metal_common.tcl]

# Read the patch
source $::env(METAL_PATCH)
puts "Patch to threshold $metal_threshold from $metal_start_threshold: [llength $metal_cuts] cuts"

# Record each cell's master, place, orientation and status, fill included
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Time the start at every corner
foreach corner {slow typical fast} {
  read_spef -corner $corner $start_dir/final.spef
}
report_stage_figures start

# Take each endpoint's hold slack at the start
source [file join [file dirname [info script]] hold_restore.tcl]
set hold_start [hold::table $start_dir/final.odb $start_dir/final.spef start]

# Reserve routing room by layer as the first route did
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# Replay the proved patch in an edit session of the global router
global_route -start_incremental
source $::env(METAL_ASSIGNMENT)
apply_patch $metal_cuts $metal_assignment
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/replayed.v
set proved [open $::env(METAL_PROVED)]
set replayed [open $build_dir/replayed.v]
set same [expr {[read $proved] eq [read $replayed]}]
close $proved
close $replayed
if {!$same} {
  error "the replayed patch differs from the netlist that was proved"
}
file delete $build_dir/replayed.v

# Take the wires off the touched nets
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "Nets to route again: [llength $rerouted]"
set file [open $build_dir/rerouted_nets.txt w]
puts $file [join $rerouted \n]
close $file

# Route the touched nets
global_route -end_incremental -congestion_report_file $build_dir/metal_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check rules, antennas and wiring
set violations [rule_violations $build_dir/metal_route_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
if {$violations > 0 || [dict size $faults] > 0} {
  error "routing left $violations rule violations and wiring faults: $faults"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "routing left $antennas antenna violations"
}

# Time the new compares on the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set spare_pins {}
foreach entry $metal_assignment {
  lappend spare_pins [get_pins [lindex $entry 2]/Y]
}
set compare_slack [worst_slack_through $spare_pins]
puts [format "New compares: worst setup slack %.1f ps" $compare_slack]
if {$compare_slack < 0} {
  error [format "the new compares miss setup by %.1f ps" [expr {-$compare_slack}]]
}

# Restore hold with spare buffers only
hold::restore $hold_start -spares_only

# Check placement, supplies and macros
check_placement -verbose
check_supplies
check_macros

# Compare every cell and the fill with the start
set differences {}
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend differences "$name added"
  } elseif {[dict get $before $name] ne $now} {
    lappend differences "$name was [dict get $before $name], is $now"
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend differences "$name removed"
  }
}
puts "Cells compared with the start: [dict size $before], differences: [llength $differences]"
if {[llength $differences] > 0} {
  error "the metal-only stage changed cells: [join [lrange $differences 0 9] {; }]"
}

# Write the used spares, the scan chains and the final views
set file [open $build_dir/metal_cells.txt w]
puts $file [join [lmap entry $metal_assignment {lindex $entry 2}] \n]
close $file
file copy -force $start_dir/scan_chains.txt $build_dir/scan_chains.txt
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Report the final timing
report_stage_figures final
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_timing.rpt
report_checks -scene slow -path_delay max -through $spare_pins -group_path_count 12 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt

stage_done metal_eco $stage_start
