# Damaged cells of the metal-only stage

# Swap the places of two unused spares of one group and master
# Their pins sit on the same tie net, so the layout stays legal and routed, and only the compare can see it.
set damaged_used [lmap entry $metal_assignment {lindex $entry 2}]
set damaged_pair {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+_[a-z0-9]+)_0$} $name -> stem] || [lsearch -exact $damaged_used $name] >= 0} {
    continue
  }
  set sibling [$block findInst ${stem}_1]
  if {$sibling ne "NULL" && [lsearch -exact $damaged_used ${stem}_1] < 0 && [$sibling getMaster] eq [$inst getMaster]} {
    set damaged_pair [list $inst $sibling]
    break
  }
}
if {$damaged_pair eq {}} {
  error "no two unused spares of one group and master to swap"
}
lassign $damaged_pair first second
lassign [list [$first getLocation] [$first getOrient] [$second getLocation] [$second getOrient]] \
  first_location first_orient second_location second_orient
$first setOrient $second_orient
$first setLocation {*}$second_location
$second setOrient $first_orient
$second setLocation {*}$first_location
puts "Damaged input: [$first getName] and [$second getName] swapped places"
