# cells for repair
set settings(repair_dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL*}
# Clock gates may be resized, and hold repair may use the delay cells. A directory root gate left at ICGx1 drove
# its branch 140 ps late, and hold repair at the top reached its buffer cap with plain buffers alone.
set settings(repair_allow) {ICG* HB*xp67_ASAP7_75t_*}

# clock tree
set settings(cts_root_buffer) BUFx16f_ASAP7_75t_L
set settings(cts_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set settings(cts_max_skew) 40
set settings(cts_cluster_size) 24
set settings(cts_cluster_diameter) 40
set settings(clock_layers) M4-M7
set settings(macro_clock_buffer) BUFx12_ASAP7_75t_L
set settings(macro_buffer_delay) 20
set settings(macro_wire_delay) 0.6
set settings(cts_hold_margin) 8
set settings(cts_setup_margin) 10

# partition clock trunk
set settings(trunk_clock) clk
set settings(trunk_buffer) BUFx16f_ASAP7_75t_L
set settings(trunk_step) 80.0
set settings(trunk_delay_buffer) BUFx4_ASAP7_75t_L
set settings(trunk_tolerance) 3.0
set settings(trunk_most_delays) 12

# global route
# Light adjustments above M2, because the channel above the lanes overflowed at the lanes' values. M2 keeps a third
# of its tracks for pin access, since most first-pass router violations in the north strip were on M2.
set settings(layer_adjustments) {M2 0.35 M3 0.05 M4 0.05 M5 0.0 M6 0.0 M7 0.0}
set settings(closed_over_partitions) {M2 M3 M4 M5 M6}
set settings(partition_pin_reach) 2.0
set settings(lane_pin_keepout) {M6 M5}
set settings(antenna_margin) 10
set settings(grt_hold_margin) 12

# detailed route
set settings(route_end_iteration) 64
set settings(route_passes) 3
set settings(routed_hold_margin) 8
# Hold buffers of the first round took a directory-to-arbiter path to -0.5 ps at SS.
set settings(routed_setup_margin) 10
set settings(routed_hold_rounds) 3
# each threshold has its own fillers, since a filler must carry its neighbours' implant layers
set settings(filler_cells) {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
