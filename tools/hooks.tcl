# Layout message hooks

# Run a script at global level and return the object queries in it that matched nothing
# The timer only warns when a get_ports, get_pins, get_cells, get_lib_cells,
# get_nets or get_clocks pattern finds nothing, so its warnings are read back.
# The captured text is printed again, so the log keeps every message.
proc unmatched_queries {script} {
  set messages ""
  set failed [catch {with_output_to_variable messages [list uplevel #0 $script]} result options]
  puts -nonewline $messages
  if {$failed} {
    return -options $options $result
  }
  set unmatched {}
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\] (.* not found)\.$} $line -> text]} {
      lappend unmatched $text
    }
  }
  return $unmatched
}

# Return what check_setup finds, as pairs of finding and object name
# Each finding is a count line such as "There are 2 unconstrained endpoints."
# followed by one indented line per port or pin.
proc setup_findings {args} {
  with_output_to_variable report {check_setup -verbose {*}$args}
  puts -nonewline $report
  set findings {}
  set finding ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.$} $line -> finding]} {
      continue
    }
    if {$finding ne "" && [regexp {^\s+(\S.*?)\s*$} $line -> name]} {
      lappend findings $finding $name
    }
  }
  return $findings
}

# Check the routed wiring and count its faults by kind
# The router counts a ring of wire on one net as no violation, and a ring is
# no open, so the caller may accept the kind Loop alone.
proc wiring_faults {} {
  with_output_to_variable report {check_wiring -verbose}
  puts -nonewline $report
  set faults [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\w+) \S+ [MV]\d+ \(} $line -> kind]} {
      dict incr faults $kind
    }
  }
  return $faults
}
