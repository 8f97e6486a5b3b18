# ECO stage with the held route

source [file join [file dirname [info script]] held_route.tcl]
source $::env(HELD_STAGE)
held_route::write_routed $build_dir/held_routed_nets.txt

# Count the nets whose shapes differ from the start
exec python3 [file join [file dirname [info script]] mask_layers.py] --lef $platform_dir/lef/asap7_tech_1x_201209.lef \
  --nets $build_dir/changed_nets.txt $start_dir/final.def $build_dir/final.def >@ stdout 2>@ stderr
