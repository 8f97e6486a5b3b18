# Clock gate placement of revision C0

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_2_scan_stitch.odb
design_settings

set block [ord::get_db_block]

# Collect the registers behind a gate
# The walk passes buffers and inverters on the gated clock and stops at
# clock pins of flops, latches and macros.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs $output
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      foreach output $outputs {
        lappend registers {*}[gated_registers [$output getNet]]
      }
    } else {
      lappend registers $inst
    }
  }
  return $registers
}

# Move each gate to the centroid of its registers
# A gate of a register file clock drives one clock pin on the macro's west
# face, so it is placed just outside the halo level with that pin, where the
# register tree reaches it like any other gate.
set dbu [$block getDbUnitsPerMicron]
set gates 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    puts "Gate [$inst getName] drives no register"
    continue
  }
  set master [$inst getMaster]
  set macro_pin ""
  if {[llength $registers] == 1 && [[[lindex $registers 0] getMaster] getName] eq $macro_master} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq [lindex $registers 0]} {
        set macro_pin $iterm
      }
    }
  }
  if {$macro_pin ne ""} {
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set macro_box [[lindex $registers 0] getBBox]
    set x [expr {[$macro_box xMin] - round(($macro_halo + 0.5) * $dbu) - [$master getWidth]}]
    set y [expr {$pin_y - [$master getHeight] / 2}]
    incr macro_gates
  } else {
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      set box [$register getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $registers] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $registers] - [$master getHeight] / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gates
  puts [format "Gate %s: %d registers, at (%.2f, %.2f)" [$inst getName] [llength $registers] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "Placed $gates clock gates, $macro_gates of them beside register file clock pins"

# Legalize, then hold the gates
# Detailed placement moves each gate to the nearest free site. FIRM keeps
# it there through timing-driven placement and repair.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $build_dir/3_3_clock_gates.odb
stage_done clock_gates $stage_start
