# Routing

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] sync_pairs.tcl]
read_db $build_dir/4_cts.odb
design_settings
read_flow_constraints

# Reserve routing room by layer
# M2 and M3 carry the pin access and local wiring of the lane logic, so
# they keep the most room back. Above them a tenth is enough: with more, the
# router runs out of room over macro 6, where the release loop crosses it on
# M6 between the lane columns and the strip centre and the macro's supply
# stacks take part of the tracks.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# Route globally
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/5_1_congestion.rpt

# Time on the global routes
estimate_parasitics -global_routing
report_stage_figures global_route

# Repair timing on the global routes
# The routes of changed nets are updated at the end of the edit session.
# The gate and the D net between each synchronizer's flops are left out.
global_route -start_incremental
sync_pairs::keep
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
sync_pairs::share_leaf
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_stage_figures global_repair
write_db $build_dir/5_1_global_route.odb

# Route in detail on M2 to M7
# M1 is left to pins and rails, and M8 and M9 carry only power. The router
# cures antenna violations as it goes.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check rules, antennas and wiring
# A ring of wire on one net is no open and no rule violation, so it is
# reported and let pass.
write_db $build_dir/5_route.odb
sync_pairs::report
set violations [rule_violations $build_dir/5_2_route_drc.rpt]
set faults [wiring_faults]
dict unset faults Loop
check_antennas
if {$violations > 0 || [dict size $faults] > 0} {
  error "routing left $violations rule violations and wiring faults: $faults"
}
stage_done route $stage_start
