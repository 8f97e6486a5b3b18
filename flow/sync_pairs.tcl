# Synchronizer pairs
#
# Each sync_2ff and reset_sync holds two flops, and the second flop's D is the
# first flop's output or the reset gate on it. A hold or delay cell there
# would shorten the time in which a metastable first flop settles, so none may
# stand between them. Where SYNC_PAIRS is "together", the placement puts each
# pair side by side, the tree clocks both flops from one leaf, so that the
# path between them meets hold without a cell, and the repairs leave the reset
# gate and the net into the second flop's D as they are. The first flop's
# output net also carries the scan chain to the next flop, whose shift hold
# may need a cell in front of its scan input, so it stays open to repair; on
# one leaf the second flop's D needs no cell behind it. Layouts made without
# SYNC_PAIRS keep the results of the scripts before this rule.

namespace eval sync_pairs {
  # First and second register of each synchronizer module
  variable registers {metastable q metastable_n reset_out_n}
}

proc sync_pairs::wanted {} {
  return [expr {[info exists ::env(SYNC_PAIRS)] && $::env(SYNC_PAIRS) eq "together"}]
}

# Return the driving instance terminal of a net, or NULL
proc sync_pairs::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the pairs, each a dict of first, second, gate and net
# gate is the reset or inverting cell between the flops, or NULL, and net the
# net into the second flop's D. A pair with any other cell between its flops
# stops the stage, since the scripts run before any repair can put one there.
proc sync_pairs::find {} {
  variable registers
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.(\w+)(\[\d+\])?\$[^.]*$} $name -> prefix register bit]} {
      dict set flops "$prefix.$register$bit" $inst
    }
  }
  set pairs {}
  dict for {first_register second_register} $registers {
    dict for {key first} $flops {
      if {![regexp "^(.*)\\.$first_register\(\\\[\\d+\\\])?\$" $key -> prefix bit]} {
        continue
      }
      set second_key "$prefix.$second_register$bit"
      if {![dict exists $flops $second_key]} {
        error "synchronizer flop $key has no second flop $second_key"
      }
      set second [dict get $flops $second_key]
      set net [[$second findITerm D] getNet]
      set source [driver $net]
      if {$source eq "NULL"} {
        error "the D of $second_key has no driver"
      }
      set gate NULL
      if {[$source getInst] ne $first} {
        set gate [$source getInst]
        set fed 0
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_source [driver [$iterm getNet]]
            if {$input_source ne "NULL" && [$input_source getInst] eq $first} {
              set fed 1
            }
          }
        }
        if {!$fed || [regexp {^(BUF|HB|DLY)} [[$gate getMaster] getName]]} {
          error "the D of $second_key is driven by [$gate getName], which is not a gate on $key"
        }
      }
      lappend pairs [dict create name $prefix first $first second $second gate $gate net $net]
    }
  }
  if {[llength $pairs] == 0} {
    error "no synchronizer pair found"
  }
  return $pairs
}

# Put the first flop, the gate and the second flop of each pair in a row at
# the middle of the two flops, for the legalizer to settle
proc sync_pairs::place_together {} {
  if {![wanted]} {
    return
  }
  set pairs [find]
  foreach pair $pairs {
    set cells [list [dict get $pair first]]
    if {[dict get $pair gate] ne "NULL"} {
      lappend cells [dict get $pair gate]
    }
    lappend cells [dict get $pair second]
    lassign [[dict get $pair first] getLocation] x1 y1
    lassign [[dict get $pair second] getLocation] x2 y2
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set x [expr {($x1 + $x2) / 2 - $width / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr x [[$cell getMaster] getWidth]
    }
  }
  puts "Synchronizer pairs: [llength $pairs] placed side by side"
}

# Clock each pair's second flop from its first flop's leaf
proc sync_pairs::share_leaf {} {
  if {![wanted]} {
    return
  }
  set moved 0
  set pairs [find]
  foreach pair $pairs {
    set leaf [[[dict get $pair first] findITerm CLK] getNet]
    set clock_pin [[dict get $pair second] findITerm CLK]
    if {[$clock_pin getNet] ne $leaf} {
      $clock_pin disconnect
      $clock_pin connect $leaf
      incr moved
    }
  }
  puts "Synchronizer pairs: [llength $pairs] on one leaf each, $moved second flops moved to their first flop's leaf"
}

# Keep the repairs off the gate and the net into each second flop's D
# The names of the nets stay in kept_nets, where the hold restore of a later
# stage finds them.
proc sync_pairs::keep {} {
  if {![wanted]} {
    return
  }
  variable kept_nets {}
  set pairs [find]
  foreach pair $pairs {
    [dict get $pair net] setDoNotTouch 1
    lappend kept_nets [[dict get $pair net] getName]
    if {[dict get $pair gate] ne "NULL"} {
      [dict get $pair gate] setDoNotTouch 1
    }
  }
  puts "Synchronizer pairs: [llength $pairs] kept from repair"
}

# Print each pair's flops, their distance and leaves
proc sync_pairs::report {} {
  if {![wanted]} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pair [find] {
    lassign [[dict get $pair first] getLocation] x1 y1
    lassign [[dict get $pair second] getLocation] x2 y2
    set leaf1 [[[dict get $pair first] findITerm CLK] getNet]
    set leaf2 [[[dict get $pair second] findITerm CLK] getNet]
    puts [format "Synchronizer pair %-24s flops %5.2f um apart, clocked by %s%s" [dict get $pair name] \
      [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}] [$leaf1 getName] \
      [expr {$leaf1 eq $leaf2 ? "" : " and [$leaf2 getName]"}]]
  }
}
