include = ["signoff/asarum_map.limits.toml", "signoff/asarum_map.common.toml"]
design = "design.json"

# With the partition's own run passed on the same GDS, DRC takes the
# partitions and SRAMs as black boxes, and its longest part still took 95
# minutes over the top's own shapes (runs/signoff-8.rst), so every tool's
# time-out is raised.
patience = 4

[files]
synth = "build/asarum_map/synth.v"
def = "build/asarum_map/final.def"
gds = "build/asarum_map/final.gds"

[[macro]]
name = "map_lane"
lef = "build/map_lane/views/map_lane.lef"
gds = "build/map_lane/final.gds"
lib = { slow = "build/map_lane/views/map_lane_slow.lib", typical = "build/map_lane/views/map_lane_typ.lib", fast = "build/map_lane/views/map_lane_fast.lib" }
