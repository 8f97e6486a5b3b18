# Hold tables of one layout

set platform_dir $::env(PLATFORM_DIR)
set base $::env(HOLD_BASE)
puts "Hold tables from $::env(HOLD_DEF)"

# Read the layout from its DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(HOLD_DEF)

# Give the cut layers the platform's via resistances
# The technology LEF has none, and the platform states them in kilohms for
# the wire estimates only, so extraction would otherwise short every via.
set rc_settings [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_settings] \n] {
  if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kilohms]} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_settings
if {$cuts == 0} {
  error "no via resistance found in $platform_dir/setRC.tcl"
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
write_db $base.odb

# Time every mode and corner side by side
set sessions {}
foreach {mode corner} $::env(HOLD_SCENES) {
  set name ${base}_${mode}_$corner
  file delete -force $name.tsv
  set ::env(HOLD_ODB) $base.odb
  set ::env(HOLD_SPEF) $base.spef
  set ::env(HOLD_MODE) $mode
  set ::env(HOLD_CORNER) $corner
  set ::env(HOLD_SDC) $::env(SDC_[string toupper $mode])
  set ::env(HOLD_TABLE) $name.tsv
  set command [list [info nameofexecutable] -exit -no_init -threads $::env(THREADS) \
    [file join [file dirname [info script]] hold_corner.tcl]]
  lappend sessions $mode $corner $name [open "|$command > $name.log 2>@1" w]
}
set failures {}
foreach {mode corner name channel} $sessions {
  if {[catch {close $channel} message] || ![file exists $name.tsv]} {
    lappend failures "$mode $corner, see $name.log"
  }
}
if {[llength $failures] > 0} {
  error "hold timing failed: [join $failures {; }]"
}
puts "Hold tables written for [expr {[llength $sessions] / 4}] modes and corners"
