# Hand-off timing reports

set stage_start [clock milliseconds]
set read_layout_views 0
set only_corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
read_db $build_dir/final.odb
design_settings
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/reports
set report_file $views_dir/reports/timing_${mode}_$only_corner.rpt
puts "reports: $mode mode at the $only_corner corner of $build_dir/final.odb"

# Read this corner's parasitics and the mode's constraints
# These are the constraints as sign-off reads them, port drivers included.
# The parasitics come first, so that the port delays count from the
# reference register of the extracted clock tree, and again after the
# constraints, so that the output loads reach the reduced nets.
set ::clock_tree_built 1
read_spef $views_dir/scheat_ilx_$only_corner.spef
read_sdc $::env(SDC_[string toupper $mode])
read_spef $views_dir/scheat_ilx_$only_corner.spef

# Return count, minimum, mean and maximum of a list of times
proc spread {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Return the clock latency at a register clock pin
# The latency is midway between the early and late arrival of the rising
# edge, as the port budgets count it.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Return the clock pins of the registers that a set of pins belongs to
proc clock_pins_of {pins} {
  set clock_pins [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach other [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $other is_register_clock]} {
        dict set clock_pins [get_full_name $other] $other
      }
    }
  }
  dict values $clock_pins
}

# Return the worst path end of a set of ports, or an empty list
proc worst_port_path {direction ports delay} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $delay]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay]
  }
  lindex $ends 0
}

# Group the ports by interface
set port_groups {
  lane_word/lane_valid in {lane_word[*] lane_valid[*]}
  slot_* out {slot_data[*] slot_ctrl[*] slot_valid[*] slot_port[*]}
  ring_rx_* in {ring_rx_valid ring_rx_frame[*]}
  ring_tx_* out {ring_tx_valid ring_tx_frame[*]}
  scan_in/scan_en in {scan_in[*] scan_en}
  scan_out out {scan_out[*]}
  core_rst_n/ring_rst_n in {core_rst_n ring_rst_n}
}

set out [open $report_file w]
puts $out "Timing of [file normalize $build_dir/final.odb]"
puts $out "Mode $mode, corner $only_corner, parasitics scheat_ilx_$only_corner.spef, times in ps\n"

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts $out [format "Setup WNS %8.1f  TNS %9.1f  hold WNS %7.1f\n" $setup_wns $setup_tns $hold_wns]
puts [format "reports: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $only_corner $setup_wns $setup_tns $hold_wns]

# Tabulate the worst port paths of each group
# A group without a path is untimed in this mode, such as the scan outputs,
# which are held low in the functional mode.
puts $out "Port timing"
puts $out [format "  %-22s %5s %9s  %-26s %9s  %-26s" Ports Count Setup "worst at" Hold "worst at"]
foreach {label direction patterns} $port_groups {
  set ports [get_ports $patterns]
  set row [format "  %-22s %5d" $label [llength $ports]]
  foreach delay {max min} {
    set end [worst_port_path $direction $ports $delay]
    if {$end eq ""} {
      append row [format " %9s  %-26s" none ""]
    } else {
      set pin [get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
      append row [format " %9.1f  %-26s" [get_property $end slack] [get_full_name $pin]]
    }
  }
  puts $out $row
}
puts $out ""

# Tabulate the clock latency at the port registers
# Each clock's mean over its registers and the reference register that the
# constraints picked for the port delays are listed first. A scan chain can
# begin or end on either clock's registers, so every group is split by clock.
puts $out "Clock latency at the port registers"
puts $out [format "  %-28s %5s %7s %7s %7s %6s %9s" Registers Count Min Mean Max Skew "Off mean"]
set group_pins {}
foreach {label direction patterns} $port_groups {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $patterns] -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $patterns] -startpoints_only]
  }
  lappend group_pins $label [clock_pins_of $pins]
}
set summary {}
foreach clock_name {core_clk ring_clk} {
  set clock_mean [mean_clock_arrival $clock_name]
  set pins [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins]
  lassign [spread [lmap pin $pins {latency $pin}]] count low mean high
  puts $out [format "  %-28s %5d %7.1f %7.1f %7.1f %6.1f" "$clock_name, all registers" $count $low $mean $high [expr {$high - $low}]]
  puts $out [format "  %-28s %5s %7s %7.1f" "$clock_name, mean for budgets" "" "" $clock_mean]
  set reference [expr {$clock_name eq "core_clk" ? [lindex $core_side 3] : [lindex $ring_side 3]}]
  if {$reference ne ""} {
    puts $out [format "  %-28s %5s %7s %7.1f          at %s" "$clock_name, reference" "" "" [latency $reference] [get_full_name $reference]]
  }
  foreach {label pins} $group_pins {
    set latencies {}
    foreach pin $pins {
      if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend latencies [latency $pin]
      }
    }
    if {[llength $latencies] == 0} {
      continue
    }
    lassign [spread $latencies] count low mean high
    set off [expr {max(abs($low - $clock_mean), abs($high - $clock_mean))}]
    puts $out [format "  %-28s %5d %7.1f %7.1f %7.1f %6.1f %9.1f" "  $label" $count $low $mean $high [expr {$high - $low}] $off]
    lappend summary [format "%s %s %.1f to %.1f" $label $clock_name $low $high]
  }
}
puts $out ""
puts "reports: $mode $only_corner: port register latency [join $summary {, }]"
close $out

# Append the worst paths
# The port groups' own worst paths follow the design's, one setup and one
# hold path a group.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file
foreach {label direction patterns} $port_groups {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  report_checks $side [get_ports $patterns] -path_delay min_max -format full_clock_expanded >> $report_file
}
puts "reports: wrote $report_file"
stage_done reports_${mode}_$only_corner $stage_start
