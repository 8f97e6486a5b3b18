# Hold restore after an ECO route

namespace eval hold {
  variable script_dir [file dirname [file normalize [info script]]]

  # Correlation margin in ps, added to every repair target
  # The hold tables extract and time the layout as sign-off does. On revision
  # A's final layout they matched sign-off's own slack on all 24,712 hold
  # endpoints of each mode at FF and SS to within 0.0006 ps, which is the
  # rounding of sign-off's figures. The margin covers that many times over.
  variable margin 0.1

  # Hold slack goal in ps, revision A's worst hold slack rounded up
  variable goal 4.9

  # Endpoints whose start slack is above the window are held only at the window
  # A reroute moves slack by a fraction of a picosecond on many endpoints that
  # have more, and buffering those would gain nothing. On ECO 1 a window of
  # 10 ps would have buffered 227 endpoints and 6 ps buffers 4.
  variable window 6.0

  # Fall in ps below which an endpoint counts as kept
  # Sign-off gives its slack to 0.001 ps, and a smaller fall cannot be seen there.
  variable tolerance 0.001

  # Setup slack in ps that a repaired endpoint must keep at every corner
  variable setup_floor 10.0

  # Modes and corners as sign-off times them
  variable scenes {func FF func SS shift FF shift SS}

  # Cells for a repair, in order of increasing delay
  # Each round that finds an endpoint still short moves its cell one step on.
  variable cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

  variable inserted 0
}

# Write the clock-gate views that the hold tables read
# The stock views make the gated clock arc of every ICG conditional on its
# enables, so the timer passes no clock edge through a gate whose enable is
# held by case analysis, and shift mode would leave its registers untimed.
# The copies drop that condition and are written under the build folder.
proc hold::write_gate_views {folder} {
  foreach vt {LVT RVT SLVT} {
    foreach suffix {FF SS} {
      set name asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
      if {[file exists $folder/$name]} {
        continue
      }
      set source [open $::platform_dir/lib/NLDM/$name]
      set text [read $source]
      close $source
      set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
      if {$dropped == 0} {
        error "no gated clock condition found in $name"
      }
      set copy [open $folder/$name.part w]
      puts -nonewline $copy $text
      close $copy
      file rename -force $folder/$name.part $folder/$name
    }
  }
}

# Start the hold tables of a layout in the background
# Without a DEF the loaded design is written out first. The layout is then
# extracted and timed in one session per mode and corner, as sign-off does.
proc hold::launch {label {def ""}} {
  variable script_dir
  variable scenes
  set folder $::build_dir/hold
  file mkdir $folder
  write_gate_views $folder
  set written ""
  if {$def eq ""} {
    set def $folder/$label.def
    set written $def
    write_def $def
  }
  set ::env(HOLD_DEF) [file normalize $def]
  set ::env(HOLD_BASE) $folder/$label
  set ::env(HOLD_SCENES) $scenes
  set ::env(HOLD_LIB_DIR) $folder
  set threads [expr {max(1, $::env(THREADS) * 2 / [llength $scenes])}]
  set timer [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set command [list $timer -exit -no_init -threads $threads $script_dir/hold_extract.tcl]
  puts "Hold tables for $label started from $def"
  return [list $label $folder/$label [open "|$command > $folder/$label.log 2>@1" w] $written]
}

# Wait for the hold tables and return each endpoint's worst hold slack
# The result maps every endpoint pin to its worst hold slack in ps, the mode
# and corner that gave it, and its worst setup slack in ps.
proc hold::collect {handle} {
  variable scenes
  lassign $handle label base channel written
  if {[catch {close $channel} message]} {
    error "hold tables for $label failed ($message), see $base.log"
  }

  # Keep the tables and logs alone, to spare the build folder
  file delete -force $base.odb $base.spef {*}$written
  set table [dict create]
  set setup 1e30
  foreach {mode corner} $scenes {
    set source [open ${base}_${mode}_$corner.tsv]
    set count 0
    while {[gets $source line] >= 0} {
      if {[regexp {^setup\t(-?[0-9.]+)$} $line -> slack]} {
        set setup [expr {min($setup, $slack)}]
        continue
      }
      if {![regexp {^(\S+)\t(-?[0-9.]+)\t(-?[0-9.]+|-)$} $line -> pin hold setup_here]} {
        close $source
        error "cannot read line '$line' of ${base}_${mode}_$corner.tsv"
      }
      if {[dict exists $table $pin]} {
        lassign [dict get $table $pin] worst worst_mode worst_corner worst_setup
      } else {
        lassign {1e30 "" "" 1e30} worst worst_mode worst_corner worst_setup
      }
      if {$hold < $worst} {
        lassign [list $hold $mode $corner] worst worst_mode worst_corner
      }
      if {$setup_here ne "-"} {
        set worst_setup [expr {min($worst_setup, $setup_here)}]
      }
      dict set table $pin [list $worst $worst_mode $worst_corner $worst_setup]
      incr count
    }
    close $source
    if {$count == 0} {
      error "hold table ${base}_${mode}_$corner.tsv has no endpoints"
    }
  }
  lassign [worst_entry $table] pin slack mode corner
  puts [format "Hold table %s: %d endpoints, worst hold %.3f ps at %s (%s %s), worst setup %.3f ps" \
    $label [dict size $table] $slack $pin $mode $corner $setup]
  if {$setup < 0} {
    error [format "hold table %s shows setup missed by %.3f ps" $label [expr {-$setup}]]
  }
  return $table
}

proc hold::table {label {def ""}} {
  return [collect [launch $label $def]]
}

proc hold::worst_entry {table} {
  set found {"" 1e30 "" ""}
  dict for {pin entry} $table {
    if {[lindex $entry 0] < [lindex $found 1]} {
      set found [list $pin {*}[lrange $entry 0 2]]
    }
  }
  return $found
}

# Return the endpoints that are short of their targets, worst first
# An endpoint is short when it fell below its start slack, taken at most at
# the window, or below the goal. Its target is the larger of the two, plus the
# correlation margin. New endpoints have only the goal.
proc hold::short_endpoints {start current} {
  variable goal
  variable window
  variable margin
  variable tolerance
  set short {}
  dict for {pin entry} $current {
    set slack [lindex $entry 0]
    set floor $goal
    set start_slack ""
    if {[dict exists $start $pin]} {
      set start_slack [lindex [dict get $start $pin] 0]
      set floor [expr {max($floor, min($start_slack, $window) - $tolerance)}]
    }
    if {$slack < $floor} {
      lappend short [list $pin $slack [expr {$floor + $margin}] $start_slack]
    }
  }
  return [lsort -real -index 1 $short]
}

# Return the instance and pin that an endpoint name gives
proc hold::endpoint_term {names name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "hold endpoint $name is neither a pin nor a port"
    }
    return [list "" $bterm]
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  if {![dict exists $names $inst_name]} {
    error "hold endpoint $name names an instance that the design lacks"
  }
  set inst [dict get $names $inst_name]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "hold endpoint $name names a pin that the design lacks"
  }
  return [list $inst $iterm]
}

