# Spare assignment of every threshold

source [file join [file dirname [info script]] metal_common.tcl]

# Read the patches and the free spares
source $::env(METAL_SWEEP)
set spares [free_spares]
set pool {}
dict for {type list} $spares {
  lappend pool "[llength $list] $type"
}
puts "Free spares: [join [lsort -dictionary -index 1 $pool] {, }]"

# Assign each threshold
set table [open $build_dir/assignment_sweep.txt w]
puts $table "# Spare assignment of every threshold within $reach_um um, written by flow/metal_assign.tcl"
puts $table [format "%-9s %-6s %-9s %s" threshold spares reach_um types]
set unmet {}
set widest 0.0
dict for {threshold cuts} $metal_sweep {
  lassign [assign_spares [patch_gates $cuts] $spares] assignment problem
  set counts [dict create]
  set farthest 0.0
  foreach entry $assignment {
    dict incr counts [lindex $entry 1]
    set farthest [expr {max($farthest, [lindex $entry 3])}]
  }
  set types [lmap {type count} [lsort -stride 2 -index 0 $counts] {string cat $count " " $type}]
  if {$problem ne ""} {
    lappend unmet $threshold
    puts $table [format "%-9s %-6s %-9s %s" $threshold - - "unmet: $problem"]
    puts "Threshold $threshold: $problem"
    continue
  }
  set widest [expr {max($widest, $farthest)}]
  puts $table [format "%-9s %-6d %-9.1f %s" $threshold [llength $assignment] $farthest [join $types {, }]]
  puts [format "Threshold %2d: %d spares within %.1f um (%s)" $threshold [llength $assignment] $farthest [join $types {, }]]
}
puts $table "# Widest reach over the thresholds met: [format %.1f $widest] um; unmet: [expr {[llength $unmet] ? $unmet : {none}}]"
close $table
if {[llength $unmet] > 0} {
  error "the pool cannot serve thresholds $unmet within $reach_um um"
}
stage_done metal_assign $stage_start
