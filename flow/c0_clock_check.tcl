# Register file clock gates

set read_layout_views 0
set read_timing_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Trace each register file clock pin back to its gate
# The tree builder may put buffers between a gate and its pin, so the walk
# passes buffers and goes on from their input.
set checked 0
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set wrapper [regsub {\.u_ram$} $name {}]
  foreach {pin gate} {rclk u_gate_read wclk u_gate_write} {
    incr checked
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    set buffers 0
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      incr buffers
      set net [[$driver findITerm A] getNet]
      set driver [net_driver $net]
    }
    if {$driver ne "NULL"} {
      set found [string map {\\ {}} [$driver getName]]
    } elseif {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set found "port [[lindex [$net getBTerms] 0] getName]"
    } else {
      set found nothing
    }
    if {$found ne "$wrapper.$gate.u_icg"} {
      lappend faults "$name/$pin is driven by $found"
    } else {
      puts "c0_clock_check: $name/$pin on its own gate through $buffers buffers"
    }
  }
}

puts "c0_clock_check: $checked register file clock pins, [llength $faults] not on their own gate"
if {$checked == 0 || [llength $faults] > 0} {
  error "register file clocks off their gates: [join [lrange $faults 0 3] {; }]"
}