proc hold::table_slack {table pin} {
  if {![dict exists $table $pin]} {
    return -
  }
  return [format %.3f [lindex [dict get $table $pin] 0]]
}

proc hold::timing_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [get_ports [string map {[ \\[ ] \\]} $name]]
  }
  set inst [dict get $::hold::instance_names [string range $name 0 [expr {$slash - 1}]]]
  set pin [string map {[ \\[ ] \\]} [string range $name [expr {$slash + 1}] end]]
  return [get_pins "[$inst getName]/$pin"]
}

# Return the spare buffers that a metal-only repair may use
# A spare is free when its inputs sit on tie-cell nets and its output drives
# nothing.
proc hold::free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set free 0
        }
      } elseif {[$iterm isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

proc hold::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a cell in front of one endpoint and return it
# With a spare the nearest free one is rewired, its input taken off the tie
# net and its output to the endpoint. Otherwise a new cell is placed beside
# the endpoint's instance. Every net whose pins change is returned for routing.
proc hold::insert_cell {name inst term master_name spares label} {
  variable inserted
  set block [ord::get_db_block]
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "hold endpoint $name has no net"
  }
  set target [expr {$inst eq "" ? [centre [lindex [$term getBPins] 0]] : [centre $inst]}]
  if {$spares ne ""} {
    set best ""
    foreach spare [dict get $spares free] {
      lassign [centre $spare] x y
      set gap [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set cell $spare
      }
    }
    if {$best eq ""} {
      error "no free spare buffer is left for hold endpoint $name"
    }
    dict set spares free [lsearch -all -inline -not -exact [dict get $spares free] $cell]
    set changed {}
    foreach iterm [$cell getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
        lappend changed $pin_net
        $iterm disconnect
        if {[llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] == 0} {
          odb::dbNet_destroy $pin_net
          set changed [lrange $changed 0 end-1]
        }
      }
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
  } else {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for a hold repair"
    }
    incr inserted
    set cell [odb::dbInst_create $block $master hold_${label}_$inserted]
    $cell setLocation [lindex $target 0] [lindex $target 1]
    $cell setPlacementStatus PLACED
    set input [$cell findITerm A]
    set output [$cell findITerm Y]
    set changed {}
  }
  set repaired_net [odb::dbNet_create $block hold_${label}_net_[incr inserted]]
  $term disconnect
  $term connect $repaired_net
  $input connect $net
  $output connect $repaired_net
  lappend changed $net $repaired_net
  return [list $cell $changed $spares]
}

