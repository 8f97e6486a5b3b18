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
# The tables are timed in other sessions while this one routes.
source [file join [file dirname [info script]] hold_restore.tcl]
set hold_start_tables [hold::launch start $start_dir/final.def]

# Reserve routing room by layer as the first route did
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}

# Route the touched nets again and check the result
set rerouted [dict create]
proc route_touched {label} {
  set count 0
  foreach name [lsort [dict keys $::touched]] {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
    incr count
  }
  set ::touched [dict create]
  puts "Nets to route again for $label: $count"
  global_route -end_incremental -congestion_report_file $::build_dir/${label}_congestion.rpt
  detailed_route {*}$::route_layers -verbose 1
  check_routing $label
}

proc check_routing {label} {
  set violations [rule_violations $::build_dir/${label}_drc.rpt]
  set faults [wiring_faults]
  dict unset faults Loop
  if {$violations > 0 || [dict size $faults] > 0} {
    error "$label left $violations rule violations and wiring faults: $faults"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "$label left $antennas antenna violations"
  }
}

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
route_touched metal_route

# Time the extracted routes
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/final.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::build_dir/final.spef
  }
}
extract_and_time

# Return the worst setup slack of each lane's new compare
proc compare_slacks {} {
  set slacks [dict create]
  foreach entry $::metal_assignment {
    lassign $entry gate type spare gap replaced lane
    set pin [get_pins $spare/Y]
    set worst 1e30
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 20 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {![dict exists $slacks $lane] || $worst < [dict get $slacks $lane]} {
      dict set slacks $lane $worst
    }
  }
  return $slacks
}

proc worst_compare_slack {slacks} {
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

# Repair a late compare with a spare buffer in front of its loads
# The pool holds one size of each gate, so a spare buffer is the only
# stronger driver that a metal-only change can add. It takes the nearest free
# buffer to the loads and moves every load of the compare onto it.
proc buffer_compare {cut} {
  set result [reference_net [dict get $cut result]]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach {name pin} [dict get $::moved_loads [dict get $cut cut]] {
    set iterm [[$::block findInst $name] findITerm $pin]
    lappend loads $iterm
    lassign [instance_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set spares [free_spares]
  set nearest ""
  if {[dict exists $spares BUF]} {
    foreach spare [dict get $spares BUF] {
      lassign $spare name centre
      set gap [distance_um $point $centre]
      if {$gap <= $::reach_um && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $name $gap]
      }
    }
  }
  if {$nearest eq ""} {
    error "no free spare buffer within $::reach_um um of the loads of [dict get $cut cut]"
  }
  set buffer [$::block findInst [lindex $nearest 0]]
  set input [$buffer findITerm A]
  touch [$input getNet]
  $input disconnect
  $input connect $result
  set output [odb::dbNet_create $::block "[$result getName]_buffered"]
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  touch $result
  touch $output
  lappend ::metal_assignment [list "[$result getName]_buffer" BUF [$buffer getName] [lindex $nearest 1] \
    [$result getName] [dict get $cut lane]]
  puts [format "Buffered lane %d with %s (%s), %.1f um from its loads" [dict get $cut lane] [$buffer getName] \
    [[$buffer getMaster] getName] [lindex $nearest 1]]
}

# Repair setup with spare buffers only
set slacks [compare_slacks]
set compare_slack_routed [worst_compare_slack $slacks]
puts [format "New compares after routing: worst setup slack %.1f ps" $compare_slack_routed]
for {set round 1} {[worst_compare_slack $slacks] < 0} {incr round} {
  if {$round > 2} {
    error [format "the new compares still miss setup by %.1f ps after spare buffering" [expr {-[worst_compare_slack $slacks]}]]
  }
  global_route -start_incremental
  foreach cut $metal_cuts {
    if {[dict get $slacks [dict get $cut lane]] < 0} {
      buffer_compare $cut
    }
  }
  route_touched metal_repair_$round
  extract_and_time
  set slacks [compare_slacks]
  puts [format "New compares after repair %d: worst setup slack %.1f ps" $round [worst_compare_slack $slacks]]
}

# Restore hold with spare buffers only
set hold_start [hold::collect $hold_start_tables]
set hold_routed [hold::table routed]
set hold_final [hold::restore $hold_start $hold_routed metal -spares 1 -route [concat $route_layers -verbose 1]]
check_routing metal_final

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

# List the used spares and the rerouted nets
set used [lsort [lmap entry $metal_assignment {lindex $entry 2}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0 && [string match BUF* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      lappend used $name
    }
  }
}
set file [open $build_dir/metal_cells.txt w]
puts $file [join $used \n]
close $file
set file [open $build_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
puts "Spares used: [llength $used], nets routed again: [dict size $rerouted]"

# Write the scan chains and the final views
file copy -force $start_dir/scan_chains.txt $build_dir/scan_chains.txt
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
extract_and_time

# Report the final timing
set spare_pins [lmap name $used {get_pins $name/Y}]
report_stage_figures final [format "  compares %.1f ps" [worst_compare_slack [compare_slacks]]]
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_timing.rpt
report_checks -scene slow -path_delay max -through $spare_pins -group_path_count 12 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt

stage_done metal_route $stage_start
