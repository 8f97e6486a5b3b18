# Functional ECO at a proved cut

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
set start_dir $::env(START_DIR)
set revision $::env(ECO_REVISION)
read_db $start_dir/final.odb
design_settings
read_flow_constraints
source $::env(ECO_PATCH)
if {[llength $patch_flops] > 0} {
  error "the patch adds [llength $patch_flops] flops, and this stage joins no flop to a clock leaf or chain"
}

# Start the hold tables of the start layout
# They run beside the stage and are collected after the route.
source [file join [file dirname [info script]] hold_restore.tcl]
set hold_start [hold::launch start $start_dir/final.def]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks core_clk] period]
puts "ECO $revision from $start_dir: [llength $patch_cells] cells, [llength $patch_sinks] sinks re-driven"

# Take out the fillers
remove_fillers

# Record each cell's master and place
set before [dict create]
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "the patch names $name, which the database lacks"
  }
  return [dict get $::inst_by_name $name]
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note each net whose pins change, so that its wires can be routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Return the net that a patch reference names
# New nets are made on first use. A pin reference takes the net on that pin
# of the start database, a port reference the port's own net.
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    pin {
      set net [[[find_instance $name] findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "patch reference $reference has no net"
  }
  touch $net
  return $net
}

# Reserve routing room by layer as the first route did
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# Open an edit session of the global router
global_route -start_incremental

# Create the cells of the cut
set new_insts {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend new_insts $inst
}

# Re-drive each sink of the cut from its new logic
set old_nets {}
foreach sink $patch_sinks {
  lassign $sink target reference
  lassign $target kind name pin
  if {$kind ne "pin"} {
    error "sink $target is not a cell pin"
  }
  set net [patch_net $reference]
  set iterm [[find_instance $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  lappend old_nets [$old getName]
  puts "Sink $name/$pin moves from [$old getName] to [$net getName]"
}

# Sweep the old logic that nothing reads any more
# The walk starts at the sinks' old nets and goes back through cells whose
# every output is unread. Registers, clock gates and macros stay.
set removed_cells {}
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr read
    }
  }
  if {$read > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(SDF|DFF|ICG|DLL|TAPCELL)} [$master getName]]} {
    continue
  }
  set outputs {}
  set inputs {}
  set unread 1
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {[llength [$pin_net getBTerms]] > 0} {
        set unread 0
      }
      foreach other [$pin_net getITerms] {
        if {[$other isInputSignal]} {
          set unread 0
        }
      }
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$unread} {
    continue
  }
  puts "Removing [$driver getName] ([$master getName]), which drives nothing"
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched $input 1
  }
  lappend old_nets {*}$inputs
}
puts "Removed [llength $removed_cells] cells of the old logic"

# Seed each new cell at the mean of the cells that it drives
# A cell that drives only new cells takes their mean, over a few rounds.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set position [dict create]
for {set round 0} {$round < 5} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set load [$other getInst]
        if {$load eq $inst || ![$other isInputSignal]} {
          continue
        }
        if {![dict exists $is_new [$load getName]]} {
          lappend points [instance_centre $load]
        } elseif {[dict exists $position [$load getName]]} {
          lappend points [dict get $position [$load getName]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    error "new cell [$inst getName] drives no placed cell"
  }
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize with the unchanged cells locked
# Only new and resized cells move, each to the nearest free sites.
proc legalize_changed_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_changed_cells
check_placement -verbose
global_connect

# Limit the repairs to the cut
# Every other cell and net is held as it is.
proc changed_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc hold_unchanged {held} {
  set free_nets [dict create]
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch [expr {$held && ![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}}]
  }
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch [expr {$held && ![dict exists $::is_new [$inst getName]]}]
  }
}

# Return the sinks of the cut and their worst setup slack
proc cut_endpoints {} {
  set endpoints {}
  foreach sink $::patch_sinks {
    lassign [lindex $sink 0] kind name pin
    lappend endpoints [get_pins "[[find_instance $name] getName]/$pin"]
  }
  return $endpoints
}

