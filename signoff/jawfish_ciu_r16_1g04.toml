include = "signoff/jawfish_ciu.limits.toml"
design = "designs/jawfish_ciu_r16.json"

# The flat top's gate-level runs of the longest bench runs take about 16 of the command's 20 minutes alone, and
# longer beside the other checks; the command's patience doubles its time-outs for a design of this size.
patience = 2

# release 1.6's 1.04 GHz revision
[files]
synth = "build/eco/functional/synth/1_synth.v"
def = "build/r16/1g04/jawfish_ciu/6_final.def"
gds = "build/r16/1g04/jawfish_ciu/6_final.gds"

# The top keeps release 1.3's cells, placement and fill. Its nets with wires inside the directory's outline, in the
# band where they reach its pins, are routed again against the new directory's abstract (eco/partition_wires.tcl),
# and a timing round of threshold swaps and sizes follows at this period. The start is release 1.3's layout of this
# revision: ports, pins, outline, clock tree, placement and logic are kept, and the wiring of M8 and M9, while the
# netlist and the base layers take the swapped cells. The GDS and the timing views hold the new directory.
[frozen]
start = "build/spares/1g04/jawfish_ciu/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0


# The workload runs the core clock at the revision's period, which the power check holds to the SDC's.
[power]
workload = "+test=workload +seed=1 +draws=8 +period_ns=0.9615"

[[goal]]
figure = "period_ns"
max = 0.9615

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# hardened partitions, by their views of the revision and the sign-off run that make signoff_eco writes for each
[[macro]]
name = "ciu_lane"
lef = "build/r16/1g04/ciu_lane/views/ciu_lane.lef"
gds = "build/r16/1g04/ciu_lane/6_final.gds"
report = "build/signoff_ciu_lane_r16_1g04/report.json"
lib = { slow = "build/r16/1g04/ciu_lane/views/ciu_lane_SS.lib", typical = "build/r16/1g04/ciu_lane/views/ciu_lane_TT.lib", fast = "build/r16/1g04/ciu_lane/views/ciu_lane_FF.lib" }

[[macro]]
name = "ciu_directory"
lef = "build/r16/1g04/ciu_directory/views/ciu_directory.lef"
gds = "build/r16/1g04/ciu_directory/6_final.gds"
report = "build/signoff_ciu_directory_r16_1g04/report.json"
lib = { slow = "build/r16/1g04/ciu_directory/views/ciu_directory_SS.lib", typical = "build/r16/1g04/ciu_directory/views/ciu_directory_TT.lib", fast = "build/r16/1g04/ciu_directory/views/ciu_directory_FF.lib" }

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.request", "u_reg_handler.core_ack"]
reason = "the four-phase handshake's request and acknowledge levels, each through a ciu_sync wrapper"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.access_write", "u_reg_frontend.access_addr", "u_reg_frontend.access_wdata", "u_reg_handler.core_rdata"]
reason = "held by the handshake from before the request rises until after the far side has sampled them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside pins, asserted asynchronously and released through ciu_reset_sync"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"


