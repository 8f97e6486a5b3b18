# ECO on a routed database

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

# Start the hold tables of the start layout
# They run beside the stage and are collected after the route.
source [file join [file dirname [info script]] hold_restore.tcl]
set hold_start [hold::launch start $start_dir/final.def]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks core_clk] period]
puts "ECO $revision from $start_dir: [llength $patch_cells] cells, [llength $patch_flops] flops, [llength $patch_sinks] sinks"

# Take out the fillers
remove_fillers

# Record each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Index the instances by their names without escapes
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Note each net whose pins change, so that its wires can be routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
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
# The router updates the routes of the nets that the edits touch when the
# session ends.
global_route -start_incremental

# Create the copied logic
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

# Create the new flops as scan flops of the same size and threshold
set new_flops {}
foreach flop $patch_flops {
  lassign $flop name master_name data output root siblings
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    error "new flop $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [escaped $name]]
  [$inst findITerm D] connect [patch_net $data]
  [$inst findITerm QN] connect [patch_net $output]
  lappend new_insts $inst
  lappend new_flops [list $inst $root $siblings]
}
puts "Created [llength $new_insts] cells, [llength $new_flops] of them flops"

# Move the changed sinks to their new logic
set old_nets {}
foreach sink $patch_sinks {
  lassign $sink target reference
  set net [patch_net $reference]
  lassign $target kind name pin
  if {$kind eq "pin"} {
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  }
  touch $old
  lappend old_nets [$old getName]
}
puts "Moved [llength $patch_sinks] sinks to their new logic"

# Sweep the logic that nothing reads any more
# The walk starts at the sinks' old nets and goes back through cells whose
# every output is unread. Registers, clock gates and macros stay, and so do
# spare cells, whose outputs are open by design.
set removed_logic 0

# Start the walk at cells that the layout left without a load as well
# Revision A's scan stitching moved scan_out from the buffers that synthesis
# gave it to the chain ends, and left those buffers and their tie cell unread.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(SDF|DFF|ICG|DLL|TAPCELL|FILLER)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set unread 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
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
  puts "Removing [$inst getName] ([$master getName]), which drives nothing"
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $pin_net
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    dict set ::touched $input 1
  }
  lappend old_nets {*}$inputs
  incr removed_logic
}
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
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(SDF|DFF|ICG|DLL|TAPCELL)} [$master getName]]
      || [string match spare_* [$driver getName]]} {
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
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set ::touched $input 1
  }
  lappend old_nets {*}$inputs
  incr removed_logic
}
puts "Removed $removed_logic cells of the old logic"

# Seed each new cell at the mean of the placed cells that it shares a net with
# Cells whose neighbours are new as well take the mean of those, over a few
# rounds, so that a cone settles between its boundary registers.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set fixed [dict create]
set links [dict create]
foreach inst $new_insts {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $is_new [$neighbour getName]]} {
        lappend others [$neighbour getName]
      } else {
        lappend points [instance_centre $neighbour]
      }
    }
  }
  dict set fixed [$inst getName] $points
  dict set links [$inst getName] $others
}
set core [$block getCoreArea]
set position [dict create]
foreach inst $new_insts {
  set points [dict get $fixed [$inst getName]]
  if {[llength $points] == 0} {
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Seat each new flop beside the sibling nearest to its logic
# The flop then joins that sibling's clock leaf without a long branch, and
# its cone settles between the flop and the cone's other ends.
set seated [dict create]
foreach entry $new_flops {
  lassign $entry inst root siblings
  set name [$inst getName]
  set nearest ""
  foreach sibling $siblings {
    set centre [instance_centre [find_instance $sibling]]
    set gap [distance [dict get $position $name] $centre]
    if {$nearest eq "" || $gap < $best} {
      set nearest $centre
      set best $gap
    }
  }
  dict set position $name $nearest
  dict set seated $name 1
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $seated $name]} {
      continue
    }
    set points [concat [dict get $fixed $name] [lmap other [dict get $links $name] {dict get $position $other}]]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_insts {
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

# Hang each new flop on the clock leaf of its nearest sibling
# Siblings are the registers that synthesis put on the same clock gate or
# clock port, so the flop joins a leaf of the existing tree.
set leaves_joined {}
foreach entry $new_flops {
  lassign $entry inst root siblings
  set centre [instance_centre $inst]
  set nearest ""
  foreach sibling $siblings {
    set sibling_inst [find_instance $sibling]
    set gap [distance $centre [instance_centre $sibling_inst]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $sibling_inst
      set best $gap
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  lappend leaves_joined [list [$inst getName] [$leaf getName] $driver [$nearest getName]]
  puts [format "Flop %s joins leaf %s of %s, %d sinks, %.1f um from %s" [$inst getName] [$leaf getName] $driver \
    [expr {[llength [$leaf getITerms]] - 1}] [expr {double($best) / $dbu}] [$nearest getName]]
}

# Take each new flop's scan enable from its nearest scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend scan_flops [list $inst [instance_centre $inst]]
  }
}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set centre [instance_centre $inst]
  set nearest ""
  foreach candidate $scan_flops {
    lassign $candidate other other_centre
    set gap [distance $centre $other_centre]
    if {$nearest eq "" || $gap < $best} {
      set nearest $other
      set best $gap
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
}

# Read the scan chains of the start database
set chains [dict create]
set chain_file [open $start_dir/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[llength $line] == 4} {
    lassign $line chain position kind name
    dict lappend chains $chain [list $kind $name]
  }
}
close $chain_file

# Return the clock port behind a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    set net [$clock_input getNet]
  }
}

