include = ["signoff/asarum_map.limits.toml", "signoff/asarum_map.common.toml"]

# The command counts the top's own 8,078 cells, not those inside the
# partitions, so the kit's extra rules run here as on any block under 10,000
# cells, over the whole flattened die of 5.6 mm2. On the partition (1.1 mm2)
# their longest part took 53 minutes; on the top four parts had not ended
# after 100 minutes (runs/signoff-6.rst). Every tool's time-out is raised.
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
