# Hand-off views

set stage_start [clock milliseconds]
set read_layout_views 0
set only_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
read_db $build_dir/final.odb
design_settings
set views_dir $::env(VIEWS_DIR)
set work_dir [file join $views_dir work]
file mkdir $work_dir
puts "views: $only_corner corner of $build_dir/final.odb"

# Read the parasitics
set spef_file $views_dir/scheat_ilx_$only_corner.spef
read_spef $spef_file

# Read the functional constraints without the port drivers
# A timing view would otherwise count the driving buffer into every arc from
# an input, so the integrator's own driver would be counted twice. The
# parasitics are read before the constraints, so that the port delays count
# from the reference register of the extracted clock tree, and again after
# them, so that the output loads reach the reduced nets.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file [file join $work_dir scheat_ilx_${only_corner}_view.sdc]
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# Write the timing view of this corner
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays. The
# view's delays are nominal, without the constraints' derates.
write_timing_model -library_name scheat_ilx_$only_corner $views_dir/scheat_ilx_$only_corner.lib
puts "views: wrote the $only_corner timing view"

# Write the flat minimum period of each clock beside the view
# The read-back check compares it with the view's minimum_period arcs, so it
# is taken in the state in which the view was written.
file mkdir $views_dir/reports
set period_file $views_dir/reports/min_period_$only_corner.txt
set period_out [open $period_file w]
puts $period_out "# Flat minimum period of each clock at the $only_corner corner in ps, written by flow/views.tcl"
foreach clock [all_clocks] {
  with_output_to_variable period_text { report_clock_min_period -clocks [get_name $clock] }
  if {![regexp {period_min = ([0-9.]+)} $period_text -> period]} {
    error "no minimum period of [get_name $clock]: $period_text"
  }
  puts $period_out "[get_name $clock] $period"
}
close $period_out
puts "views: wrote $period_file"

# Return the late and early clock-to-output time of an output port
proc port_arrivals {port} {
  set times {}
  foreach delay {max min} {
    set worst ""
    foreach edge {-rise_to -fall_to} {
      set ends [find_timing_paths $edge $port -path_delay $delay]
      if {[llength $ends] == 0} {
        continue
      }
      set time [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      if {$worst eq "" || ($delay eq "max" && $time > $worst) || ($delay eq "min" && $time < $worst)} {
        set worst $time
      }
    }
    if {$worst eq ""} {
      error "no $delay path to [get_full_name $port]"
    }
    lappend times $worst
  }
  return $times
}

# Write the flat clock-to-output times of the slot and ring outputs
# The read-back check times the view at the same load and compares. The
# times are taken with the constraints' derates and again without them, to
# match the nominal view and the view under a top's derate.
set output_load 10
set outputs [get_ports {slot_data[*] slot_ctrl[*] slot_valid[*] slot_port[*] ring_tx_valid ring_tx_frame[*]}]
set_load $output_load $outputs
read_spef $spef_file
set derated [dict create]
foreach port $outputs {
  dict set derated [get_full_name $port] [port_arrivals $port]
}
unset_timing_derate
file mkdir $views_dir/reports
set arcs_file $views_dir/reports/port_arcs_$only_corner.txt
set arcs_out [open $arcs_file w]
puts $arcs_out "# Flat clock-to-output times of the $only_corner corner in ps, written by flow/views.tcl"
puts $arcs_out "# Columns: port, late and early nominal, late and early with the derates"
puts $arcs_out "load_ff $output_load"
foreach port $outputs {
  set name [get_full_name $port]
  puts $arcs_out [format "%s %.2f %.2f %.2f %.2f" $name {*}[port_arrivals $port] {*}[dict get $derated $name]]
}
close $arcs_out
puts "views: wrote $arcs_file"

# Write the abstract with the typical view
if {$only_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/scheat_ilx.lef
  puts "views: wrote the abstract"
}
stage_done views_$only_corner $stage_start
