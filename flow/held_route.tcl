# Held route of an ECO stage

namespace eval held_route {
  variable script_dir [file dirname [file normalize [info script]]]

  # Rounds of the scratch route, each with the held nets near the places
  # where the round before failed routed as well
  variable rounds 5

  # Distance in dbu from a failed place within which held nets are routed as
  # well, none in the first round that fails and this much more in each later one
  variable reach 200

  variable calls 0
}

# Return the signal nets that have pins to join and no wires
proc held_route::unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Return the level of a layer, M2 as 2 and V2 as 2.5
proc held_route::level {name} {
  if {![regexp {^([MV])(\d+)$} $name -> kind number]} {
    return 99
  }
  return [expr {$kind eq "M" ? $number : $number + 0.5}]
}

# Return the places at which a scratch route stopped or left violations
# Each place is a box in dbu with the level of its layer. The router stops
# with DRT-0073 or DRT-1231 where it finds no access to a pin (box of the
# pin, on M1), and lists the violations that it leaves in its report.
proc held_route::trouble_places {base} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set places {}
  set source [open $base.log]
  set lines [lsearch -all -inline -regexp [split [read $source] \n] {DRT-(0073|1231)}]
  close $source
  foreach line $lines {
    foreach word [split $line " ()'\",;:"] {
      lassign [split $word /] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || $pin_name eq "" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend places [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
      puts "Held route: no access to pin $word"
    }
  }
  if {[file exists $base.scratch.def.drc.rpt]} {
    set source [open $base.scratch.def.drc.rpt]
    foreach line [split [read $source] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend places [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
          [expr {round($y1 * $dbu)}] [level $layer]]
      }
    }
    close $source
  }
  return $places
}

# Return the held nets whose wires lie near the places where a route failed
# Only shapes within one layer of a place count. Each round looks farther.
proc held_route::blocking_nets {places routed margin} {
  set block [ord::get_db_block]
  set released {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $routed [$net getName]] >= 0} {
      continue
    }
    set near 0
    $walk begin $wire
    while {!$near && [$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set shape_level [expr {$via eq "NULL" ? 99 : [level [[$via getBottomLayer] getName]] + 0.5}]
      } else {
        set shape_level [level [[$shape getTechLayer] getName]]
      }
      foreach place $places {
        lassign $place x0 y0 x1 y1 place_level
        if {abs($shape_level - $place_level) <= 1 && [$shape xMin] < $x1 + $margin && [$shape xMax] > $x0 - $margin
            && [$shape yMin] < $y1 + $margin && [$shape yMax] > $y0 - $margin} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend released [$net getName]
    }
  }
  return $released
}

# Route the given nets and every net without wires, and hold all other wires
# The loaded design is written as DEF, routed in a scratch session in which
# every other net is special, and the routed nets are spliced into that DEF
# and read back into the design. Options go to detailed_route. The proc
# returns the routed nets.
proc held_route::route {nets label args} {
  variable script_dir
  variable rounds
  variable reach
  set folder $::build_dir/held
  file mkdir $folder
  set base $folder/$label
  set nets [lsort -unique [concat $nets [unwired_nets]]]
  write_def $base.patched.def

  for {set round 1} {1} {incr round} {
    set list [open $base.nets w]
    puts $list [join $nets \n]
    close $list
    set ::env(HELD_DEF) $base.patched.def
    set ::env(HELD_NETS) $base.nets
    set ::env(HELD_OUT) $base.scratch.def
    set ::env(HELD_ROUTE_OPTIONS) $args
    file delete -force $base.scratch.def $base.scratch.def.drc.rpt
    puts "Held route $label round $round: [llength $nets] nets to route, all other wires held"
    set command [list [info nameofexecutable] -exit -no_init -threads $::env(THREADS) $script_dir/held_route_scratch.tcl]
    if {![catch {exec {*}$command > $base.log 2>@1}]} {
      break
    }
    set places [trouble_places $base]
    if {[llength $places] == 0 || $round >= $rounds} {
      error "the held route of $label failed in round $round, see $base.log"
    }
    set blocking [blocking_nets $places $nets [expr {$reach * ($round - 1)}]]
    if {[llength $blocking] == 0} {
      error "the held route of $label failed in round $round with no held net near [llength $places] places, see $base.log"
    }
    puts "Held route $label: [llength $blocking] held nets near [llength $places] places where the route failed\
      are routed as well: [join [lrange $blocking 0 9] { }]"
    lappend ::held_route::released {*}$blocking
    set nets [lsort -unique [concat $nets $blocking]]
  }

  # Splice the routed nets into the patched DEF
  set splice [list python3 $script_dir/splice_nets.py --patched $base.patched.def --routed $base.scratch.def \
    --nets $base.scratch.def.nets --out $base.routed.def]
  if {[catch {exec {*}$splice 2>@1} message]} {
    error "splicing the held route of $label failed: $message"
  }
  puts $message

  # Read the routed nets back into the design
  set routed {}
  set source [open $base.scratch.def.nets]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\S+)} $line -> name]} {
      lappend routed $name
    }
  }
  close $source
  load_wiring $base.routed.def $routed
  file delete $base.scratch.def
  return $routed
}

