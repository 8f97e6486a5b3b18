# Damaged run of the spare stage

# Resize, move and remove one start cell each, just before the macro check
# The macro check is the last one before the stage counts the start cells
# that changed, and none of the three changes breaks a check before it.
proc damage_start_cells {command operation} {
  trace remove execution check_macros enter damage_start_cells
  set block [ord::get_db_block]
  set buffers {}
  set taps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "BUFx2_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
      lappend buffers [$inst getName]
    } elseif {[string match TAPCELL* $master]} {
      lappend taps [$inst getName]
    }
  }
  if {[llength $buffers] < 2 || [llength $taps] == 0} {
    error "damaged input: [llength $buffers] start buffers and [llength $taps] taps, too few to damage"
  }
  lassign [lsort $buffers] resized moved
  [$block findInst $resized] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [$block findInst $moved]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
  set removed [lindex [lsort $taps] 0]
  odb::dbInst_destroy [$block findInst $removed]
  puts "Damaged input: $resized resized to BUFx2_ASAP7_75t_L, $moved moved by a site, $removed removed"
}

# Set the trace once the stage has defined the macro check
# The stage's setup defines check_macros after this file has started, and a
# new definition drops any trace on the old one.
proc trace_macro_check {command code result operation} {
  if {[lindex $command 1] eq "check_macros"} {
    trace remove execution proc leave trace_macro_check
    trace add execution check_macros enter damage_start_cells
  }
}
trace add execution proc leave trace_macro_check
source $::env(SPARES_SCRIPT)