proc cut_slack {} {
  set worst 1e30
  foreach pin [cut_endpoints] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Time and size the new cells on the placement
# Only the new cells and the nets that they drive may change, so a repair
# never resizes or buffers the start's own logic.
estimate_parasitics -placement
puts [format "Cut before repair: worst setup slack %.1f ps" [cut_slack]]
hold_unchanged 1
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_cell_moves
hold_unchanged 0
legalize_changed_cells
check_placement -verbose
estimate_parasitics -placement
set cut_setup [cut_slack]
report_checks -path_delay max -to [cut_endpoints] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $build_dir/eco_placed_timing.rpt
report_checks -path_delay min -to [cut_endpoints] -group_path_count 10 >> $build_dir/eco_placed_timing.rpt
report_stage_figures eco_placed [format "  cut setup WNS %.1f ps" $cut_setup]
if {$cut_setup < 0} {
  error [format "the cut misses setup by %.1f ps at placement" [expr {-$cut_setup}]]
}
write_db $build_dir/eco_placed.odb

# Route the nets whose pins changed or moved
# This is the stage's one routing step, and the hold restore below routes its
# own changes with the same options. Each net routed is counted.
set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
set routed_nets [dict create]
proc route_changed_nets {} {
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::routed_nets $name 1
    incr count
  }
  puts "Nets to route: $count"
  global_route -end_incremental -congestion_report_file $::build_dir/eco_congestion.rpt
  detailed_route {*}$::route_options
  set ::touched [dict create]
  return $count
}
set eco_routed [route_changed_nets]
estimate_parasitics -global_routing
write_db $build_dir/eco_route.odb

# Restore hold on every endpoint that the route cost
# The routed layout is timed as sign-off times it and compared, endpoint by
# endpoint, with the start.
set hold_start [hold::collect $hold_start]
set hold_routed [hold::table routed]
set hold_final [hold::restore $hold_start $hold_routed $revision -route $route_options \
  -report $build_dir/eco_hold_restore.rpt]
lassign [hold::worst_entry $hold_final] hold_pin hold_wns
report_stage_figures eco_hold [format "  sign-off hold WNS %.3f ps" $hold_wns]

# Count the nets that the hold restore routed, on the pins of its new cells
set hold_routed_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [dict exists $is_new [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed_nets [$net getName]]} {
      dict set routed_nets [$net getName] 1
      incr hold_routed_nets
    }
  }
}
set routed_count [dict size $routed_nets]
puts "Nets routed by the stage: $routed_count, $eco_routed in the ECO route and $hold_routed_nets more in the hold restore"
set net_list [open $build_dir/eco_routed_nets.txt w]
puts $net_list [join [lsort [dict keys $routed_nets]] \n]
close $net_list

# Check rules, antennas and wiring
set violations [rule_violations $build_dir/eco_route_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
if {$violations > 0 || [dict size $faults] > 0} {
  error "routing left $violations rule violations and wiring faults: $faults"
}

# Check the antennas of the new wires
# The kit has no diode cell, so the router's own cure is the only repair and
# a violation that it leaves stops the stage.
set antennas [check_antennas]
if {$antennas > 0} {
  error "routing left $antennas antenna violations"
}

# Fill every gap in the rows
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Check placement, wiring, rules, antennas and supplies
check_placement -verbose
set violations [rule_violations $build_dir/eco_final_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
check_antennas
check_supplies
check_macros
if {$violations > 0 || [dict size $faults] > 0} {
  error "the final design has $violations rule violations and wiring faults: $faults"
}

# Count the cells added, removed, resized and moved
set after [dict create]
set added_cells {}
set resized 0
set moved_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    lappend added_cells $name
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    lappend moved_cells [format "%s %.3f" $name [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]]
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "Cells added [llength $added_cells], removed $removed, resized $resized, moved [llength $moved_cells]; nets routed $routed_count"
set cell_list [open $build_dir/eco_cells.txt w]
puts $cell_list [join $added_cells \n]
close $cell_list
set moved_list [open $build_dir/eco_moved.txt w]
puts $moved_list [join $moved_cells \n]
close $moved_list
if {[llength $moved_cells] > 400} {
  error "the stage moved [llength $moved_cells] existing cells, more than 400"
}

# Write the scan chains and the final views
# The stage adds no flop, so the chains are the start's.
file copy -force $start_dir/scan_chains.txt $build_dir/scan_chains.txt
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# Time the extracted layout at every corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_figures final
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/final_timing.rpt
report_checks -scene slow -path_delay max -to [cut_endpoints] -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_design_area

# Time hold on the shift paths and crossings too
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
report_stage_figures final_shift
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt

stage_done eco $stage_start
