# Hand-off views

set stage_start [clock milliseconds]
set read_layout_views 0
set only_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
read_db $build_dir/final.odb
design_settings
set views_dir $::env(VIEWS_DIR)
set work_dir [file join $views_dir work]
file mkdir $work_dir
puts "views: $only_corner corner of $build_dir/final.odb"

# Read the functional constraints without the port drivers
# A timing view would otherwise count the driving buffer into every arc from
# an input, so the integrator's own driver would be counted twice.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file [file join $work_dir scheat_ilx_${only_corner}_view.sdc]
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_file

# Extract the parasitics of this corner
# The kit has one set of RC rules, so the SPEF of every corner holds the same
# extraction. It is still written once a corner, so that a top reads the file
# of the corner it times.
set spef_file $views_dir/scheat_ilx_$only_corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
puts "views: wrote $spef_file"

# Write the timing view of this corner
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays.
write_timing_model -library_name scheat_ilx_$only_corner $views_dir/scheat_ilx_$only_corner.lib
puts "views: wrote the $only_corner timing view"

# Write the abstract with the typical view
if {$only_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/scheat_ilx.lef
  puts "views: wrote the abstract"
}
stage_done views_$only_corner $stage_start
