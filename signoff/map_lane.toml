include = ["signoff/map_lane.limits.toml", "signoff/map_lane.common.toml"]
design = "designs/map_lane.json"

[files]
synth = "build/map_lane/synth.v"
def = "build/map_lane/final.def"
gds = "build/map_lane/final.gds"
