# Placed timing and congestion

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_place.odb
design_settings
read_sdc $::env(SDC_FUNC)

# Derate for on-chip variation
# Cells and nets take 5% each way. The macro has only a typical view, so
# it takes 10%. These repeat the sign-off derates whatever the SDC holds.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 0.95
  set_timing_derate -late $type 1.05
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro_master]

# Time the slow corner with ideal clocks
# No tree is built yet, so clocks stay ideal and the SDC's uncertainty
# stands in for skew and jitter.
estimate_parasitics -placement
set report_file $build_dir/3_place_timing.rpt
report_clock_properties > $report_file
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded >> $report_file
report_checks -corner fast -path_delay min -group_path_count 5 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts "Timing report in $report_file"

# Estimate congestion with the global router
# The guides show how much of each layer the crossbar's lengthwise bus takes.
global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/3_place_congestion.rpt \
  -guide_file $build_dir/3_place_route.guide

stage_done placed_timing $stage_start
