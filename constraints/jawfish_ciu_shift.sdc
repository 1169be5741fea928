source /opt/signoff/sdc.tcl

# core clock
set period 10000
create_clock -name clk -period $period [get_ports clk]

# register-port clock
set register_period 10000
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports hdr*_ready]
set_load 8 [get_ports {cmd*_valid cmd*_data*}]
set_load 4 [get_ports {reg_ack reg_rdata* scan_out*}]

set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# header ports
set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports {hdr*_valid hdr*_data*}]
set_input_delay {*}$core -min 0 [get_ports {hdr*_valid hdr*_data*}]
set_output_delay {*}$core -max [expr {0.4 * $period}] [get_ports hdr*_ready]
set_output_delay {*}$core -min 0 [get_ports hdr*_ready]

# mesh stop
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports {cmd*_credit cpl_* evict_*}]
set_input_delay {*}$core -min 0 [get_ports {cmd*_credit cpl_* evict_*}]
set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports {cmd*_valid cmd*_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd*_valid cmd*_data*}]

# register port
set_input_delay {*}$register_port -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_port -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]

# scan
# Chains 0 to 23 shift on clk and chain 24 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.4 * $period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max [expr {0.4 * $register_period}] [get_ports {scan_in[24]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$register_port -max [expr {0.4 * $register_period}] [get_ports {scan_out[24]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[24]}]

# asynchronous resets
# rst_n and reg_rst_n assert at any time and release through ciu_reset_sync, whose second flop takes up a release
# inside the recovery window. Each is bounded to 1 ns and not checked for hold. The testbench's core_reset and
# reg_reset runs assert each reset alone, in mid-traffic.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register-port crossings
# Between reg_clk and clk the request and acknowledge levels pass ciu_sync wrappers, and the address, write data
# and read data are held by the four-phase handshake until the far side has sampled them. Every such path is
# bounded to 1 ns, well inside the two core cycles that a request takes through its synchronizer at either
# revision's period, and not checked for hold. The testbench checks every register
# read against its reference model, also across resets of either side in its reg_reset run.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
