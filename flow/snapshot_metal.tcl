# Metal-only snapshot fix, shared steps

source [file join [file dirname [info script]] metal_common.tcl]

# Name the compare groups of the pool
# The spare stage splits every plain site into a group of simple gates and a
# group of compound cells, so a group that holds both an AND3 and an AO21 is
# one lane's compare group. Those stay free for the threshold change.
proc compare_groups {} {
  set types [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      dict set types $group [family [[$inst getMaster] getName]] 1
    }
  }
  set groups {}
  dict for {group present} $types {
    if {[dict exists $present AND3] && [dict exists $present AO21]} {
      lappend groups $group
    }
  }
  return [lsort $groups]
}

proc spare_group {name} {
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    error "$name is no spare"
  }
  return $group
}

# Return the free spares of the plain sites by type
proc plain_spares {} {
  set compare [compare_groups]
  set plain [dict create]
  dict for {type list} [free_spares] {
    foreach spare $list {
      if {[spare_group [lindex $spare 0]] ni $compare} {
        dict lappend plain $type $spare
      }
    }
  }
  return $plain
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the database lacks"
  }
  return $inst
}

# Return the gates of a patch with the place that each one serves
# A gate serves the centre of the load pins that it takes over.
proc snapshot_gates {cuts} {
  set gates {}
  foreach cut $cuts {
    set sum_x 0
    set sum_y 0
    foreach load [dict get $cut loads] {
      lassign [instance_centre [find_instance [lindex $load 0]]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [dict get $cut loads]]
    set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach gate [dict get $cut gates] {
      lassign $gate name type
      lappend gates [list $name $type $point [lindex [dict get $cut loads] 0 0] [dict get $cut change]]
    }
  }
  return $gates
}

# Connect the assigned spares and move each cut's load pins onto them
# The old drivers keep their inputs, so a gate that loses its last load stays
# in a defined state.
proc apply_snapshot_patch {cuts assignment} {
  set spare_of [dict create]
  foreach entry $assignment {
    dict set spare_of [lindex $entry 0] [lindex $entry 2]
  }
  foreach cut $cuts {
    foreach gate [dict get $cut gates] {
      lassign $gate name type pins
      set inst [find_instance [dict get $spare_of $name]]
      if {[family [[$inst getMaster] getName]] ne $type} {
        error "spare [$inst getName] is no $type"
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        touch [$iterm getNet]
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
          set net [odb::dbNet_create $::block $name]
        } elseif {[dict exists $pins $pin]} {
          set net [reference_net [dict get $pins $pin]]
        } else {
          error "the patch leaves input $pin of [$inst getName] unconnected"
        }
        $iterm connect $net
        touch $net
      }
    }
    set old [$::block findNet [dict get $cut cut]]
    set new [reference_net [dict get $cut result]]
    foreach load [dict get $cut loads] {
      lassign $load name pin
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $old} {
        error "$name/$pin is not on cut net [dict get $cut cut]"
      }
      $iterm disconnect
      $iterm connect $new
    }
    dict set ::moved_loads [dict get $cut change] [dict get $cut loads]
    touch $old
    touch $new
  }
}

# Write the assignment of one patch as a table
proc snapshot_assignment_lines {assignment} {
  set lines {}
  foreach entry $assignment {
    lassign $entry gate type spare gap load change
    set inst [find_instance $spare]
    lassign [instance_centre $inst] x y
    lappend lines [format "%-11s %-5s %-20s %-20s at (%6.1f, %5.1f) um, %5.1f um from %s" $gate $type $spare \
      [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $gap $load]
  }
  return $lines
}
