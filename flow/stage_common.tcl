# Shared steps of the routing stages

# Read the functional constraints as the repairs see them
# The scan enable is left free, so that every shift path between neighbouring
# flops gets its hold check. The hold exceptions between the two clocks are
# taken out because in shift both clocks come from one tester source, and a
# ring-to-core crossing then has a real hold check across trees of different
# insertion. Setup across the clocks keeps its bound.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# Print a stage's timing, area and threshold mix and add them to the run log
# Each line of stage_figures.txt holds the stage, setup WNS and TNS, hold
# WNS, cell area and SLVT share, so that runs can be compared.
proc report_stage_figures {stage {extra ""}} {
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set cells 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set line [format "%-14s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  cells %6d  area %8.1f um2  SLVT %4.1f%%%s" \
    $stage $setup_wns $setup_tns $hold_wns \
    $cells $area [expr {100.0 * $slvt / $cells}] $extra]
  puts $line
  set log [open [file join $::build_dir stage_figures.txt] a]
  puts $log "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
  close $log
}

# Check the routed design against the rules and return the violation count
proc rule_violations {report_file} {
  drt::check_drc -output_file $report_file
  set count 0
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  puts "Rule violations: $count, listed in $report_file"
  return $count
}
