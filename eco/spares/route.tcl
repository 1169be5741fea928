source [file dirname [info script]]/../../flow/common.tcl
source $flow_dir/settings/${design}_back.tcl
start_log spares_route

# The layout is read from a DEF in which every net but the tie nets is a special net with fixed wiring, so the
# router lays the tie nets around the wires of the start and moves none of them.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $settings(sram_masters) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach partition $settings(partitions) {
  read_lef [file dirname $build_dir]/$partition/views/$partition.lef
}
read_def $::env(SPARE_HELD_DEF)

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) -clock $settings(clock_layers)
global_route
file delete $report_dir/spares_drc.rpt
detailed_route \
  -output_drc $report_dir/spares_drc.rpt \
  -bottom_routing_layer $settings(min_routing_layer) \
  -top_routing_layer $settings(max_routing_layer) \
  -droute_end_iter $settings(route_end_iteration) \
  -no_timing \
  -verbose 1
write_def $::env(SPARE_ROUTED_DEF)
