# Scheat-ILX synthesis

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set rtl $::env(RTL_FILES)
set sdc $::env(SDC_FUNC)
set libs $platform/lib/NLDM
set lefs $platform/lef

set_thread_count 8

# Read the slow corner, LVT ahead of SLVT and the register file last
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $libs/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
read_liberty $libs/fakeregfile_64x64.lib

# Read the wires of the process
read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_lef -library [list $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef $lefs/fakeregfile_64x64.lef]

# Bar cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and be swapped to SDFH in the layout.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# Keep registers by their source names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate enabled registers
set_clock_gating -cells ICGx2_ASAP7_75t_L

# Read the design, at the RTL's own crossbar depth unless XBAR_STAGES is given
set parameters {}
if {[info exists ::env(XBAR_STAGES)] && $::env(XBAR_STAGES) ne ""} {
  lappend parameters -parameter XBAR_STAGES=$::env(XBAR_STAGES)
}
read_rtl -top scheat_ilx {*}$parameters {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

# Write the netlist and the references
write_netlist $out/scheat_ilx.v
write_reference $out/reference.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
