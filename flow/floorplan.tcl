# Scheat-ILX floorplan

set stage_start [clock milliseconds]
source [file join [file dirname [info script]] setup.tcl]

# Read netlist and functional constraints
read_verilog $::env(NETLIST)
link_design $top_module
set unmatched [unmatched_queries {read_sdc $::env(SDC_FUNC)}]

# Stop on a functional constraint that matches nothing
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] queries in the functional constraints match nothing: [join [lrange $unmatched 0 4] {; }]"
}

# Stop on an unconstrained input, output or endpoint
# The raw resets have no input delay and are bounded by set_max_delay alone,
# which check_setup still lists, so a port or pin that a constrained path
# starts or ends on is not counted.
set unconstrained {}
foreach {finding name} [setup_findings -no_input_delay -no_output_delay -unconstrained_endpoints] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unconstrained $name
  } elseif {[string match "*input*" $finding]} {
    if {[llength [find_timing_paths -from $pin]] == 0} {
      lappend unconstrained $name
    }
  } elseif {[llength [find_timing_paths -to $pin]] == 0} {
    lappend unconstrained $name
  }
}
puts "Ports and endpoints with no constrained path: [llength $unconstrained]"
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] ports or endpoints are unconstrained in the functional mode: [lrange $unconstrained 0 4]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Size the core from the lane columns
# The outline is frozen at 45% starting utilization: the synthesized cells
# (7,195 um2) and the twelve register files (2,809 um2) over a core of 12
# columns of 516 sites (27.864 um) and 246 rows (66.42 um), 334.368 x 66.42
# um and 5.03 times as long as it is tall. The margin is a multiple of both
# the row height and the M4 pitch, so macros flush with the core edge keep
# their M4 pins on tracks.
set lanes 12
set column_sites 516
set core_rows 246
set site_width [to_dbu 0.054]
set row_height [to_dbu 0.270]
set margin [to_dbu 2.16]
set column_width [expr {$column_sites * $site_width}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $lanes * $column_width}]
set core_uy [expr {$core_ly + $core_rows * $row_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_ux / double($dbu)}] [expr {$die_uy / double($dbu)}]] \
  -core_area [list [expr {$core_lx / double($dbu)}] [expr {$core_ly / double($dbu)}] \
                   [expr {$core_ux / double($dbu)}] [expr {$core_uy / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl
design_settings
puts [format "Core %.3f x %.3f um, %d lane columns of %.3f um" \
  [expr {($core_ux - $core_lx) / double($dbu)}] [expr {($core_uy - $core_ly) / double($dbu)}] \
  $lanes [expr {$column_width / double($dbu)}]]

# Find each macro's lane from its write data
# A breadth-first walk back from wdata_in collects the nearest lane_word
# bits, which belong to the lane that feeds the buffer.
proc macro_lane {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match {wdata_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set found {}
  while {[llength $frontier] > 0 && [llength $found] < 16} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^lane_word\[(\d+)\]$} [$bterm getName] -> bit]} {
          lappend found [expr {$bit / 67}]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set pin [[$input getMTerm] getName]
          if {[$input isInputSignal] && $pin ni {CLK rclk wclk} && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 0} {
    error "no lane_word bit found behind macro [$inst getName]"
  }
  set counts [dict create]
  foreach lane $found {
    dict incr counts $lane
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Place one macro per lane column
# Each macro is upright and flush with the south core edge, at the east
# side of its column with its halo inside the column. Its west pin face
# looks at the lane logic in the same column.
set halo_x [to_dbu $macro_halo]
set halo_y [to_dbu $macro_halo]
set macro_by_lane [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set lane [macro_lane $inst]
  if {[dict exists $macro_by_lane $lane]} {
    error "lane $lane has two macros: [$inst getName] and [[dict get $macro_by_lane $lane] getName]"
  }
  dict set macro_by_lane $lane $inst
}
if {[dict size $macro_by_lane] != $lanes} {
  error "found [dict size $macro_by_lane] $macro_master macros, expected $lanes"
}
set macro_width [[[dict get $macro_by_lane 0] getMaster] getWidth]
set macro_x_by_lane [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inst [dict get $macro_by_lane $lane]
  set column_ux [expr {$core_lx + ($lane + 1) * $column_width}]
  set x [expr {$column_ux - $halo_x - $macro_width}]
  set x [expr {$core_lx + (($x - $core_lx) / $site_width) * $site_width}]
  $inst setOrient R0
  $inst setLocation $x $core_ly
  $inst setPlacementStatus FIRM
  dict set macro_x_by_lane $lane $x
  puts [format "Lane %2d macro %s at (%.3f, %.3f)" $lane [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$core_ly / double($dbu)}]]
}

# Check the macro placement
check_macros

# Cut rows around the macros
cut_rows -halo_width_x [expr {$halo_x / double($dbu)}] -halo_width_y [expr {$halo_y / double($dbu)}]

# Spread pins evenly between two x positions on the M5 tracks
# A pin's location is its centre, half a pin length inside the die edge.
set vertical_pin_layer M5
set vertical_pin_pitch [to_dbu 0.048]
set vertical_pin_offset [to_dbu 0.012]
set horizontal_pin_layer M4
set horizontal_pin_pitch [to_dbu 0.048]
set horizontal_pin_offset [to_dbu 0.012]
set pin_length [to_dbu 0.240]
proc place_pin_row {names lx ux y} {
  set count [llength $names]
  set step [expr {($ux - $lx) / $count}]
  set step [expr {($step / $::vertical_pin_pitch) * $::vertical_pin_pitch}]
  if {$step < 2 * $::vertical_pin_pitch} {
    error "no room for $count pins between $lx and $ux"
  }
  set x [expr {$lx + $step / 2}]
  set x [expr {$x - (($x - $::vertical_pin_offset) % $::vertical_pin_pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer $::vertical_pin_layer -force_to_die_boundary \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -pin_size {0.024 0.240}
    incr x $step
  }
}

# Place lane pins on the south edge
# Each lane's word bits and valid go west of its macro, in bit order from
# the west. The core clock and reset lead lane 6's span, clear of macro 5.
set pin_gap [to_dbu 0.5]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  if {$lane == 6} {
    lappend names core_clk core_rst_n
  }
  for {set bit [expr {67 * $lane}]} {$bit < 67 * $lane + 67} {incr bit} {
    lappend names "lane_word\[$bit\]"
  }
  lappend names "lane_valid\[$lane\]"
  set lx [expr {$core_lx + $lane * $column_width + $pin_gap}]
  set ux [expr {[dict get $macro_x_by_lane $lane] - $halo_x - $pin_gap}]
  place_pin_row $names $lx $ux [expr {$pin_length / 2}]
}

# Place slot pins on the north edge
# Slot s leaves above column s, data bits first, then control, valid and port tag.
for {set slot 0} {$slot < $lanes} {incr slot} {
  set names {}
  for {set bit [expr {64 * $slot}]} {$bit < 64 * $slot + 64} {incr bit} {
    lappend names "slot_data\[$bit\]"
  }
  lappend names "slot_ctrl\[$slot\]" "slot_valid\[$slot\]"
  lappend names "slot_port\[[expr {2 * $slot}]\]" "slot_port\[[expr {2 * $slot + 1}]\]"
  set lx [expr {$core_lx + $slot * $column_width + $pin_gap}]
  set ux [expr {$core_lx + ($slot + 1) * $column_width - $pin_gap}]
  place_pin_row $names $lx $ux [expr {$die_uy - $pin_length / 2}]
}

# Place ring and scan pins on the west edge
# They run from south to north on the M4 tracks: ring clock and reset,
# receive frame, transmit frame, then the scan ports.
set names {ring_clk ring_rst_n ring_rx_valid}
for {set bit 0} {$bit < 56} {incr bit} {
  lappend names "ring_rx_frame\[$bit\]"
}
lappend names ring_tx_valid
for {set bit 0} {$bit < 56} {incr bit} {
  lappend names "ring_tx_frame\[$bit\]"
}
lappend names scan_en
for {set chain 0} {$chain < $lanes} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step [expr {($core_uy - $core_ly) / [llength $names]}]
set step [expr {($step / $horizontal_pin_pitch) * $horizontal_pin_pitch}]
set y [expr {$core_ly + $step / 2}]
set y [expr {$y - (($y - $horizontal_pin_offset) % $horizontal_pin_pitch)}]
foreach name $names {
  place_pin -pin_name $name -layer $horizontal_pin_layer -force_to_die_boundary \
    -location [list [expr {$pin_length / 2 / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size {0.240 0.024}
  incr y $step
}

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}

# Stop on a shift constraint that matches nothing
# The shift constraints are read last, over the functional ones, because
# only their queries are checked here and the database keeps no constraints.
set unmatched [unmatched_queries {read_sdc $::env(SDC_SHIFT)}]
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] queries in the shift constraints match nothing: [join [lrange $unmatched 0 4] {; }]"
}

write_db $build_dir/2_1_floorplan.odb
stage_done floorplan $stage_start
