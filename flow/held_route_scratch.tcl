# Route of the changed nets with every other wire held

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set out $::env(HELD_OUT)

# Read the patched layout from its DEF
# The held nets are made special in this session of their own, so that the
# stage's database keeps them as they are.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# Read the nets to route
set routed [dict create]
set source [open $::env(HELD_NETS)]
foreach name [split [read $source] \n] {
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    close $source
    error "net $name to route is not in $::env(HELD_DEF)"
  }
  dict set routed $name given
}
close $source
set given [dict size $routed]

# Hold every other routed net as a special net with its shapes
# The router neither moves nor rips up special wires, so these nets keep
# their wires to the last via. A signal net that has no wires and joins
# two pins or more is routed as well.
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $routed $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set routed $name unwired
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held route: $held nets held with $shapes shapes, [dict size $routed] nets to route ($given given)"
if {[dict size $routed] == 0} {
  error "no net to route in $::env(HELD_DEF)"
}

# Route the released nets as the stages do
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
global_route -allow_congestion -congestion_report_file $out.congestion.rpt
detailed_route -output_drc $out.drc.rpt {*}$::env(HELD_ROUTE_OPTIONS)

# Stop on violations left
# The caller then routes the held nets around them as well.
set source [open $out.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
if {$violations > 0} {
  error "the route left $violations violations, listed in $out.drc.rpt"
}

# Write the routed nets and the layout
set list [open $out.nets w]
dict for {name kind} $routed {
  puts $list "$name $kind"
}
close $list
write_def $out
