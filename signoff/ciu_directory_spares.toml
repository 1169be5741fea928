include = "signoff/ciu_directory.limits.toml"
design = "designs/ciu_directory.json"

# release 1.3's 1.00 GHz revision, release 1.2's routed layout of the level with its spare cells
[files]
synth = "build/ciu_directory/1_synth.v"
def = "build/spares/1g00/ciu_directory/6_final.def"
gds = "build/spares/1g00/ciu_directory/6_final.gds"

# Kept: ports, pins and their order, the outline, the clock tree, placement, logic, the netlist and the base
# layers, each but for the spares, their tie cells and tie nets. Fill is excepted too, because it is taken out
# and put back around the spares.
# Wiring is kept on every layer, because the tie nets were routed with every other wire held.
[frozen]
start = "build/ciu_directory/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
except = ["spare_*", "FILLER_*"]
reason = "spare cells, their tie cells and tie nets are new and take no part in function, scan or the clock tree; fill is removed and placed again around them"

# spare and tie cells added, against the cells of the start layout; the plan allows 2% of a level's cells
[[goal]]
figure = "spare_cells_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 2.0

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
sdc = ["constraints/ciu_directory_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_directory_shift.sdc"]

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
