source [file dirname [info script]]/common.tcl
start_log 3_3_dpl
read_stage 3_2_scan_stitch

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer)
set_dont_use $dont_use

# chain hops load the flop outputs anew
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/3_3_dpl_placement.rpt

write_stage 3_3_dpl 1
write_def $build_dir/3_3_dpl.def
write_verilog $build_dir/3_3_dpl.v
