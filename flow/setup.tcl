# Common layout setup

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set top_module scheat_ilx
set macro_master fakeregfile_64x64
set macro_halo 2.16
set_thread_count $::env(THREADS)
file mkdir $build_dir

# Read technology, cells and macro
# Later stages read a database, which carries its own LEF data.
if {![info exists read_layout_views] || $read_layout_views} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
}

# Read timing views by corner
# Cell libraries go first because the first one read sets the time unit (ps).
# A picture needs no timing views.
if {![info exists read_timing_views] || $read_timing_views} {
  define_corners slow typical fast
  set corner_suffix {slow SS typical TT fast FF}
  foreach {corner suffix} $corner_suffix {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix].lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    # The macro has a typical view only, so every corner takes it
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
  }
}

# Apply cell and layer settings once a block exists
# DFFHQx4 has no scan twin, and scan, lockup and clock-gate cells are placed
# by script only. The clock tree runs on M5, so clock wires take M5's values
# rather than the platform's thin-layer estimate. Signals stop at M7 because
# M8 and M9 carry only the power mesh, and M1 is left to cell pins and rails.
proc design_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDF* ICG* DLL* DHL*}
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Report a stage's elapsed time
proc stage_done {name start} {
  puts [format "%s done in %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}
