# Hand-off parasitics

set platform_dir $::env(PLATFORM_DIR)
set layout_def $::env(LAYOUT_DEF)
set spef_file $::env(SPEF_FILE)
puts "parasitics: extracting $layout_def"

# Read the technology, the cells and the routed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $layout_def

# Give the vias the kit's resistance
# The technology LEF has none, so the extractor would take every via as a
# short. The platform's wire settings hold the values in kilohms.
set vias {}
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    lappend vias $layer
  }
}
close $settings
if {[llength $vias] == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
puts "parasitics: via resistance set on [join $vias { }]"

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "parasitics: wrote $spef_file"
