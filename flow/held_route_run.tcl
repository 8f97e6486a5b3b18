# Held route of a patched layout

set input $::env(HELD_INPUT)
set read_layout_views [expr {[file extension $input] ne ".odb"}]
set read_timing_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# Read the patched layout and the nets that its stage changed
if {$read_layout_views} {
  read_def $input
} else {
  read_db $input
}
set source [open $::env(HELD_CHANGED)]
set changed [lsearch -all -inline -not -exact [split [read $source] \n] {}]
close $source
puts "Held route of $input: [llength $changed] changed nets"

# Route them with every other wire held
set routed [held_route::route $changed final -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]

# Check rules, wiring and antennas
set violations [rule_violations $build_dir/held_route_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
if {$violations > 0 || [dict size $faults] > 0} {
  error "the held route left $violations rule violations and wiring faults: $faults"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "the held route left $antennas antenna violations"
}

# Write the routed layout and the routed nets
write_db $build_dir/final.odb
write_def $build_dir/final.def
set list [open $build_dir/routed_nets.txt w]
puts $list [join [lsort $routed] \n]
close $list
puts "Held route: [llength $routed] nets routed, list in $build_dir/routed_nets.txt"