# reserved command bits and the register port's byte address
[[allow]]
what = "constant_output"
names = ["cmd0_data[89]", "cmd0_data[90]", "cmd0_data[91]", "cmd0_data[92]", "cmd0_data[93]", "cmd0_data[94]", "cmd0_data[95]", "cmd0_data[96]", "cmd0_data[97]", "cmd0_data[98]", "cmd0_data[99]", "cmd0_data[100]", "cmd0_data[101]", "cmd0_data[102]", "cmd0_data[103]", "cmd0_data[104]", "cmd0_data[105]", "cmd0_data[106]", "cmd0_data[107]", "cmd0_data[108]", "cmd0_data[109]", "cmd0_data[110]", "cmd0_data[111]", "cmd0_data[112]", "cmd0_data[113]", "cmd0_data[114]", "cmd0_data[115]", "cmd0_data[116]", "cmd0_data[117]", "cmd0_data[118]", "cmd0_data[119]", "cmd0_data[120]", "cmd0_data[121]", "cmd0_data[122]", "cmd0_data[123]", "cmd0_data[124]", "cmd0_data[125]", "cmd0_data[126]", "cmd0_data[127]", "cmd0_data[128]", "cmd0_data[129]", "cmd0_data[130]", "cmd0_data[131]", "cmd0_data[132]", "cmd0_data[133]", "cmd0_data[134]", "cmd0_data[135]", "cmd1_data[89]", "cmd1_data[90]", "cmd1_data[91]", "cmd1_data[92]", "cmd1_data[93]", "cmd1_data[94]", "cmd1_data[95]", "cmd1_data[96]", "cmd1_data[97]", "cmd1_data[98]", "cmd1_data[99]", "cmd1_data[100]", "cmd1_data[101]", "cmd1_data[102]", "cmd1_data[103]", "cmd1_data[104]", "cmd1_data[105]", "cmd1_data[106]", "cmd1_data[107]", "cmd1_data[108]", "cmd1_data[109]", "cmd1_data[110]", "cmd1_data[111]", "cmd1_data[112]", "cmd1_data[113]", "cmd1_data[114]", "cmd1_data[115]", "cmd1_data[116]", "cmd1_data[117]", "cmd1_data[118]", "cmd1_data[119]", "cmd1_data[120]", "cmd1_data[121]", "cmd1_data[122]", "cmd1_data[123]", "cmd1_data[124]", "cmd1_data[125]", "cmd1_data[126]", "cmd1_data[127]", "cmd1_data[128]", "cmd1_data[129]", "cmd1_data[130]", "cmd1_data[131]", "cmd1_data[132]", "cmd1_data[133]", "cmd1_data[134]", "cmd1_data[135]", "cmd2_data[89]", "cmd2_data[90]", "cmd2_data[91]", "cmd2_data[92]", "cmd2_data[93]", "cmd2_data[94]", "cmd2_data[95]", "cmd2_data[96]", "cmd2_data[97]", "cmd2_data[98]", "cmd2_data[99]", "cmd2_data[100]", "cmd2_data[101]", "cmd2_data[102]", "cmd2_data[103]", "cmd2_data[104]", "cmd2_data[105]", "cmd2_data[106]", "cmd2_data[107]", "cmd2_data[108]", "cmd2_data[109]", "cmd2_data[110]", "cmd2_data[111]", "cmd2_data[112]", "cmd2_data[113]", "cmd2_data[114]", "cmd2_data[115]", "cmd2_data[116]", "cmd2_data[117]", "cmd2_data[118]", "cmd2_data[119]", "cmd2_data[120]", "cmd2_data[121]", "cmd2_data[122]", "cmd2_data[123]", "cmd2_data[124]", "cmd2_data[125]", "cmd2_data[126]", "cmd2_data[127]", "cmd2_data[128]", "cmd2_data[129]", "cmd2_data[130]", "cmd2_data[131]", "cmd2_data[132]", "cmd2_data[133]", "cmd2_data[134]", "cmd2_data[135]", "cmd3_data[89]", "cmd3_data[90]", "cmd3_data[91]", "cmd3_data[92]", "cmd3_data[93]", "cmd3_data[94]", "cmd3_data[95]", "cmd3_data[96]", "cmd3_data[97]", "cmd3_data[98]", "cmd3_data[99]", "cmd3_data[100]", "cmd3_data[101]", "cmd3_data[102]", "cmd3_data[103]", "cmd3_data[104]", "cmd3_data[105]", "cmd3_data[106]", "cmd3_data[107]", "cmd3_data[108]", "cmd3_data[109]", "cmd3_data[110]", "cmd3_data[111]", "cmd3_data[112]", "cmd3_data[113]", "cmd3_data[114]", "cmd3_data[115]", "cmd3_data[116]", "cmd3_data[117]", "cmd3_data[118]", "cmd3_data[119]", "cmd3_data[120]", "cmd3_data[121]", "cmd3_data[122]", "cmd3_data[123]", "cmd3_data[124]", "cmd3_data[125]", "cmd3_data[126]", "cmd3_data[127]", "cmd3_data[128]", "cmd3_data[129]", "cmd3_data[130]", "cmd3_data[131]", "cmd3_data[132]", "cmd3_data[133]", "cmd3_data[134]", "cmd3_data[135]"]
reason = "command bits 135 to 89 are reserved and driven 0, as the interface specification's command table states"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register accesses are whole 32-bit words, so the byte-address bits are ignored"

[[mode]]
name = "func"
sdc = ["constraints/jawfish_ciu_func_1g04.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jawfish_ciu_shift_1g04.sdc"]

# scan in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# functional ports in shift mode
[[timing.port]]
name = "hdr*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["cmd*", "cpl_*", "evict_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks, resets and scan enable
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
