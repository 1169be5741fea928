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

[[mode]]
name = "func"
sdc = ["constraints/jawfish_ciu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jawfish_ciu_shift.sdc"]
