include = "signoff/cde_top.limits.toml"
design = "designs/cde_top.json"

[files]
synth = "build/cde_top/synth.v"
def = "build/cde_top/final.def"
gds = "build/cde_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_top.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "cde_lane"
lef = "build/cde_lane/cde_lane.lef"
gds = "build/cde_lane/final.gds"
lib = { slow = "build/cde_lane/cde_lane_slow.lib", typical = "build/cde_lane/cde_lane_typical.lib", fast = "build/cde_lane/cde_lane_fast.lib" }
