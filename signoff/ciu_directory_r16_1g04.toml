include = "signoff/ciu_directory.limits.toml"
design = "designs/ciu_directory_r16.json"

# release 1.6's 1.04 GHz revision
[files]
synth = "build/r16/base/ciu_directory/1_synth.v"
def = "build/r16/1g04/ciu_directory/6_final.def"
gds = "build/r16/1g04/ciu_directory/6_final.gds"

# The 1.04 GHz revision is a timing ECO round on the new 1.00 GHz layout with its port drivers swapped, before both got
# their spares. The start is that layout: ports, logic, the clock tree, pins and their order and the outline are kept,
# and the spare cells, their tie cells and nets are excepted. Release 1.3's and 1.4's directories hold the same pins.
[frozen]
start = "build/r16/ports/ciu_directory/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells, their tie cells and tie nets are new and take no part in function, scan or the clock tree"

# cells added or moved by the round, against the cells of the start layout, spares left out
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0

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
