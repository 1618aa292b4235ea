set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)

source $flow_dir/libraries.tcl
read_db $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
