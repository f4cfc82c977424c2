include = "signoff/cde_lane.limits.toml"
design = "designs/cde_lane.json"

[files]
synth = "build/cde_lane/synth.v"
def = "build/cde_lane/final.def"
gds = "build/cde_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cde_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]
