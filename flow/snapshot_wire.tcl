# Metal-only snapshot fix, spares wired for the proof

source [file join [file dirname [info script]] snapshot_metal.tcl]

# Read the patch
source $::env(METAL_PATCH)
puts "Snapshot patch: [llength $metal_cuts] cuts ([join $snapshot_changes {, }]), $snapshot_constants constants"

# Count the pool before the change
set compare [compare_groups]
set pool [plain_spares]
set free_all [free_spares]
set pool_counts {}
dict for {type list} $pool {
  lappend pool_counts "[llength $list] $type"
}
puts "Compare groups kept free: [llength $compare] ([lindex $compare 0] to [lindex $compare end])"
puts "Free plain-site spares: [join [lsort -dictionary -index 1 $pool_counts] {, }]"

# Assign the spares
lassign [assign_spares [snapshot_gates $metal_cuts] $pool] assignment problem
if {$problem ne ""} {
  error $problem
}

# Report each spare's distance from the pins that it drives
set report [open $build_dir/spares.rpt w]
puts $report "# Spares of the snapshot fix, each with its distance from the centre of the pins that it drives"
foreach line [snapshot_assignment_lines $assignment] {
  puts $line
  puts $report $line
}
close $report

# Write the assignment for the routing step
set file [open $build_dir/assignment.tcl w]
puts $file "set metal_assignment {"
foreach entry $assignment {
  puts $file "  [list $entry]"
}
puts $file "}"
close $file

# Measure what the fix takes from the pool
# Ties only lose loads, because the patch needs no constant. The spare buffers
# near the snapshot register are what a metal-only hold repair there can use.
proc tie_load_ff {net} {
  set total 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set total [expr {$total + [get_property [get_property $pin liberty_port] capacitance]}]
    }
  }
  return $total
}

set lines {}
set tie_highs 0
set heaviest 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match TIEHI* $master]} {
    incr tie_highs
  }
  if {[string match TIELO* $master]} {
    set net [[$inst findITerm L] getNet]
    set heaviest [expr {max($heaviest, [llength [$net getITerms]] - 1)}]
  }
}
lappend lines "constants needed: $snapshot_constants, tie-high cells in the pool: $tie_highs"

# List each cut with the tie net that its spare leaves
# A tie whose group gives several spares loses the inputs of all of them.
set inputs_taken [dict create]
foreach entry $assignment {
  set spare [find_instance [lindex $entry 2]]
  set count [llength [lsearch -all [lmap iterm [$spare getITerms] {$iterm isInputSignal}] 1]]
  dict incr inputs_taken [spare_group [$spare getName]] $count
}
foreach cut $metal_cuts {
  foreach gate [dict get $cut gates] {
    set entry [lsearch -inline -index 0 $assignment [lindex $gate 0]]
    set spare [find_instance [lindex $entry 2]]
    set group [spare_group [$spare getName]]
    set tie [$block findNet ${group}_tie]
    set loads [expr {[llength [$tie getITerms]] - 1}]
    set inputs [llength [lsearch -all [lmap iterm [$spare getITerms] {$iterm isInputSignal}] 1]]
    set tied [expr {$inputs - [dict size [lindex $gate 2]]}]
    set after [expr {$loads - [dict get $inputs_taken $group] + $tied}]
    lappend lines [format "cut %-11s %-24s %s %-5s inputs left on the tie (low): %d, tie-high loads: 0;\
      ${group}_tie (TIELO) %d loads (%.1f fF) before, %d after" [dict get $cut change] [dict get $cut cut] \
      [$spare getName] [lindex $gate 1] $tied $loads [tie_load_ff $tie] $after]
  }
}
lappend lines "heaviest tie net in the pool: $heaviest loads"
set reach 0.0
foreach entry $assignment {
  set reach [expr {max($reach, [lindex $entry 3])}]
}
lappend lines [format "reach: farthest spare %.1f um from its pins, limit %.1f um" $reach $reach_um]

set snapshot_points {}
foreach inst [$block getInsts] {
  if {[string match {u_snapshot.snap_data*} [string map {\\ {}} [$inst getName]]]} {
    lappend snapshot_points [instance_centre $inst]
  }
}
set used [lmap entry $assignment {lindex $entry 2}]
set near_before 0
set near_after 0
set buffers_before 0
set buffers_after 0
dict for {type list} $pool {
  if {$type ne "BUF"} {
    continue
  }
  foreach spare $list {
    lassign $spare name centre
    set nearest 1e12
    foreach point $snapshot_points {
      set nearest [expr {min($nearest, [distance_um $point $centre])}]
    }
    incr buffers_before
    set taken [expr {$name in $used}]
    if {!$taken} {
      incr buffers_after
    }
    if {$nearest <= $reach_um} {
      incr near_before
      if {!$taken} {
        incr near_after
      }
    }
  }
}
set change_points [lmap gate [snapshot_gates $metal_cuts] {lindex $gate 2}]
set near_changes 0
foreach spare [expr {[dict exists $pool BUF] ? [dict get $pool BUF] : {}}] {
  lassign $spare name centre
  if {$name in $used} {
    continue
  }
  foreach point $change_points {
    if {[distance_um $point $centre] <= $reach_um} {
      incr near_changes
      break
    }
  }
}
lappend lines "spare buffers: $buffers_before free before, $buffers_after after"
lappend lines "spare buffers within $reach_um um of a snapshot register ([llength $snapshot_points] registers):\
  $near_before before, $near_after after"
set compare_free 0
dict for {type list} $free_all {
  foreach spare $list {
    if {[spare_group [lindex $spare 0]] in $compare} {
      incr compare_free
    }
  }
}
lappend lines "spare buffers within $reach_um um of the loads of a cut, after: $near_changes"
set compare_taken [llength [lmap entry $assignment {
  expr {[spare_group [lindex $entry 2]] in $compare ? 1 : [continue]}
}]]
lappend lines "compare groups: [llength $compare] groups, $compare_free spares free, $compare_taken taken"
set report [open $build_dir/pool.rpt w]
puts $report "# What the snapshot fix takes from B0's pool, written by flow/snapshot_wire.tcl"
foreach line $lines {
  puts "Pool: $line"
  puts $report $line
}
close $report

# Wire the spares and write the netlist for the proof
apply_snapshot_patch $metal_cuts $assignment
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/patched.v
puts "Patched [llength $assignment] spares, [dict size $touched] nets touched"
stage_done snapshot_wire $stage_start
