# Layout picture

set read_timing_views 0
source [file join [file dirname [info script]] setup.tcl]

# Read the layout
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/3_place.def"}]
set image_file [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "$build_dir/3_place.png"}]
read_def $def_file

# Save the whole die
# The strip is five times as wide as it is tall, so the picture is wide too.
# At this scale the M2 rails would cover everything, so they are hidden.
set hidden [list {Nets/Power false} {Nets/Ground false} {Layers/M2 false}]
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
save_image -width 2400 {*}$options $image_file
puts "Wrote $image_file"

# Save the estimated congestion
# RUDY spreads each net's wire over its bounding box, so the map shows where
# the crossbar's lengthwise bus crowds the band above the macros.
set congestion_file [file rootname $image_file]_rudy.png
gui::set_heatmap RUDY ShowLegend 1
save_image -width 2400 {*}$options \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $congestion_file
gui::dump_heatmap RUDY [file rootname $image_file]_rudy.csv
puts "Wrote $congestion_file"
