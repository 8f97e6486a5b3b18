# C revision synthesis for the proof against its B revision

set libs $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(PROOF_DIR)

set_thread_count $::env(THREADS)

# Read the slow corner in LVT
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# Bar cells, as in the implementation's synthesis
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# Keep every register under its source name
# No clock gate is inferred beyond those of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the buffers as black boxes where the unit proof covers them
set boxes {}
foreach module $::env(PROOF_BOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(PROOF_TOP) -undefined fixed {*}$boxes {*}$::env(PROOF_SOURCES)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/netlist.v
report_cell_usage > $out/cell_usage.txt