# Replace the wires of the named nets with their routes in a DEF
proc held_route::load_wiring {def names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set source [open $def]
  set in_nets 0
  set open 0
  set statement ""
  set loaded 0
  while {[gets $source line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {!$open} {
      set name [lindex [regexp -all -inline {\S+} $line] 1]
      set skip [expr {![dict exists $wanted $name]}]
      set open 1
    }
    if {!$skip} {
      append statement " " $line
    }
    if {![regexp {;\s*$} $line]} {
      continue
    }
    set open 0
    if {$skip} {
      continue
    }
    set tokens [regexp -all -inline {\S+} $statement]
    set statement ""
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $source
      error "routed net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set start [lsearch -exact $tokens ROUTED]
    if {$start < 0} {
      dict unset wanted $name
      continue
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set last {}
    set index [expr {$start + 1}]
    set layer [$tech findLayer [lindex $tokens $index]]
    $encoder newPath $layer ROUTED
    incr index
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      switch -- $token {
        ";" {
          break
        }
        NEW {
          set layer [$tech findLayer [lindex $tokens [incr index]]]
          if {$layer eq "NULL"} {
            error "net $name names an unknown layer in $def"
          }
          $encoder newPath $layer ROUTED
          set last {}
          incr index
        }
        "(" {
          set values [lrange $tokens [expr {$index + 1}] [expr {[lsearch -start $index -exact $tokens ")"] - 1}]]
          set x [lindex $values 0]
          set y [lindex $values 1]
          if {$x eq "*"} {
            set x [lindex $last 0]
          }
          if {$y eq "*"} {
            set y [lindex $last 1]
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
          set last [list $x $y]
          incr index [expr {[llength $values] + 2}]
        }
        RECT {
          $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
          incr index 7
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "net $name uses via $token, which neither the design nor the technology has"
            }
            $encoder addVia $via
          }
          incr index
        }
      }
    }
    $encoder end
    dict unset wanted $name
    incr loaded
  }
  close $source
  if {[dict size $wanted] > 0} {
    error "[dict size $wanted] routed nets are missing from $def: [lrange [dict keys $wanted] 0 9]"
  }
  puts "Held route: wires of $loaded nets read back from $def"
}

# Route in detail with the held route
# Every routing step of a stage that sources this file (its own route, its
# repairs and the hold restore) then routes only the nets that lost their
# wires, and every other wire stays as the start had it. The global routes
# of those steps still run, and their guides are not used.
set ::held_route::routed_nets [dict create]
set ::held_route::released {}
rename ::detailed_route ::held_route::router_detailed_route
proc ::detailed_route {args} {
  set label route[incr ::held_route::calls]
  set routed [held_route::route {} $label {*}$args]
  puts "Held route $label: [llength $routed] nets routed"
  foreach name $routed {
    dict set ::held_route::routed_nets $name 1
  }
}

# Write the nets that every held route of the session routed
proc held_route::write_routed {file} {
  set list [open $file w]
  puts $list [join [lsort [dict keys $::held_route::routed_nets]] \n]
  close $list
  puts "Held route: [dict size $::held_route::routed_nets] nets routed in [set ::held_route::calls] routes,\
    [llength [lsort -unique $::held_route::released]] of them held nets near a failed place, list in $file"
}
