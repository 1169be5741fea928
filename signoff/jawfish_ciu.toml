include = "signoff/jawfish_ciu.limits.toml"
design = "designs/jawfish_ciu.json"

[files]
synth = "build/jawfish_ciu/1_synth.v"
def = "build/jawfish_ciu/6_final.def"
gds = "build/jawfish_ciu/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# hardened partitions, by the views of their routed layouts
[[macro]]
name = "ciu_lane"
lef = "build/ciu_lane/views/ciu_lane.lef"
gds = "build/ciu_lane/6_final.gds"
lib = { slow = "build/ciu_lane/views/ciu_lane_SS.lib", typical = "build/ciu_lane/views/ciu_lane_TT.lib", fast = "build/ciu_lane/views/ciu_lane_FF.lib" }

[[macro]]
name = "ciu_directory"
lef = "build/ciu_directory/views/ciu_directory.lef"
gds = "build/ciu_directory/6_final.gds"
lib = { slow = "build/ciu_directory/views/ciu_directory_SS.lib", typical = "build/ciu_directory/views/ciu_directory_TT.lib", fast = "build/ciu_directory/views/ciu_directory_FF.lib" }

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

[[mode]]
name = "func"
sdc = ["constraints/jawfish_ciu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jawfish_ciu_shift.sdc"]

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
