# Metal-only snapshot fix, routing of the proved patch

source [file join [file dirname [info script]] snapshot_metal.tcl]
source [file join [file dirname [info script]] hold_restore.tcl]

# Read the patch
source $::env(METAL_PATCH)
puts "Snapshot patch: [llength $metal_cuts] cuts ([join $snapshot_changes {, }])"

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
set hold_start_tables [hold::launch start $start_dir/final.def]

# Reserve routing room by layer as the first route did
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}

# Route the touched nets and check the result
# This is the stage's one routing call, and it counts every net that it
# routes. The hold restore routes its own repairs, which are counted apart.
set rerouted [dict create]
proc route_nets {label} {
  set count 0
  foreach name [lsort [dict keys $::touched]] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name $label
    incr count
  }
  set ::touched [dict create]
  puts "Nets to route for $label: $count"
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
apply_snapshot_patch $metal_cuts $metal_assignment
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
route_nets metal_route

# Time the extracted routes
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/final.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::build_dir/final.spef
  }
}
extract_and_time

# Return the worst setup slack through each change's spares
proc change_slacks {} {
  set slacks [dict create]
  foreach entry $::metal_assignment {
    lassign $entry gate type spare gap load change
    set worst 1e30
    foreach path [find_timing_paths -through [get_pins $spare/Y] -path_delay max -group_path_count 20 \
      -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {![dict exists $slacks $change] || $worst < [dict get $slacks $change]} {
      dict set slacks $change $worst
    }
  }
  return $slacks
}

# Drive a late change's loads from the nearest free spare buffer
# A metal-only change has no stronger cell than a spare buffer to add.
proc buffer_change {cut} {
  set result [reference_net [dict get $cut result]]
  set point [lindex [snapshot_gates [list $cut]] 0 2]
  set nearest ""
  set pool [plain_spares]
  if {[dict exists $pool BUF]} {
    foreach spare [dict get $pool BUF] {
      lassign $spare name centre
      set gap [distance_um $point $centre]
      if {$gap <= $::reach_um && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $name $gap]
      }
    }
  }
  if {$nearest eq ""} {
    error "no free spare buffer within $::reach_um um of the loads of [dict get $cut change]"
  }
  set buffer [find_instance [lindex $nearest 0]]
  set input [$buffer findITerm A]
  touch [$input getNet]
  $input disconnect
  $input connect $result
  set output [odb::dbNet_create $::block "[$result getName]_buffered"]
  [$buffer findITerm Y] connect $output
  foreach load [dict get $cut loads] {
    set iterm [[find_instance [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $output
  }
  touch $result
  touch $output
  lappend ::metal_assignment [list "[$result getName]_buffer" BUF [$buffer getName] [lindex $nearest 1] \
    [lindex [dict get $cut loads] 0 0] [dict get $cut change]]
  puts [format "Buffered %s with %s, %.1f um from its loads" [dict get $cut change] [$buffer getName] [lindex $nearest 1]]
}

# Repair setup with spare buffers only
set slacks [change_slacks]
dict for {change slack} $slacks {
  puts [format "Change %s after routing: worst setup slack %.1f ps" $change $slack]
}
for {set round 1} {[tcl::mathfunc::min {*}[dict values $slacks]] < 0} {incr round} {
  if {$round > 2} {
    error [format "the changes still miss setup by %.1f ps after spare buffering" \
      [expr {-[tcl::mathfunc::min {*}[dict values $slacks]]}]]
  }
  global_route -start_incremental
  foreach cut $metal_cuts {
    if {[dict get $slacks [dict get $cut change]] < 0} {
      buffer_change $cut
    }
  }
  route_nets metal_repair_$round
  extract_and_time
  set slacks [change_slacks]
}

# Restore hold with spare buffers only
set buffers_before [lmap inst [hold::free_spares] {$inst getName}]
set hold_start [hold::collect $hold_start_tables]
set hold_routed [hold::table routed]
hold::restore $hold_start $hold_routed metal -spares 1 -route [concat $route_layers -verbose 1]
check_routing metal_final
set hold_buffers {}
set buffers_after [lmap inst [hold::free_spares] {$inst getName}]
foreach name $buffers_before {
  if {$name ni $buffers_after} {
    lappend hold_buffers $name
    foreach iterm [[find_instance $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set rerouted [[$iterm getNet] getName] hold_restore
      }
    }
  }
}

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

# List the used spares and the routed nets
set used [lsort -unique [concat [lmap entry $metal_assignment {lindex $entry 2}] $hold_buffers]]
set file [open $build_dir/metal_cells.txt w]
puts $file [join $used \n]
close $file
set file [open $build_dir/rerouted_nets.txt w]
dict for {name label} [lsort -stride 2 $rerouted] {
  puts $file "$name $label"
}
close $file
set by_step [dict create]
dict for {name label} $rerouted {
  dict incr by_step $label
}
puts "Spares used: [llength $used] ([llength $hold_buffers] for hold), nets routed again: [dict size $rerouted]\
  ([join [lmap {label count} $by_step {string cat $count " " $label}] {, }])"

# Write the scan chains and the final views
file copy -force $start_dir/scan_chains.txt $build_dir/scan_chains.txt
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
extract_and_time

# Report the final timing
set slacks [change_slacks]
report_stage_figures final [join [dict values [dict map {change slack} $slacks {format "%s %.1f ps" $change $slack}]] ", "]
set spare_pins [lmap name $used {get_pins $name/Y}]
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_timing.rpt
report_checks -scene slow -path_delay max -through $spare_pins -group_path_count 6 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/final_timing.rpt
report_checks -scene fast -path_delay min -through $spare_pins -group_path_count 6 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt

stage_done snapshot_route $stage_start
