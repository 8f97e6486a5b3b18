# Metal-only ECO, spares wired for the proof

source [file join [file dirname [info script]] metal_common.tcl]

# Read the patch
source $::env(METAL_PATCH)
puts "Patch to threshold $metal_threshold from $metal_start_threshold: [llength $metal_cuts] cuts"

# Assign the spares
lassign [assign_spares [patch_gates $metal_cuts] [free_spares]] assignment problem
if {$problem ne ""} {
  error $problem
}

# Report each spare's distance from the gate that it replaces
set report [open $build_dir/spares.rpt w]
puts $report "# Spares of threshold $metal_threshold, each with its distance from the gate that it replaces"
foreach line [assignment_lines $assignment] {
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

# Wire the spares and write the netlist for the proof
apply_patch $metal_cuts $assignment
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/patched.v
puts "Patched [llength $assignment] spares, [dict size $touched] nets touched"
stage_done metal_eco $stage_start
