# Damaged route of the metal-only stage

# Lay a wire of a new net over a wire of a routed net, just before the first routing check
# The short lies in the routed layout that the check reads, whatever the router did.
proc damage_route {command operation} {
  trace remove execution check_routing enter damage_route
  set block [ord::get_db_block]
  set victim ""
  foreach name [lsort [dict keys $::rerouted]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set victim $net
      break
    }
  }
  if {$victim eq ""} {
    error "damaged input: no routed net to short"
  }
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin [$victim getWire]
  set found 0
  while {!$found && [$walk next $shape]} {
    set found [expr {![$shape isVia]}]
  }
  if {!$found} {
    error "damaged input: [$victim getName] has no wire segment"
  }
  set layer [$shape getTechLayer]
  set net [odb::dbNet_create $block damaged_short]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $encoder addPoint [$shape xMin] $y
    $encoder addPoint [$shape xMax] $y
  } else {
    $encoder addPoint $x [$shape yMin]
    $encoder addPoint $x [$shape yMax]
  }
  $encoder end
  puts "Damaged input: net damaged_short laid over [$victim getName] on [$layer getName]"
}
trace add execution check_routing enter damage_route