# Stitch each new flop between two neighbouring flops of its own clock
# The pair with the shortest detour and the nearest flop takes it, since a
# long hop between bands costs no detour anywhere inside its box. The flop
# never goes at a chain end or across a lockup latch, so the chain ends and
# lockups stay as they are.
set centre_of [dict create]
proc chain_centre {name} {
  if {![dict exists $::centre_of $name]} {
    dict set ::centre_of $name [instance_centre [find_instance $name]]
  }
  return [dict get $::centre_of $name]
}
set domain_of_chain [dict create]
dict for {chain entries} $chains {
  set first [find_instance [lindex $entries 0 1]]
  set last [find_instance [lindex $entries end 1]]
  dict set domain_of_chain $chain [list [clock_root [$first findITerm CLK]] [clock_root [$last findITerm CLK]]]
}
foreach entry $new_flops {
  lassign $entry inst root
  set name [string map {\\ {}} [$inst getName]]
  dict set inst_by_name $name $inst
  set centre [instance_centre $inst]
  set best ""
  dict for {chain entries} $chains {
    lassign [dict get $domain_of_chain $chain] first_domain last_domain
    set domain $first_domain
    for {set i 0} {$i < [llength $entries] - 1} {incr i} {
      lassign [lindex $entries $i] kind_a name_a
      lassign [lindex $entries [expr {$i + 1}]] kind_b name_b
      if {$kind_b eq "lockup"} {
        set domain $last_domain
      }
      if {$kind_a ne "flop" || $kind_b ne "flop" || $domain ne $root} {
        continue
      }
      set a [chain_centre $name_a]
      set b [chain_centre $name_b]
      set to_a [distance $a $centre]
      set to_b [distance $centre $b]
      set cost [expr {$to_a + $to_b - [distance $a $b] + min($to_a, $to_b)}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set detour [expr {$to_a + $to_b - [distance $a $b]}]
        set place [list $chain $i $name_b]
      }
    }
  }
  if {$best eq ""} {
    error "no chain has two neighbouring $root flops for [$inst getName]"
  }
  lassign $place chain i name_b
  set next_input [[find_instance $name_b] findITerm SI]
  set scan_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $scan_net
  $next_input connect [[$inst findITerm QN] getNet]
  touch $scan_net
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$i + 1}] [list flop $name]]
  dict set centre_of $name $centre
  puts [format "Flop %s stitched into chain %d at position %d, %.1f um of detour" $name $chain [expr {$i + 1}] \
    [expr {double($detour) / $dbu}]]
}

