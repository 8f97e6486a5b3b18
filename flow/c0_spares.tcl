# Spare cells of revision C0

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] hold_restore.tcl]
source [file join [file dirname [info script]] sync_pairs.tcl]
set start_dir $::env(START_DIR)
read_db $start_dir/final.odb
design_settings
read_flow_constraints
sync_pairs::keep

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Start timing the start's hold in the background
set start_timing [hold::launch start $start_dir/final.def]

# Time the start on its own parasitics
foreach corner {slow typical fast} {
  read_spef -corner $corner $start_dir/final.spef
}
report_stage_figures spares_start

# Record each cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "Start: [dict size $before] cells and macros without fill"

# Cells of a group
# A plain site holds two groups side by side, gates in one and compound
# cells, buffers and the flop in the other, so that no tie cell drives
# more than about three quarters of its load limit. A compare group holds what one lane's compare
# with a constant takes at its worst threshold, and both polarities of the
# last gate.
set gate_group {
  nand2 NAND2x1 2  nor2 NOR2x1 2  and2 AND2x2 1  or2 OR2x2 1  and3 AND3x1 1  or3 OR3x1 1
  nand3 NAND3x1 1  nor3 NOR3x1 1  inv INVx1 2
}
set compound_group {
  ao21 AO21x1 1  oa21 OA21x2 1  aoi21 AOI21x1 1  oai21 OAI21x1 1  ao22 AO22x1 1  aoi22 AOI22x1 1
  xor2 XOR2x1 1  buf BUFx2 2  bufx4 BUFx4 1  sdfh SDFHx1 1
}
set compare_group {
  and2 AND2x2 1  and3 AND3x1 2  or2 OR2x2 1  or3 OR3x1 2  ao21 AO21x1 2  oa21 OA21x2 2
  nand2 NAND2x1 1  nand3 NAND3x1 1  nor2 NOR2x1 1  nor3 NOR3x1 1  aoi21 AOI21x1 1  oai21 OAI21x1 1
  inv INVx1 1
}

# Place the plain sites on their grid
# Each lane column has a site in its lane logic, west of the macro, and one
# in the crossbar band at the middle of the column, so that the band sites
# fall between the lane sites.
set column_width 27.864
set core_x [expr {[$core xMin] / double($dbu)}]
set groups {}
for {set column 0} {$column < 12} {incr column} {
  set west [expr {$core_x + $column * $column_width}]
  foreach {x y} [list [expr {$west + 7.6}] 16.2 [expr {$west + 14.0}] 50.4] {
    lappend groups [list $gate_group [expr {$x - 2.5}] $y]
    lappend groups [list $compound_group [expr {$x + 2.5}] $y]
  }
}

# Place a compare group at each lane's high-water compare
# The cut file names the nets that carry each lane's compare alone, as the
# threshold change rebuilds them, so the group is centred on their drivers.
source $::env(COMPARE_CUTS)
set compare_sites {}
set first_compare_group [llength $groups]
for {set lane 0} {$lane < 12} {incr lane} {
  set sum_x 0
  set sum_y 0
  set drivers 0
  foreach cut $metal_cuts {
    if {[dict get $cut lane] != $lane} {
      continue
    }
    set net [$block findNet [dict get $cut cut]]
    if {$net eq "NULL"} {
      error "lane $lane: the compare net [dict get $cut cut] is not in the database"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr drivers
      }
    }
  }
  if {$drivers == 0} {
    error "no compare of lane $lane in $::env(COMPARE_CUTS)"
  }
  set x [expr {double($sum_x) / $drivers / $dbu}]
  set y [expr {double($sum_y) / $drivers / $dbu}]
  lappend compare_sites [list $x $y]
  lappend groups [list $compare_group $x $y]
  puts [format "Lane %d compare at (%.1f, %.1f) um from %d drivers" $lane $x $y $drivers]
}

# Take out the fill
# Fill is no logic cell, and it goes back after routing.
remove_fillers

# Lock every cell of the start
# Only the spares may move in legalization, so no start cell moves.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

# Reserve routing room by layer as the first route did
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# Open an edit session of the global router
global_route -start_incremental

# Create the spares and their ties
# Cells of a group are laid in short rows around the grid point, and the
# legalizer then takes each to the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set tie_nets {}
set seeds [dict create]
set index 0
foreach group $groups {
  lassign $group members x y
  set prefix [format spare_g%02d $index]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  lappend tie_nets $tie_net
  set cells [list $tie]
  foreach {type stem count} $members {
    for {set k 0} {$k < $count} {incr k} {
      set master [$db findMaster ${stem}_ASAP7_75t_L]
      if {$master eq "NULL"} {
        error "no master ${stem}_ASAP7_75t_L"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  set row_width [expr {round(4.0 * $dbu)}]
  set offset_x 0
  set offset_y 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$offset_x + $width > $row_width} {
      set offset_x 0
      set offset_y [expr {$offset_y <= 0 ? 1 - $offset_y : -$offset_y}]
    }
    set seed [list [expr {$centre_x - $row_width / 2 + $offset_x}] [expr {$centre_y + $offset_y * $row_height}]]
    $inst setLocation {*}$seed
    $inst setPlacementStatus PLACED
    dict set seeds [$inst getName] $seed
    incr offset_x $width
    lappend spares $inst
  }
  incr index
}
puts "Created [llength $groups] groups, [llength $spares] cells with their ties"

# Legalize the spares alone
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set farthest 0
foreach inst $spares {
  lassign [dict get $seeds [$inst getName]] seed_x seed_y
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($x - $seed_x) + abs($y - $seed_y))}]
}
puts [format "Spares legalized, the farthest %.2f um from its seed" [expr {double($farthest) / $dbu}]]

