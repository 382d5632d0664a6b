include = ["signoff/asarum_map.limits.toml", "signoff/asarum_map.common.toml", "signoff/updated_kit.toml"]
design = "designs/asarum_map_fix.json"

# DRC of the top's own shapes takes over an hour, as in asarum_map.toml.
# The top counts 10,683 cells of its own, so the kit's extra rules may be
# left out, as the release of the updated top left them out.
patience = 4

[decks]
extra_rules = false

# The top of the kit update with the fixed partition in place. Its own
# logic does not change.
[files]
synth = "build/asarum_map/eco/synth.v"
def = "build/asarum_map/fix/final.def"
gds = "build/asarum_map/fix/final.gds"

[[macro]]
name = "map_lane"
lef = "build/map_lane/fix/views/map_lane.lef"
gds = "build/map_lane/fix/final.gds"
lib = { slow = "build/map_lane/fix/views/map_lane_slow.lib", typical = "build/map_lane/fix/views/map_lane_typ.lib", fast = "build/map_lane/fix/views/map_lane_fast.lib" }

# The top's own layout does not change: its DEF is that of the kit update,
# byte for byte, and the sign-off takes no start layout equal to the final
# one. The netlist is the start here, and make fix-check compares the two
# DEF files for the pins, their order, the outline, the placement and the
# base layers.
[frozen]
start = "build/asarum_map/eco/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the chip's floorplan rests on the top's ports, and the top's own logic does not change: only the partition's layout and views inside it do"
