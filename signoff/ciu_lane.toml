include = "signoff/ciu_lane.limits.toml"
design = "designs/ciu_lane.json"

[files]
synth = "build/ciu_lane/1_synth.v"
def = "build/ciu_lane/6_final.def"
gds = "build/ciu_lane/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/ciu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_lane_shift.sdc"]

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