# Legalize the new cells with every other cell locked
proc hold::legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Restore every endpoint that fell, after the stage's last route
# start is the table of the start database and current that of the routed
# design. With -spares the repair only rewires free spare buffers (metal-only
# stages), and otherwise it places new cells beside the endpoints. Each round
# reroutes the changed nets alone and times the layout again. The proc returns
# the last table and stops with an error when an endpoint is left short.
proc hold::restore {start current label args} {
  variable cells
  variable setup_floor
  set options [dict merge {-spares 0 -rounds 3 -report "" -route {}} $args]
  set report_file [dict get $options -report]
  if {$report_file eq ""} {
    set report_file $::build_dir/${label}_hold_restore.rpt
  }
  set block [ord::get_db_block]
  set after_route $current
  set repairs [dict create]
  set spares ""
  if {[dict get $options -spares]} {
    set spares [dict create free [free_spares]]
    puts "Free spare buffers: [llength [dict get $spares free]]"
  }

  for {set round 1} {1} {incr round} {
    set short [short_endpoints $start $current]
    puts "Hold restore round $round: [llength $short] endpoints short of their targets"
    if {[llength $short] == 0} {
      break
    }
    if {$round > [dict get $options -rounds]} {
      foreach entry [lrange $short 0 9] {
        lassign $entry pin slack target
        puts [format "  short: %s at %.3f ps, target %.3f ps" $pin $slack $target]
      }
      error "hold restore left [llength $short] endpoints short after [dict get $options -rounds] rounds"
    }

    # Index the instances by their names without escapes
    set ::hold::instance_names [dict create]
    foreach inst [$block getInsts] {
      dict set ::hold::instance_names [string map {\\ {}} [$inst getName]] $inst
    }

    global_route -start_incremental
    set new_cells {}
    set touched {}
    foreach entry $short {
      lassign $entry pin slack target
      lassign [endpoint_term $::hold::instance_names $pin] inst term

      # Move an earlier repair of this endpoint one cell slower
      if {[dict exists $repairs $pin]} {
        set cell [lindex [dict get $repairs $pin] 0]
        set step [expr {[lsearch -exact $cells [[$cell getMaster] getName]] + 1}]
        if {$spares ne "" || $step == 0 || $step >= [llength $cells]} {
          error [format "hold endpoint %s is still short at %.3f ps with %s in front" $pin $slack [$cell getName]]
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $cells $step]]
        lappend new_cells $cell
        foreach iterm [$cell getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
          }
        }
        continue
      }

      # Leave the D of a synchronizer's second flop, whose net the layout keeps
      if {[info exists ::sync_pairs::kept_nets] && [[$term getNet] getName] in $::sync_pairs::kept_nets} {
        error [format "hold endpoint %s at %.3f ps is a synchronizer's second flop, where no cell may stand" $pin $slack]
      }

      # Keep setup on the endpoint
      set setup_slack [get_property [timing_pin $pin] slack_max]
      if {$setup_slack < $setup_floor + 25} {
        error [format "hold endpoint %s has %.1f ps of setup slack, too little for a cell in front" $pin $setup_slack]
      }
      lassign [insert_cell $pin $inst $term [lindex $cells 0] $spares $label] cell changed spares
      lappend touched {*}$changed
      if {$spares eq ""} {
        lappend new_cells $cell
      }
      dict set repairs $pin [list $cell [table_slack $start $pin] [table_slack $after_route $pin]]
      puts [format "  %s: %.3f ps, target %.3f ps, %s (%s)" $pin $slack $target [$cell getName] [[$cell getMaster] getName]]
    }

    # Place the new cells and route the changed nets alone
    if {[llength $new_cells] > 0} {
      global_connect
      legalize $new_cells
    }
    set names {}
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
    }
    puts "Hold restore round $round: [llength [lsort -unique $names]] nets to route again"
    global_route -end_incremental
    detailed_route {*}[dict get $options -route]
    set current [table ${label}_round$round]
  }

  # Check setup on the repaired endpoints and write the report
  set report [open $report_file w]
  puts $report [format "%-70s %10s %10s %10s %10s  %s" Endpoint Start Routed Repaired Setup Cell]
  dict for {pin repair} $repairs {
    lassign $repair cell start_entry routed_entry
    lassign [dict get $current $pin] slack mode corner setup
    puts $report [format "%-70s %10s %10s %10.3f %10.3f  %s (%s)" $pin $start_entry \
      $routed_entry $slack $setup [$cell getName] [[$cell getMaster] getName]]
    if {$setup < $setup_floor} {
      close $report
      error [format "hold repair of %s leaves %.3f ps of setup slack, under %.1f ps" $pin $setup $setup_floor]
    }
  }
  close $report
  puts "Hold restore: [dict size $repairs] endpoints repaired, report in $report_file"
  return $current
}
