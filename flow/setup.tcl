# Common layout setup

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set top_module scheat_ilx
set macro_master fakeregfile_64x64
set macro_halo 2.16
set_thread_count $::env(THREADS)
file mkdir $build_dir
source [file join [file dirname [info script]] .. tools hooks.tcl]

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
# A picture needs no timing views, and a hand-off timing view loads only its own corner.
if {![info exists read_timing_views] || $read_timing_views} {
  set corner_suffix {slow SS typical TT fast FF}
  if {[info exists only_corner]} {
    set corner_suffix [list $only_corner [dict get $corner_suffix $only_corner]]
  }
  define_corners {*}[dict keys $corner_suffix]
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

# Check that every macro is legal
# Each macro must lie in the core, upright and flush with the south core
# edge, on the manufacturing grid and the site grid, FIXED, and clear of
# every other macro and its halo. The database names DEF's FIXED status FIRM.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is [$inst getOrient], not R0"
    }
    if {[$box yMin] != [$core yMin]} {
      lappend faults "$name is not flush with the south core edge"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
        || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      lappend faults "$name is off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$other_box xMax] + $halo && [$box xMax] > [$other_box xMin] - $halo
          && [$box yMin] < [$other_box yMax] + $halo && [$box yMax] > [$other_box yMin] - $halo} {
        lappend faults "$name overlaps [$other getName] or its halo"
      }
    }
  }
  puts "Macros checked: [llength $macros], faults: [llength $faults]"
  if {[llength $faults] > 0} {
    error "[llength $faults] macro placement faults: [join [lrange $faults 0 4] {; }]"
  }
}

# Check both supply grids and that every supply pin is on its net
proc check_supplies {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "power grid check failed on $net: $message"
    }
  }
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set net [$iterm getNet]
      if {($type eq "POWER" && ($net eq "NULL" || [$net getName] ne "VDD"))
          || ($type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS"))} {
        incr open_pins
      }
    }
  }
  puts "Supply pins off their nets: $open_pins"
  if {$open_pins > 0} {
    error "$open_pins supply pins are not on VDD or VSS"
  }
}

# Report a stage's elapsed time
proc stage_done {name start} {
  puts [format "%s done in %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}
