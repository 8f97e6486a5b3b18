# Scan chain stitching

set stage_start [clock milliseconds]
set read_layout_views 0
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_1_global_place.odb
design_settings

set block [ord::get_db_block]
set db [ord::get_db]
set chains 12
set balance_limit 0.10
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set output_gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_en_fanout 48

# Return an instance's centre
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return a net's driver, a cell pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Trace a clock net back to its port
# The walk passes clock gates (CLK to GCLK) and single-input cells such as
# buffers and inverters of the clock tree.
set clock_root_of_net [dict create]
proc clock_root {net} {
  global clock_root_of_net
  set path {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      error "clock trace ends on an open net after [llength $path] steps"
    }
    if {[dict exists $clock_root_of_net [$net getId]]} {
      set root [dict get $clock_root_of_net [$net getId]]
      break
    }
    lappend path [$net getId]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      set root [$driver getName]
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach id $path {
    dict set clock_root_of_net $id $root
  }
  return $root
}

# Find the scan flops and their clock domains
set flops {}
set domain_of [dict create]
set domain_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni {core_clk ring_clk}} {
    error "flop [$inst getName] is clocked from $domain"
  }
  lappend flops $inst
  dict set domain_of [$inst getName] $domain
  dict incr domain_count $domain
}
puts "Found [llength $flops] scan flops: $domain_count"

# Mark flops that capture from the other domain or a raw reset
# Domain bits spread forward from every flop output, macro output and raw
# reset pin through the logic to the next flop. A flop whose D sees a bit
# other than its own domain's is a synchronizer first stage or a capture
# register of a handshake, and no chain may end on it.
set domain_bit {core_clk 1 ring_clk 2 reset 4}
set mask_of_net [dict create]
set worklist {}
proc add_mask {net mask} {
  global mask_of_net worklist
  if {$net eq "NULL"} {
    return
  }
  set id [$net getId]
  set old [expr {[dict exists $mask_of_net $id] ? [dict get $mask_of_net $id] : 0}]
  set new [expr {$old | $mask}]
  if {$new != $old} {
    dict set mask_of_net $id $new
    lappend worklist $net
  }
}
foreach inst $flops {
  add_mask [[$inst findITerm QN] getNet] [dict get $domain_bit [dict get $domain_of [$inst getName]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set bit [dict get $domain_bit [clock_root [[$inst findITerm rclk] getNet]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      add_mask [$iterm getNet] $bit
    }
  }
}
foreach port {core_rst_n ring_rst_n} {
  add_mask [[$block findBTerm $port] getNet] [dict get $domain_bit reset]
}
for {set next 0} {$next < [llength $worklist]} {incr next} {
  set net [lindex $worklist $next]
  set mask [dict get $mask_of_net [$net getId]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master] || $master eq $macro_master} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        add_mask [$output getNet] $mask
      }
    }
  }
}
set crossing [dict create]
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  set own [dict get $domain_bit [dict get $domain_of [$inst getName]]]
  if {$net ne "NULL" && [dict exists $mask_of_net [$net getId]]} {
    if {[dict get $mask_of_net [$net getId]] & ~$own} {
      dict set crossing [$inst getName] 1
    }
  }
}
puts "Found [dict size $crossing] flops that capture from another domain or a raw reset"

