# Metal-only ECO, shared steps

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
set start_dir $::env(START_DIR)

# Read the start database
read_db $start_dir/final.odb
design_settings
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Metal-only stage on $start_dir"

# Search spares within this distance of the gate that they replace
# 60 um is about two lane columns, and a change that needs a spare from
# farther away stops the stage.
set reach_um 60.0

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc family {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master_name -> name]} {
    error "cannot tell the type of $master_name"
  }
  return $name
}

# Index the free spares by type
# A spare is free while every input is on its group's tie net and its output
# drives nothing.
proc free_spares {} {
  set spares [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set free 1
    set inputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set free 0
        }
      } else {
        incr inputs
        if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
          set free 0
        }
      }
    }
    if {$free && $inputs > 0} {
      dict lappend spares [family [[$inst getMaster] getName]] [list [$inst getName] [instance_centre $inst]]
    }
  }
  return $spares
}

# Return the gates of a patch with the point that each one serves
proc patch_gates {cuts} {
  set gates {}
  foreach cut $cuts {
    set driver ""
    set net [$::block findNet [dict get $cut cut]]
    if {$net eq "NULL"} {
      error "the patch cuts [dict get $cut cut], which the database lacks"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "cut net [dict get $cut cut] has no driver"
    }
    foreach gate [dict get $cut gates] {
      lassign $gate name type
      lappend gates [list $name $type [instance_centre $driver] [$driver getName] [dict get $cut lane]]
    }
  }
  return $gates
}

# Give each gate the nearest free spare of its type
# The pair with the shortest distance over all gates is taken first, so that
# no lane takes a spare that another lane needs more.
proc assign_spares {gates spares} {
  set assignment {}
  set taken [dict create]
  while {[llength $gates] > 0} {
    set best ""
    set index 0
    foreach gate $gates {
      lassign $gate name type point
      set nearest ""
      if {[dict exists $spares $type]} {
        foreach spare [dict get $spares $type] {
          lassign $spare spare_name centre
          if {[dict exists $taken $spare_name]} {
            continue
          }
          set gap [distance_um $point $centre]
          if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list $spare_name $gap]
          }
        }
      }
      if {$nearest eq "" || [lindex $nearest 1] > $::reach_um} {
        return [list {} "no free $type spare within $::reach_um um of [lindex $gate 3] for $name"]
      }
      if {$best eq "" || [lindex $nearest 1] < [lindex $best 2]} {
        set best [list $index $gate {*}$nearest]
      }
      incr index
    }
    lassign $best index gate spare_name gap
    dict set taken $spare_name 1
    lappend assignment [list [lindex $gate 0] [lindex $gate 1] $spare_name $gap [lindex $gate 3] [lindex $gate 4]]
    set gates [lreplace $gates $index $index]
  }
  return [list $assignment ""]
}

# Note each net whose pins change, so that its wires can be routed again
set touched [dict create]
set moved_loads [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc reference_net {reference} {
  lassign $reference kind name
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch reference $reference has no net"
  }
  return $net
}

# Connect the assigned spares and move each cut's loads onto them
# The old compare gates keep their inputs on the count registers, so they
# stay in a defined state with no load.
proc apply_patch {cuts assignment} {
  set spare_of [dict create]
  foreach entry $assignment {
    dict set spare_of [lindex $entry 0] [lindex $entry 2]
  }
  foreach cut $cuts {
    foreach gate [dict get $cut gates] {
      lassign $gate name type pins
      set inst [$::block findInst [dict get $spare_of $name]]
      if {[family [[$inst getMaster] getName]] ne $type} {
        error "spare [$inst getName] is no $type"
      }
      set wired {}
      foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spare [$inst getName] has no pin $pin"
        }
        touch [$iterm getNet]
        $iterm disconnect
        set net [reference_net $reference]
        $iterm connect $net
        touch $net
        lappend wired $pin
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set output [odb::dbNet_create $::block $name]
          $iterm connect $output
          touch $output
        } elseif {$pin ni $wired} {
          error "the patch leaves input $pin of [$inst getName] on its tie"
        }
      }
    }
    set old [$::block findNet [dict get $cut cut]]
    set new [reference_net [dict get $cut result]]
    if {[llength [$old getBTerms]] > 0} {
      error "cut net [$old getName] drives a port"
    }
    set loads {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $new
      }
    }
    dict set ::moved_loads [$old getName] $loads
    touch $old
    touch $new
  }
}

# Write the assignment of one patch as a table
proc assignment_lines {assignment} {
  set lines {}
  foreach entry $assignment {
    lassign $entry gate type spare gap replaced lane
    set inst [$::block findInst $spare]
    lassign [instance_centre $inst] x y
    lappend lines [format "%-12s %-6s %-22s %-22s lane %2d at (%6.1f, %5.1f) um, %5.1f um from %s" $gate $type $spare \
      [[$inst getMaster] getName] $lane [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $gap $replaced]
  }
  return $lines
}
