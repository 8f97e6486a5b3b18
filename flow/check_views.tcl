# Read-back check of the hand-off views

set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set layout_def $::env(LAYOUT_DEF)
set work_dir $::env(CHECK_DIR)
set corners {slow typical fast}
set top scheat_ilx
file mkdir $work_dir
set passed 0
set failed 0

# Count one finding and print it
proc finding {ok text} {
  if {$ok} {
    incr ::passed
    puts "check_views: ok    $text"
  } else {
    incr ::failed
    puts "check_views: FAIL  $text"
  }
}

# End the check, failing if anything failed
proc finish {} {
  puts "check_views: $::passed passed, $::failed failed"
  if {$::failed > 0} {
    exit 1
  }
  exit 0
}

# Read one file, and stop at once if it cannot be read
proc read_view {command path} {
  if {![file readable $path]} {
    finding 0 "cannot read $path: no such file"
    finish
  }
  if {[catch {uplevel #0 $command} message]} {
    finding 0 "cannot read $path: $message"
    finish
  }
  finding 1 "read $path"
}

# Read the technology, the cells, the abstract and the routed DEF
# The timing views come later, because reading one marks the clock pins of
# the abstract as clocks, which the LEF itself does not say.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_view [list read_lef $views_dir/$top.lef] $views_dir/$top.lef
read_view [list read_def $layout_def] $layout_def

# Find the abstract and the routed block
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  finding 0 "the abstract has no MACRO $top"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Compare the class, size and blockages
finding [expr {[$master getType] eq "BLOCK"}] "abstract class [$master getType], expected BLOCK"
finding [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "abstract size [microns [$master getWidth]] x [microns [$master getHeight]] um, routed die [microns $width] x [microns $height] um"
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
finding [expr {[llength $obstruction_layers] > 0}] "abstract blocks the layers [join $obstruction_layers { }]"

# Describe each pin by direction, use, layers, edges and shapes
# Shapes are taken relative to the die's lower left corner, which is the
# abstract's origin.# The edges are those of each file's own outline.
proc edges_of {x0 y0 x1 y1 width height} {
  set edges {}
  if {$y0 == 0} { lappend edges S }
  if {$y1 == $height} { lappend edges N }
  if {$x0 == 0} { lappend edges W }
  if {$x1 == $width} { lappend edges E }
  if {$edges eq ""} { lappend edges inside }
  return $edges
}
proc describe {direction use boxes width height} {
  set layers {}
  set edges {}
  set shapes {}
  foreach {layer x0 y0 x1 y1} $boxes {
    lappend layers $layer
    lappend edges {*}[edges_of $x0 $y0 $x1 $y1 $width $height]
    lappend shapes "$layer $x0 $y0 $x1 $y1"
  }
  list direction $direction use $use layers [lsort -unique $layers] edges [lsort -unique $edges] shapes [lsort $shapes]
}

set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set abstract_pins [$mterm getName] \
    [describe [$mterm getIoType] [$mterm getSigType] $boxes [$master getWidth] [$master getHeight]]
}
set routed_pins [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
    }
  }
  dict set routed_pins [$bterm getName] [describe [$bterm getIoType] [$bterm getSigType] $boxes $width $height]
}
puts "check_views: [dict size $abstract_pins] pins in the abstract, [dict size $routed_pins] in the routed DEF"

# Compare the pins of the abstract with those of the routed DEF
# At most ten differences of each kind are printed, and all are counted.
set missing {}
foreach name [dict keys $routed_pins] {
  if {![dict exists $abstract_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $routed_pins $name]} {
    lappend extra $name
  }
}
set missing [lsort $missing]
set extra [lsort $extra]
finding [expr {[llength $missing] == 0}] [string trim "pins of the routed DEF missing from the abstract: [llength $missing] [lrange $missing 0 9]"]
finding [expr {[llength $extra] == 0}] [string trim "pins of the abstract missing from the routed DEF: [llength $extra] [lrange $extra 0 9]"]
foreach field {direction use layers edges shapes} {
  set differ {}
  dict for {name routed} $routed_pins {
    if {[dict exists $abstract_pins $name] && [dict get $abstract_pins $name $field] ne [dict get $routed $field]} {
      lappend differ "$name [list [dict get $abstract_pins $name $field]] against [list [dict get $routed $field]]"
    }
  }
  finding [expr {[llength $differ] == 0}] "pins that differ in $field between the abstract and the routed DEF: [llength $differ]"
  foreach line [lrange [lsort $differ] 0 9] {
    puts "check_views:       $line"
  }
}

# Count the pins on each edge
set by_edge [dict create]
dict for {name pin} $abstract_pins {
  foreach edge [dict get $pin edges] {
    dict incr by_edge $edge
  }
}
puts "check_views: abstract pins by edge: $by_edge"

