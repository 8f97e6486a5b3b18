# Damaged placement of the metal-only stage

# Move an unused spare buffer by half a site, just before the placement check
proc damage_placement {command operation} {
  trace remove execution check_placement enter damage_placement
  set block [ord::get_db_block]
  set used [lmap entry $::metal_assignment {lindex $entry 2}]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_g*_buf_0 [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "damaged input: no unused spare buffer to move"
  }
  set inst [$block findInst [lindex [lsort $names] 0]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth] / 2}] $y
  puts "Damaged input: [$inst getName] moved by half a site"
}
trace add execution check_placement enter damage_placement
