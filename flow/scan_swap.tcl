# Scan flop swap

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/2_1_floorplan.odb
design_settings

set block [ord::get_db_block]
set db [ord::get_db]

# Replace one instance by another master, keeping name, place and nets
# New pins with no old connection (SE and SI) stay open until stitching.
proc replace_master {inst master pin_map} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [dict exists $pin_map $pin]} {
      lappend connections [dict get $pin_map $pin] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  $new setOrient $orient
  $new setLocation {*}$location
  if {$status ni {NONE UNPLACED}} {
    $new setPlacementStatus $status
  }
  return $new
}

# Swap each plain flop to the scan flop of its size and Vt
# DFFHQN and SDFH both give QN = !D in function (their state is IQN), so
# the swap keeps the function. SDFH also inverts SI in shift, so every
# chain stage inverts. DFFHQx4 gives Q = D, so its scan flop takes an
# inverter in front of D to keep Q's polarity on QN.
set swapped [dict create]
set inverters 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFH(QN|Q)x(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> output size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  if {$output eq "QN"} {
    replace_master $inst $scan_master {D D CLK CLK QN QN}
  } else {
    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set new [replace_master $inst $scan_master {CLK CLK Q QN}]
    set inverted [odb::dbNet_create $block "${name}_d_inverted"]
    set inverter [odb::dbInst_create $block [$db findMaster "INVx1_ASAP7_75t_${vt}"] "${name}_d_inverter"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted
    [$new findITerm D] connect $inverted
    incr inverters
  }
  dict incr swapped $master_name
}
dict for {master count} $swapped {
  puts "Swapped $count $master"
}
puts "Added $inverters inverters for Q-output flops"

# Check that no plain flop is left
# Latches and negative-edge flops have no place in this design.
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left] > 0} {
  error "[llength $left] sequential cells without a scan twin: [lrange $left 0 4]"
}

write_db $build_dir/2_2_scan_swap.odb
stage_done scan_swap $stage_start