# Read each timing view into a corner of its own
# The wrapper below is then timed with every view.
define_corners {*}$corners
foreach corner $corners {
  set path $views_dir/${top}_$corner.lib
  read_view [list read_liberty -corner $corner $path] $path
}

# Return the bit pins of a timing view's cell with their directions
# A bus stands in the view beside its bits, and only the bits are kept.
proc view_bits {library} {
  set bits [dict create]
  foreach port [get_lib_pins $library/$::top/*] {
    set name [get_name $port]
    if {![dict exists $bits $name]} {
      dict set bits $name [get_property $port direction]
    }
  }
  foreach name [dict keys $bits] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict unset bits $bus
    }
  }
  return $bits
}

# Compare each timing view's pins with the abstract's signal pins
set signal_pins [dict create]
dict for {name pin} $abstract_pins {
  if {[dict get $pin use] ni {POWER GROUND}} {
    dict set signal_pins $name [string tolower [dict get $pin direction]]
  }
}
foreach corner $corners {
  set library ${top}_$corner
  set cells [get_lib_cells -quiet $library/$top]
  finding [expr {[llength $cells] == 1}] "library $library holds the cell $top"
  if {[llength $cells] != 1} {
    continue
  }
  set view_pins [view_bits $library]
  set differ {}
  dict for {name direction} $signal_pins {
    if {![dict exists $view_pins $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $view_pins $name] ne $direction} {
      lappend differ "$name [dict get $view_pins $name], abstract $direction"
    }
  }
  dict for {name direction} $view_pins {
    if {![dict exists $signal_pins $name]} {
      lappend differ "$name not in the abstract"
    }
  }
  finding [expr {[llength $differ] == 0}] [string trim "pins of $library that differ from the abstract: [llength $differ] [lrange [lsort $differ] 0 9]"]
}

# Compare each view's minimum period on its clock pins with the layout's
# The layout's figure comes from the session that wrote the view, so the two
# must agree to the rounding of the report.
set period_tolerance 0.5
foreach corner $corners {
  set view_periods [dict create]
  set pin ""
  set in_period 0
  set stream [open $views_dir/${top}_$corner.lib]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set in_period 0
    } elseif {[regexp {timing_type\s*:\s*minimum_period\s*;} $line]} {
      set in_period 1
    } elseif {[regexp {timing_type\s*:} $line]} {
      set in_period 0
    } elseif {$in_period && [regexp {values\s*\(\s*"([0-9.eE+-]+)"\s*\)} $line -> value]} {
      if {![dict exists $view_periods $pin] || $value > [dict get $view_periods $pin]} {
        dict set view_periods $pin $value
      }
    }
  }
  close $stream

  set path $views_dir/reports/min_period_$corner.txt
  if {![file readable $path]} {
    finding 0 "cannot read $path: no such file"
    continue
  }
  set layout_periods [dict create]
  set unparsed {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
      dict set layout_periods [lindex $line 0] [lindex $line 1]
    } else {
      lappend unparsed $line
    }
  }
  close $stream
  if {[llength $unparsed] > 0} {
    finding 0 "cannot read $path: [llength $unparsed] unparsed lines [lrange $unparsed 0 2]"
    continue
  }

  set differ {}
  set figures {}
  foreach clock [lsort -unique [concat [dict keys $view_periods] [dict keys $layout_periods]]] {
    if {![dict exists $view_periods $clock]} {
      lappend differ "$clock has no minimum period in the view"
    } elseif {![dict exists $layout_periods $clock]} {
      lappend differ "$clock has no minimum period in the layout"
    } else {
      set view [dict get $view_periods $clock]
      set flat [dict get $layout_periods $clock]
      lappend figures [format "%s %.2f against %.2f" $clock $view $flat]
      if {abs($view - $flat) > $period_tolerance} {
        lappend differ [format "%s: view %.2f, layout %.2f ps" $clock $view $flat]
      }
    }
  }
  if {[llength $figures] == 0} {
    lappend figures "no clock with a register path"
  }
  finding [expr {[llength $differ] == 0}] \
    "minimum periods of the $corner view within $period_tolerance ps of the layout's: [join $figures {, }]"
  foreach line $differ {
    puts "check_views:       $line"
  }
}

# Build a wrapper around the block from the slow view's pins
set widths [dict create]
set directions [dict create]
dict for {name direction} [view_bits ${top}_slow] {
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict incr widths $bus
    set name $bus
  }
  dict set directions $name $direction
}
set names [dict keys $directions]
set wrapper $work_dir/wrapper.v
set stream [open $wrapper w]
puts $stream "module wrapper ([join $names {, }]);"
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $stream "  $direction $range$name;"
}
puts $stream "  $top block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $stream endmodule
close $stream

# Time the wrapper through each view
# The clock-to-output time of the slot and ring outputs, clock tree
# included, must grow from the fast to the slow view. A fast view that
# carries the slow delays would hide hold misses at the top.
read_verilog $wrapper
link_design wrapper
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [get_ports {slot_*}]
set_output_delay 0 -clock ring_clk [get_ports {ring_tx_*}]
foreach {clock_name group period} {core_clk slot_* 941.176 ring_clk ring_tx_* 8000} {
  set times {}
  foreach corner $corners {
    set ends [find_timing_paths -to [get_ports $group] -path_delay max -corner $corner]
    if {[llength $ends] == 0} {
      finding 0 "no path from $clock_name to $group in the $corner view"
      continue
    }
    lappend times [expr {$period - [get_property [lindex $ends 0] slack]}]
  }
  if {[llength $times] == [llength $corners]} {
    lassign $times slow typical fast
    finding [expr {$fast < $typical && $typical < $slow}] \
      [format "clock to %s: slow %.1f, typical %.1f, fast %.1f ps" $group $slow $typical $fast]
  }
}

# Compare the output arcs with the flat timing of the routed layout
# Each view is timed in the wrapper at the load of the layout session's
# figures, once nominal and once with the 5% derate on the block that a top
# applies. Every slot and ring output's late and early clock-to-output time
# must lie within the tolerance of the flat figure.
set tolerance 2.0
set outputs {}
set output_names [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match slot_* $name] || [string match ring_tx_* $name]} {
    lappend outputs $port
    dict set output_names $name 1
  }
}
foreach corner $corners {
  set path $views_dir/reports/port_arcs_$corner.txt
  if {![file readable $path]} {
    finding 0 "cannot read $path: no such file"
    continue
  }
  set figures [dict create]
  set load ""
  set unparsed {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[regexp {^load_ff\s+(\S+)$} $line -> value] && [string is double -strict $value]} {
      set load $value
    } elseif {[llength $line] == 5 && [llength [lmap value [lrange $line 1 4] {
      if {![string is double -strict $value]} continue
      set value
    }]] == 4} {
      dict set figures [lindex $line 0] [lrange $line 1 4]
    } else {
      lappend unparsed $line
    }
  }
  close $stream
  if {$load eq "" || [llength $unparsed] > 0} {
    finding 0 [string trim "cannot read $path: [expr {$load eq "" ? "no load_ff line" : ""}] [llength $unparsed] unparsed lines [lrange $unparsed 0 2]"]
    continue
  }
  set_load $load $outputs
  foreach {label column early late} {nominal 0 1.0 1.0 derated 2 0.95 1.05} {
    set_timing_derate -early -cell_delay $early
    set_timing_derate -late -cell_delay $late
    set differ {}
    set largest 0.0
    set worst_port ""
    foreach port $outputs {
      set name [get_full_name $port]
      if {![dict exists $figures $name]} {
        lappend differ "$name has no flat figure"
        continue
      }
      lassign [lrange [dict get $figures $name] $column [expr {$column + 1}]] flat_late flat_early
      set view_late ""
      set view_early ""
      foreach delay {max min} {
        foreach edge {-rise_to -fall_to} {
          set ends [find_timing_paths $edge $port -path_delay $delay -corner $corner]
          if {[llength $ends] == 0} {
            continue
          }
          set time [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
          if {$delay eq "max" && ($view_late eq "" || $time > $view_late)} {
            set view_late $time
          }
          if {$delay eq "min" && ($view_early eq "" || $time < $view_early)} {
            set view_early $time
          }
        }
      }
      if {$view_late eq "" || $view_early eq ""} {
        lappend differ "$name has no path in the view"
        continue
      }
      foreach {side view flat} [list late $view_late $flat_late early $view_early $flat_early] {
        set difference [expr {abs($view - $flat)}]
        if {$difference > $largest} {
          set largest $difference
          set worst_port "$name $side"
        }
        if {$difference > $tolerance} {
          lappend differ [format "%s %s: view %.2f, flat %.2f ps" $name $side $view $flat]
        }
      }
    }
    set extra [lsort [lmap name [dict keys $figures] {
      if {[dict exists $output_names $name]} continue
      set name
    }]]
    foreach name $extra {
      lappend differ "$name is not an output of the view"
    }
    set text [format "%s arcs of the %s view within %.1f ps of the flat timing at %s fF: %d outputs, largest difference %.2f ps" \
      $label $corner $tolerance $load [llength $outputs] $largest]
    if {$worst_port ne ""} {
      append text " at $worst_port"
    }
    finding [expr {[llength $differ] == 0}] $text
    foreach line [lrange [lsort $differ] 0 9] {
      puts "check_views:       $line"
    }
  }
}

finish
