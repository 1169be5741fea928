include = "signoff/ciu_lane.limits.toml"
design = "designs/ciu_lane_r16.json"

# release 1.6's 1.04 GHz revision
[files]
synth = "build/ciu_lane/1_synth.v"
def = "build/r16/1g04/ciu_lane/6_final.def"
gds = "build/r16/1g04/ciu_lane/6_final.gds"

# The lane's layout is release 1.3's byte for byte, and make own_r16_unchanged compares its DEF, netlist and
# parasitics with release 1.3's. The sign-off's frozen check refuses a start equal to the final layout, so the
# start is release 1.2's layout of this revision, as in release 1.3's configuration: all is kept but for the spare
# cells, their tie cells and tie nets, and the fill around them.
[frozen]
start = "build/ciu_lane/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
except = ["spare_*", "FILLER_*"]
reason = "spare cells, their tie cells and tie nets are new and take no part in function, scan or the clock tree; fill is removed and placed again around them"

# spare and tie cells added, against the cells of the start layout; the plan allows 2% of a level's cells
[[goal]]
figure = "spare_cells_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"


# header fields that the unit does not read, and the configuration bus's byte address
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]", "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]", "hdr_data[128]", "hdr_data[129]", "hdr_data[130]", "hdr_data[131]", "hdr_data[132]", "hdr_data[133]", "hdr_data[134]", "hdr_data[135]", "hdr_data[136]", "hdr_data[137]", "hdr_data[138]", "hdr_data[139]", "hdr_data[140]", "hdr_data[141]", "hdr_data[142]", "hdr_data[143]", "hdr_data[144]", "hdr_data[145]", "hdr_data[146]", "hdr_data[147]", "hdr_data[148]", "hdr_data[149]", "hdr_data[150]", "hdr_data[151]", "hdr_data[152]", "hdr_data[153]", "hdr_data[154]", "hdr_data[155]", "hdr_data[156]", "hdr_data[157]", "hdr_data[158]", "hdr_data[159]"]
reason = "the header's requester ID (bits 82 to 67) and reserved bits (159 to 86) are not read by the unit, as the interface specification's header table states, and configuration accesses are whole 32-bit words"

[[mode]]
name = "func"
sdc = ["constraints/ciu_lane_func_1g04.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_lane_shift_1g04.sdc"]

# partition ports, as derived in the constraints
[[timing.port]]
name = ["hdr_valid", "hdr_data", "hdr_ready"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "bank_credit", "cpl_valid", "cpl_entry", "cfg_*", "line_valid", "line_data"]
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
