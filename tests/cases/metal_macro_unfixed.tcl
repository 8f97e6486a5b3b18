# Damaged macro of the metal-only stage

# Release lane 5's register file from FIXED, just before the macro check
proc damage_macro {command operation} {
  trace remove execution check_macros enter damage_macro
  set inst ""
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[[$candidate getMaster] getType] eq "BLOCK" && [string first {g_lane[5].} [string map {\\ {}} [$candidate getName]]] == 0} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "damaged input: no register file of lane 5 to release"
  }
  $inst setPlacementStatus PLACED
  puts "Damaged input: [$inst getName] is now PLACED"
}
trace add execution check_macros enter damage_macro
