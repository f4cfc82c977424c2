include = "signoff/cde_top.toml"

# the routed top that the change started from
[vars]
start = "build/cde_top/final.def"

[frozen]
start = "$start"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only change wires spare cells and keeps every cell in its place, fill included"
