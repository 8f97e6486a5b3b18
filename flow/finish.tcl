# Finishing

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
read_db $build_dir/5_route.odb
design_settings

# Fill every gap in the rows
# Plain fillers only, because decap cells laid after routing can break the
# spacing to wires on M1. Each gap takes the threshold flavour of its
# neighbours, so all three flavours are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Check placement, wiring, rules, antennas and supplies
check_placement -verbose
set violations [rule_violations $build_dir/6_final_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
check_antennas
check_supplies
check_macros
if {$violations > 0 || [dict size $faults] > 0} {
  error "the final design has $violations rule violations and wiring faults: $faults"
}

# Write the final views
# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# Time the extracted layout at every corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_figures final
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/6_final_timing.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final_timing.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_design_area

# Time hold on the shift paths and crossings too
# These are the checks that the repairs saw, with the scan enable free and
# both clocks from one source.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
report_stage_figures final_shift
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build_dir/6_final_timing.rpt

stage_done finish $stage_start
