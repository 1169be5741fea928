source [file dirname [info script]]/common.tcl
start_log 3_1_gpl
read_stage 2_3_scan_swap

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer)
set_dont_use $dont_use

global_placement -timing_driven -density $settings(place_density) -random_seed $settings(place_seed)

# port buffers after placement
# timing-driven placement removes buffers that it finds inside the netlist, so ports are buffered after it.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# slew, capacitance and fanout, scan_en included
estimate_parasitics -placement
repair_design

write_stage 3_1_gpl 1
