# Clock insertion and skew at the port registers

# Return each register's clock latency at one corner
# The latency is midway between the early and late arrival of the rising
# edge, as the port budgets count it.
proc register_latencies {clock_name pins corner} {
  set head "($clock_name ^) r "
  set latencies [dict create]
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $latencies
}

# Return the clock pins of the registers next to a set of ports
# The walk goes forward from an input or back from an output through at
# most a dozen cells, port and hold buffers included, and stops at a flop.
proc port_registers {patterns} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![tcl::mathop::+ {*}[lmap pattern $patterns {string match $pattern $name}]]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    for {set level 0} {$level < 12 && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [lmap register [dict keys $registers] {get_pins "$register/CLK"}]
}

# Print count, insertion and spread of one group against the clock's mean
proc report_group {label latencies mean} {
  set values [dict values $latencies]
  if {[llength $values] == 0} {
    puts [format "  %-22s no registers" $label]
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set off [expr {max(abs($low - $mean), abs($high - $mean))}]
  puts [format "  %-22s %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f  off mean %5.1f" \
    $label [llength $values] $low $group_mean $high [expr {$high - $low}] $off]
}

# Collect the registers of each clock and its port groups
set core_registers {}
set macro_clock_pins {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $macro_master} {
    lappend macro_clock_pins $pin
  } else {
    lappend core_registers $pin
  }
}
set ring_registers [all_registers -clock ring_clk -rise_clock ring_clk -edge_triggered -clock_pins]
set lane_registers [port_registers {lane_word* lane_valid*}]
set slot_registers [port_registers {slot_*}]
set ring_port_registers [port_registers {ring_rx_* ring_tx_*}]

# Report each corner
foreach corner {slow typical fast} {
  set core [register_latencies core_clk $core_registers $corner]
  set core_mean [expr {[tcl::mathop::+ {*}[dict values $core]] / [dict size $core]}]
  set ring [register_latencies ring_clk $ring_registers $corner]
  set ring_mean [expr {[tcl::mathop::+ {*}[dict values $ring]] / [dict size $ring]}]
  puts "Clock latency at $corner (ps)"
  report_group "core_clk registers" $core $core_mean
  report_group "lane input registers" [register_latencies core_clk $lane_registers $corner] $core_mean
  report_group "slot output registers" [register_latencies core_clk $slot_registers $corner] $core_mean
  report_group "register file clocks" [register_latencies core_clk $macro_clock_pins $corner] $core_mean
  report_group "ring_clk registers" $ring $ring_mean
  report_group "ring port registers" [register_latencies ring_clk $ring_port_registers $corner] $ring_mean
}
