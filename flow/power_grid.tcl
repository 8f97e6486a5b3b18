# Power grid

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/2_3_taps.odb
design_settings

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Measure rows and lane columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set macro_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_x [[$inst getBBox] xMin]
  }
}
set macro_x [lsort -integer $macro_x]
set column [expr {([lindex $macro_x 1] - [lindex $macro_x 0]) / double($dbu)}]
set logic_width [expr {([lindex $macro_x 0] - $core_lx) / double($dbu) - $macro_halo}]

# Lay the rails
# M2 doubles the M1 rails, as in the kit's own grid, because an 18 nm M1
# rail alone drops over twice as much between straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lay the M9 straps, a VSS and VDD pair every third of a column
# Two pairs stand in the lane logic beside each macro, 3.1 um in from its
# ends, and the third falls over the macro's centre. Stacks from the rails
# to M9 are as wide as the strap and block M2 to M7 under it, so the straps
# stay narrow.
# IR: 129 mW of logic (vectorless at TT) reaches 17 uA/um2 in the lane logic, so rails of 28 ohm/um fed every 9.45 um
# drop 3 mV and a 55 ohm stack 4 mV there, within 21 mV (3 % of 0.7 V) with room for local peaks.
set m9_width 0.240
set m9_spacing 0.240
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr {$column / 3}] \
  -offset [expr {$logic_width / 2 - $column / 6 - ($m9_width + $m9_spacing) / 2}]

# Lay the M8 straps midway between rails
# A stack from a rail to M9 cannot pass an M8 strap of the other net, and a
# rail under an M8 strap of its own net is connected only by vias along its
# whole length, so each M8 strap keeps clear of every rail. Its 0.144 um
# leaves 0.043 um to the 0.04 um stack pads on the rails on either side.
set m8_width 0.144
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {10 * $row_height}] \
  -spacing [expr {5 * $row_height - $m8_width}] -offset [expr {$row_height / 2}]

# Join rails and straps
# The kit's cut spacing above M6 needs wider cut pitches than pdngen's
# default arrays (0.078 um for V6, 0.114 um for V8), so every stack takes 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each macro to the M8 straps
# M5 straps over the macro cross its M4 supply pins and rise to the M8
# straps of the core grid.
define_pdn_grid -name macro -macro -cells $macro_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width 0.120 -spacing 0.600 -pitch 1.440 -offset 0.600
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.114

pdngen

# Check both supplies and every supply pin
check_supplies

write_db $build_dir/2_4_power_grid.odb
stage_done power_grid $stage_start
