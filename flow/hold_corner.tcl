# Hold slack by endpoint, one mode and corner

set platform_dir $::env(PLATFORM_DIR)
set suffix $::env(HOLD_CORNER)
set table_file $::env(HOLD_TABLE)
set_thread_count $::env(THREADS)
puts "Hold table for $::env(HOLD_MODE) at $suffix from $::env(HOLD_ODB)"

# Read the corner's cell views
# The clock-gate views are the run-time copies that hold_restore.tcl writes,
# whose gated clock arcs have no enable condition.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix].lib.gz
  }
  read_liberty $::env(HOLD_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# Read the layout and its parasitics
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

# Read the mode's constraints as sign-off does
# The SDC places its port delays at the mean clock arrival, which needs the
# parasitics, and the SPEF is read again afterwards because the port loads
# that the SDC sets do not reach nets whose reduced models were already built.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(HOLD_SPEF)

# Write the worst hold and setup slack of every endpoint
# Slack is in ps, and a dash stands for an endpoint without a setup check.
# The first line holds the worst setup slack of the design. Endpoints without
# a hold check are left out.
set table [open $table_file.part w]
puts $table [format "setup\t%.4f" [worst_slack -max]]
set count 0
foreach pin [sta::endpoints] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || abs($hold) > 1e20} {
    continue
  }
  set setup [get_property $pin slack_max]
  set setup [expr {$setup eq "" || abs($setup) > 1e20 ? "-" : [format %.4f $setup]}]
  puts $table [format "%s\t%.4f\t%s" [get_full_name $pin] $hold $setup]
  incr count
}
close $table
file rename -force $table_file.part $table_file
puts [format "Hold table: %d endpoints, worst hold %.3f ps, worst setup %.3f ps, in %s" $count [worst_slack -min] \
  [worst_slack -max] $table_file]
