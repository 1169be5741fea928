include = "signoff/ciu_directory.limits.toml"
design = "designs/ciu_directory_r14.json"

# release 1.4's 1.04 GHz revision
[files]
synth = "build/r14/synth/ciu_directory/1_synth.v"
def = "build/r14/1g04/ciu_directory/6_final.def"
gds = "build/r14/1g04/ciu_directory/6_final.gds"

# The start is release 1.3's spared directory of this revision. Kept: ports, pins and their order, the outline,
# placement and the base layers, fill included, so only metal and vias differ. The clock tree is kept but for the
# spare flop, which joins a leaf net of the victim queue.
# Logic and the netlist are left out, because the function changes. The equivalence check proves the routed netlist
# equal to the netlist synthesized from the changed RTL, and that netlist equal to the RTL.
# The change routes wires on every layer from M1 to M6, so wiring is kept on all of them but for the nets that the
# change joins, cuts or creates, and one net beside them on which the router moved an M2 and M3 jog.
[frozen]
start = "build/spares/1g04/ciu_directory/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
except = ["spare_vc1_sdff_1", "clknet_leaf_86__08085_", "r4_5_full_or_spare", "r4_5_flight_spare_n", "r4_5_flight_counted_n", "_06421_", "_07008_", "_07009_", "_08951_", "_08998_", "_09000_", "_10788_", "_14408_", "net3208", "net799", "net800", "spare_vc1_lo", "spare_vc2_lo", "spare_vc2_hi", "_25472_", "_29939_"]
reason = "the change of review rows R4-5 and R8-3 takes three spares, moves two inputs of existing gates and routes the nets whose pins it changed; the router moved one jog of _29939_ beside them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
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

# configuration bus bits that no directory register holds
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "accesses are whole 32-bit words, so the byte-address bits are unused, and the widest writable directory register (OCC_LIMIT) holds 20 bits"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/ciu_directory_func_1g04.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_directory_shift_1g04.sdc"]

# partition ports, as derived in the constraints
[[timing.port]]
name = ["rst_n", "line_valid", "line_data", "line_credit", "cmd_valid", "cmd_data", "cmd_credit", "evict_*", "cfg_*", "victim_overflow"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
