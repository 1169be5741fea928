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
set settings(clock_layers) M4-M6
set settings(sram_clock_advance) 45
set settings(macro_clock_buffer) BUFx12_ASAP7_75t_L
set settings(macro_buffer_delay) 20
set settings(macro_wire_delay) 0.6
set settings(cts_hold_margin) 8
set settings(cts_setup_margin) 10

# global route
# M6 carries the straps and most of the bank-to-pin wiring, and it overflowed at 0.25.
set settings(layer_adjustments) {M2 0.50 M3 0.35 M4 0.20 M5 0.25 M6 0.10}
set settings(antenna_margin) 10
set settings(macro_pin_keepout) {M5 0.2}
set settings(grt_hold_margin) 16

# detailed route
set settings(route_end_iteration) 64
# each threshold has its own fillers, since a filler must carry its neighbours' implant layers
set settings(filler_cells) {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
