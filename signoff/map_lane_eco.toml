include = ["signoff/map_lane.limits.toml", "signoff/map_lane.common.toml"]
design = "designs/map_lane.json"

[files]
synth = "build/map_lane/eco/synth.v"
def = "build/map_lane/eco/final.def"
gds = "build/map_lane/eco/final.gds"

# The updated kit differs from the installed one in its Liberty and its
# capacitance, which the extraction rules carry. Its LEFs stay out, because
# the frozen layout that [frozen] reads holds cells that they no longer have.
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/platform/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/platform/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/platform/IHP_rcx_patterns.rules"

[frozen]
start = "build/map_lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top's floorplan rests on the partition's pins and outline; every register is rebuilt, so the logic, its placement and the clock tree's sinks change"
