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

[[mode]]
name = "func"
sdc = ["constraints/ciu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_lane_shift.sdc"]