# Measure the reach of the pool
# The core reach is the largest distance, over the standard-cell area on a
# 2 um grid, within which a point finds a cell of every type of a plain
# site. The compare reach is the distance from a lane's compare to the
# farthest cell of its compare group, which holds all that any threshold takes.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_type [dict create]
foreach inst $spares {
  dict lappend by_type [lindex [split [$inst getName] _] 2] [centre $inst]
}
set site_types [lsort -unique [lmap {type stem count} [concat $gate_group $compound_group] {set type}]]
set blocked {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set step [expr {2 * $dbu}]
set core_reach 0
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set inside 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set point_reach 0
    foreach type $site_types {
      set nearest 1e12
      foreach place [dict get $by_type $type] {
        set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
      }
      set point_reach [expr {max($point_reach, $nearest)}]
    }
    if {$point_reach > $core_reach} {
      set core_reach $point_reach
      set farthest_point [list $x $y]
    }
  }
}
set compare_reach 0
for {set lane 0} {$lane < 12} {incr lane} {
  lassign [lindex $compare_sites $lane] site_x site_y
  set prefix [format spare_g%02d [expr {$first_compare_group + $lane}]]
  foreach inst $spares {
    if {[string first ${prefix}_ [$inst getName]] == 0} {
      lassign [centre $inst] x y
      set compare_reach [expr {max($compare_reach, abs($x - $site_x * $dbu) + abs($y - $site_y * $dbu))}]
    }
  }
}
puts [format "Reach of a full plain site %.1f um (farthest at %.1f, %.1f um), of each lane's compare group %.1f um" \
  [expr {$core_reach / double($dbu)}] [expr {[lindex $farthest_point 0] / double($dbu)}] \
  [expr {[lindex $farthest_point 1] / double($dbu)}] [expr {$compare_reach / double($dbu)}]]

# Connect the supplies of the spares
global_connect

# Route the tie nets globally
global_route -end_incremental -congestion_report_file $build_dir/spares_congestion.rpt

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build_dir/spares_route.odb

# Check rules, antennas and wiring
set violations [rule_violations $build_dir/spares_route_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
if {$violations > 0 || [dict size $faults] > 0} {
  error "routing left $violations rule violations and wiring faults: $faults"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "routing left $antennas antenna violations"
}

# Restore hold after the last route
# Every endpoint that the tie routes pulled below its start slack gets a
# delay cell, placed in free sites before the rows are filled again.
set hold_start [hold::collect $start_timing]
set hold_routed [hold::table routed]
hold::restore $hold_start $hold_routed c0 -route {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}

# Fill every gap in the rows
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Check placement, wiring, rules, antennas and supplies
check_placement -verbose
set violations [rule_violations $build_dir/spares_final_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
check_antennas
check_supplies
check_macros
if {$violations > 0 || [dict size $faults] > 0} {
  error "the final design has $violations rule violations and wiring faults: $faults"
}

# Count the start cells moved, resized and removed
set moved 0
set resized 0
set removed 0
set added {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
foreach name [dict keys $before] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set spare_names [lsearch -all -inline -glob $added spare_*]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    incr placed_cells
  }
}
puts [format "Spares %d in %d groups, %.2f%% of %d placed cells; start cells moved %d, resized %d, removed %d; other cells added %d" \
  [llength $spare_names] [llength $groups] [expr {100.0 * [llength $spare_names] / $placed_cells}] $placed_cells \
  $moved $resized $removed [expr {[llength $added] - [llength $spare_names]}]]
if {$moved > 0 || $resized > 0 || $removed > 0} {
  error "the stage changed $moved placed, $resized sized and $removed removed start cells"
}

# Write the spare list, the scan chains and the final views
set spare_list [open $build_dir/spare_cells.txt w]
puts $spare_list [join [lsort $spare_names] \n]
close $spare_list
file copy -force $start_dir/scan_chains.txt $build_dir/scan_chains.txt
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# Time the extracted layout at every corner
read_sdc $::env(SDC_FUNC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_figures final
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/final_timing.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_design_area

# Report the load of the worst tie net
set heaviest ""
foreach net $tie_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$heaviest eq "" || $loads > $most} {
    set heaviest [$net getName]
    set most $loads
  }
}
puts "Heaviest tie net $heaviest with $most loads"
report_net -corner slow $heaviest

# Time hold on the shift paths and crossings too
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
report_stage_figures final_shift
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/final_timing.rpt

stage_done spares $stage_start
