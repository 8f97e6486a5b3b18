# Tap cells

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/2_2_scan_swap.odb
design_settings

# Insert taps and end caps
# The kit asks for a tap within 30 um of every cell along both wells. With a
# distance of 25 um each row gets a tap every 50 um, staggered by 25 um from
# its neighbours, so no cell is over 25 um from a tap in its own row. The end
# caps give every short row beside a macro a tap at each end.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Count taps and end caps
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "Inserted $taps taps and end caps in [llength [$block getRows]] rows"

write_db $build_dir/2_3_taps.odb
stage_done taps $stage_start
