# First global placement

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/2_4_power_grid.odb
design_settings

# Place by wire length with the macros fixed
# This placement only orders the scan chains and sites the clock gates, so
# it needs no timing. Scan pins are still open here. A site of padding on
# each side of every cell thins the pins out in the crossbar band.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Check the macros and supplies again on the placed cells
# Cells are not on their rows until detailed placement, so the grid is
# checked without them here.
check_macros
check_supplies -floorplanning

write_db $build_dir/3_1_global_place.odb
stage_done global_place $stage_start
