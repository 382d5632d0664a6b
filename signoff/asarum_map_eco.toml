include = ["signoff/asarum_map.limits.toml", "signoff/asarum_map.common.toml"]
design = "design.json"

# DRC of the top's own shapes takes over an hour, as in asarum_map.toml.
patience = 4

[files]
synth = "build/asarum_map/eco/synth.v"
def = "build/asarum_map/eco/final.def"
gds = "build/asarum_map/eco/final.gds"

[[macro]]
name = "map_lane"
lef = "build/map_lane/eco/views/map_lane.lef"
gds = "build/map_lane/eco/final.gds"
lib = { slow = "build/map_lane/eco/views/map_lane_slow.lib", typical = "build/map_lane/eco/views/map_lane_typ.lib", fast = "build/map_lane/eco/views/map_lane_fast.lib" }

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
start = "build/asarum_map/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chip's floorplan rests on the top's pins and outline; every register is rebuilt, so the logic, its placement and the clock tree's sinks change"
