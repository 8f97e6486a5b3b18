# Power estimate

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ODB)
design_settings

# Read the functional constraints
# A database with a clock tree is timed with propagated clocks, as sign-off times the routed layout.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
read_sdc $::env(SDC_FUNC)
puts "power estimate: [file tail $::env(ODB)], clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"

# Load parasitics
# The routed layout takes its extracted SPEF where one is given, and the others the placement estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner typical $::env(SPEF)
  set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Read the workload's activity of the RTL
# Each net of the SAIF file is keyed by its hierarchical name below the design's top, with the
# levels joined by dots as synthesis joins them in register and instance names.
set saif [open $::env(ACTIVITY)]
set scopes {}
set in_nets 0
set duration 0
set activity [dict create]
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend scopes [string map {\\ {}} $name]
    set in_nets 0
  } elseif {$line eq "(NET"} {
    set in_nets 1
  } elseif {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set scopes [lrange $scopes 0 end-1]
    }
  } elseif {$in_nets && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net t0 t1 tx tc]} {
    set path [join [concat [lrange $scopes 2 end] [list [string map {\\ {}} $net]]] .]
    dict set activity $path [list $t0 $t1 $tc]
  }
}
close $saif
if {$duration == 0 || [dict size $activity] == 0} {
  error "no activity read from $::env(ACTIVITY)"
}
set period [get_property [get_clocks core_clk] period]
puts [format "power estimate: %d nets over %.1f ns of the workload" [dict size $activity] [expr {$duration / 1000.0}]]

# Give a pin the activity of one net, inverted for an inverting output
proc annotate {pin key {inverted 0}} {
  lassign [dict get $::activity $key] t0 t1 tc
  set duty [expr {($t0 + $t1) > 0 ? double($t1) / ($t0 + $t1) : 0.0}]
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -activity [expr {$tc * $::period / $::duration}] -duty $duty -clock core_clk
}

# Annotate ports, register outputs, clock gate outputs and register file pins
# Synthesis keeps every register under its source name with a suffix of its kind, so a flop's
# output takes the activity of that register bit. The gate of a clock_gate wrapper passes the
# wrapper's gated_clk. Pins whose name the SAIF file does not hold take the timer's propagated
# activity, as every combinational pin does.
set counts [dict create ports 0 registers 0 gates 0 macro_pins 0 unmatched_registers 0 unmatched_gates 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $activity $name] && [$bterm getIoType] eq "INPUT"} {
    lassign [dict get $activity $name] t0 t1 tc
    set_power_activity -input_ports [get_ports $name] -activity [expr {$tc * $period / $duration}] \
      -duty [expr {double($t1) / ($t0 + $t1)}] -clock core_clk
    dict incr counts ports
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(SDFH|DFF)} $master]} {
    regsub {\$_.*$} $name {} register
    if {[dict exists $activity $register]} {
      annotate [get_pins "[get_full_name [get_cells [$inst getName]]]/QN"] $register 1
      dict incr counts registers
    } else {
      dict incr counts unmatched_registers
    }
  } elseif {[string match ICG* $master]} {
    if {[regexp {^(.*)\.u_icg$} $name -> wrapper] && [dict exists $activity $wrapper.gated_clk]} {
      annotate [get_pins "[get_full_name [get_cells [$inst getName]]]/GCLK"] $wrapper.gated_clk
      dict incr counts gates
    } else {
      dict incr counts unmatched_gates
    }
  } elseif {$master eq $macro_master} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $activity $name.$pin] && [$iterm getNet] ne "NULL"} {
        annotate [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] $name.$pin
        dict incr counts macro_pins
      }
    }
  }
}
puts "power estimate: annotated [dict get $counts ports] ports, [dict get $counts registers] registers\
  ([dict get $counts unmatched_registers] unmatched), [dict get $counts gates] wrapper clock gates\
  ([dict get $counts unmatched_gates] other gates), [dict get $counts macro_pins] register file pins"

# Stop where the activity file does not fit the design
# A file of another scope or design matches few names, and the timer would then guess every activity.
set flops [expr {[dict get $counts registers] + [dict get $counts unmatched_registers]}]
if {[dict get $counts registers] < 0.95 * $flops || [dict get $counts macro_pins] == 0} {
  error "the activity fits [dict get $counts registers] of $flops registers and [dict get $counts macro_pins] register file pins"
}

# Report the groups at the typical corner
# Sign-off adds each register file's 1.5 mW to the groups' total, so the estimate does too.
set macro_mw [expr {1.5 * [llength [get_cells -filter "ref_name == $macro_master" *]]}]
set report [open $::env(REPORT) w]
puts $report "Power estimate of [file tail $::env(ODB)] at TT, $parasitics, activity of $::env(ACTIVITY)"
puts $report "Annotated: $counts"
close $report
report_power -corner typical -digits 4 >> $::env(REPORT)
with_output_to_variable text {report_power -corner typical -digits 6}
set figures [dict create]
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set figures $group [list $internal $switching $leakage $total]
  }
}
if {![dict exists $figures Total]} {
  error "no power groups in the report"
}
set line "power estimate:"
foreach group {Clock Sequential Combinational Macro} {
  append line [format " %s %.3f" [string tolower $group] [expr {1000 * [lindex [dict get $figures $group] 3]}]]
}
set table_mw [expr {1000 * [lindex [dict get $figures Total] 3]}]
append line [format " table %.3f + register files %.1f = %.3f mW" $table_mw $macro_mw [expr {$table_mw + $macro_mw}]]
puts $line
set report [open $::env(REPORT) a]
puts $report $line
foreach group {Clock Sequential Combinational Macro Total} {
  lassign [dict get $figures $group] internal switching leakage total
  puts $report [format "%-14s internal %8.3f  switching %8.3f  leakage %7.3f  total %8.3f mW" $group \
    [expr {1000 * $internal}] [expr {1000 * $switching}] [expr {1000 * $leakage}] [expr {1000 * $total}]]
}
close $report

stage_done power_estimate $stage_start
