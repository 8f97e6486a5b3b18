# Damaged supply of the metal-only stage

# Take an unused spare inverter's VDD pin off its net, just before the supply check
proc damage_supply {command operation} {
  trace remove execution check_supplies enter damage_supply
  set block [ord::get_db_block]
  set used [lmap entry $::metal_assignment {lindex $entry 2}]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_g*_inv_0 [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "damaged input: no unused spare inverter to open"
  }
  set inst [$block findInst [lindex [lsort $names] 0]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      puts "Damaged input: [$inst getName] pin [[$iterm getMTerm] getName] taken off its supply"
    }
  }
}
trace add execution check_supplies enter damage_supply