# Split the flops into chains by location
# Flops are cut by height into two bands a chain. Each chain runs east along
# its lower band and back west along its upper one, so it starts and ends
# near its scan ports on the west edge. Within a chain the ring_clk flops
# go first and the core_clk flops follow, so a chain changes domain once.
set by_height {}
foreach inst $flops {
  lassign [instance_centre $inst] x y
  lappend by_height [list $inst $x $y]
}
set by_height [lsort -integer -index 2 $by_height]
set bands [expr {2 * $chains}]
set band_of [dict create]
for {set i 0} {$i < [llength $by_height]} {incr i} {
  set band [expr {$i * $bands / [llength $by_height]}]
  dict lappend band_of $band [lindex $by_height $i]
}
set chain_order [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set eastward [lsort -integer -index 1 [dict get $band_of [expr {2 * $chain}]]]
  set westward [lsort -integer -decreasing -index 1 [dict get $band_of [expr {2 * $chain + 1}]]]
  set order {}
  foreach domain {ring_clk core_clk} {
    foreach entry [concat $eastward $westward] {
      set inst [lindex $entry 0]
      if {[dict get $domain_of [$inst getName]] eq $domain} {
        lappend order $inst
      }
    }
  }

  # Keep the chain end off capture flops
  set last [expr {[llength $order] - 1}]
  set end $last
  while {$end >= 0 && [dict exists $crossing [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain has only capture flops"
  }
  if {$end != $last} {
    set moved [lindex $order $end]
    set order [linsert [lreplace $order $end $end] end $moved]
  }
  dict set chain_order $chain $order
}

# Check the balance
set lengths {}
dict for {chain order} $chain_order {
  lappend lengths [llength $order]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Chain lengths: $lengths"
if {($longest - $shortest) > $balance_limit * $longest} {
  error "chains differ by [expr {$longest - $shortest}] flops, over [expr {int($balance_limit * 100)}]%"
}

# Return a flop's output net, making one for an open output
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output port from its tie cell
# The RTL ties scan_out low, so the port may share a net with a tie cell or
# with the other scan outputs.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch each chain
# SI takes the previous flop's QN. SDFH gives QN = !SI in shift, so each
# stage inverts the scan data. Where the chain passes from ring_clk to
# core_clk a DLLx1 lockup latch on the launching flop's clock holds the data
# through the half cycle.
set lockups 0
set output_gates {}
dict for {chain order} $chain_order {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $order {
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      lassign [instance_centre $previous] x0 y0
      lassign [instance_centre $inst] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
  }

  # Gate the chain output with the scan enable
  # In the functional mode scan_out then stays low, as in the RTL, and never
  # shows the unknown state of a data flop that has no reset.
  set gate [odb::dbInst_create $block $output_gate_master "scan_out_gate_$chain"]
  lassign [instance_centre $previous] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  lappend output_gates $gate
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net

  # Buffer the port
  # The port buffering of placement skips an output that is constant under
  # case analysis, as scan_out is in the functional mode.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $net
  free_output_port $scan_out
  $scan_out connect $net
}
puts "Stitched $chains chains with $lockups lockup latches and [llength $output_gates] output gates"

# Build the scan enable tree
# Every SE pin of the scan flops and clock gates, and the enable of each output gate, hang on a tree of BUFx4f
# cells, each driving at most 48 pins near its own centroid.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
set sinks {}
foreach inst $flops {
  set iterm [$inst findITerm SE]
  lassign [instance_centre $inst] x y
  lappend sinks [list $iterm $x $y]
}
foreach gate $output_gates {
  lassign [instance_centre $gate] x y
  lappend sinks [list [$gate findITerm B] $x $y]
}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lassign [instance_centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}

# Hang inferred clock gates on the tree too
# Synthesis ties the test enable of the gates it infers low, which would keep
# their registers from shifting. Their tie cells go once nothing else uses them.
set freed_ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_en_net} {
    continue
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend freed_ties [list [$driver getInst] $net]
      }
    }
  }
  lassign [instance_centre $inst] x y
  lappend sinks [list $iterm $x $y]
}
set removed_ties 0
foreach tie [lsort -unique $freed_ties] {
  lassign $tie inst net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "Moved inferred clock gates to scan_en, removed $removed_ties tie cells"

set level 0
set buffers 0
while {[llength $sinks] > $scan_en_fanout} {
  set drivers {}
  foreach group [split_by_location $sinks $scan_en_fanout] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $scan_en_net
}
puts "Built the scan enable tree: $buffers buffers in $level levels"

# Write the chain order for the shift simulation
# One line a stage from scan_in: chain, position, kind and instance name
# without its escapes. Every flop inverts the scan data; a lockup does not.
set chain_file [open $build_dir/scan_chains.txt w]
dict for {chain order} $chain_order {
  set position 0
  set previous ""
  foreach inst $order {
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
      puts $chain_file "$chain $position lockup scan_lockup_$chain"
      incr position
    }
    puts $chain_file "$chain $position flop [string map {\\ {}} [$inst getName]]"
    incr position
    set previous $inst
  }
}
close $chain_file

write_db $build_dir/3_2_scan_stitch.odb
stage_done scan_stitch $stage_start