# Check the balance of the chains
set lengths {}
dict for {chain entries} $chains {
  set flops 0
  foreach item $entries {
    if {[lindex $item 0] eq "flop"} {
      incr flops
    }
  }
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Chain lengths: $lengths"
if {$longest - $shortest > 0.10 * $longest} {
  error "chains differ by [expr {$longest - $shortest}] flops, over 10%"
}

# Connect the supplies of the new cells
global_connect

# Limit the repairs to the changed logic
# Every other cell and net is held as it is, and so are the clock leaves and
# the scan enable nets that new flops joined.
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
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ni {CLK SE}} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  set free_cells 0
  foreach net [$::block getNets] {
    $net setDoNotTouch [expr {$held && ![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}}]
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set free [expr {![regexp {^(ICG|TAPCELL|fakeregfile)} $master]}]
    if {$free} {
      set free 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
          set free 1
          break
        }
      }
    }
    $inst setDoNotTouch [expr {$held && !$free}]
    incr free_cells $free
  }
  if {$held} {
    puts "Repairs may change [dict size $free_nets] nets and $free_cells cells"
  }
}

# Return the changed endpoints and their worst setup slack
# Pins are found anew on each call, because a resized cell gets new ones.
proc changed_endpoints {} {
  set endpoints {}
  foreach sink $::patch_sinks {
    lassign [lindex $sink 0] kind name pin
    if {$kind eq "pin"} {
      lappend endpoints [get_pins "[[find_instance $name] getName]/$pin"]
    }
  }
  foreach entry $::new_flops {
    lappend endpoints [get_pins "[[lindex $entry 0] getName]/D"]
  }
  return $endpoints
}

proc changed_logic_slack {} {
  set worst 1e30
  foreach pin [changed_endpoints] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Time and repair the changed logic on the placement
# Only the changed cells and nets may change, so the repair sizes and buffers
# the copied cones and the flops at their ends.
estimate_parasitics -placement
puts [format "Changed logic before repair: worst setup slack %.1f ps" [changed_logic_slack]]
hold_unchanged 1
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_cell_moves
hold_unchanged 0
legalize_changed_cells
check_placement -verbose
estimate_parasitics -placement

# Report the changed logic's paths at placement
# The skip flags cross the strip to the port reduction and back to the slot
# registers in one cycle, so the run stops here if that path misses by more
# than 5% of the period.
set eco_slack [changed_logic_slack]
set endpoints [changed_endpoints]
set flop_pins [lmap entry $new_flops {get_pins "[[lindex $entry 0] getName]/CLK"}]
set report_file $build_dir/eco_placed_timing.rpt
report_checks -path_delay max -to $endpoints -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $report_file
report_checks -path_delay max -from $flop_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded >> $report_file
report_checks -path_delay min -to $endpoints -group_path_count 5 >> $report_file
report_stage_figures eco_placed [format "  ECO setup WNS %.1f ps" $eco_slack]
puts [format "Changed logic at placement: worst setup slack %.1f ps over %d endpoints, report in %s" $eco_slack \
  [llength $endpoints] $report_file]
if {$eco_slack < -0.05 * $period} {
  error [format "the changed logic misses setup by %.1f ps at placement, more than 5%% of the period" [expr {-$eco_slack}]]
}
write_db $build_dir/eco_placed.odb

# Take the wires off every net whose pins changed or moved
proc clear_changed_wires {} {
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
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
puts "Nets to route again: [clear_changed_wires]"

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage_figures eco_global_route

# Repair the changed logic again on the global routes
# Placement wire estimates are optimistic in the crowded band above the
# macros, where the routes of the copied cones take detours.
global_route -start_incremental
hold_unchanged 1
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_cell_moves
hold_unchanged 0
legalize_changed_cells
check_placement -verbose
set rerouted [clear_changed_wires]
puts "Nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_figures eco_global_repair

# Route in detail on M2 to M7
set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
detailed_route {*}$route_options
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
set moved 0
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
    incr moved
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "Cells added [llength $added_cells], removed $removed, resized $resized, moved $moved; nets routed again $rerouted"
set cell_list [open $build_dir/eco_cells.txt w]
puts $cell_list [join $added_cells \n]
close $cell_list

# Write the scan chains and the final views
set chain_file [open $build_dir/scan_chains.txt w]
dict for {chain entries} $chains {
  set position 0
  foreach item $entries {
    puts $chain_file "$chain $position [lindex $item 0] [lindex $item 1]"
    incr position
  }
}
close $chain_file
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
report_checks -scene slow -path_delay max -to [changed_endpoints] -group_path_count 5 -format full_clock_expanded \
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
