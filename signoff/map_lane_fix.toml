include = ["signoff/map_lane.limits.toml", "signoff/map_lane.common.toml", "signoff/updated_kit.toml"]
design = "designs/map_lane_fix.json"

# The strobe restart fix, applied as a functional ECO to the partition of
# the kit update
[files]
synth = "build/map_lane/fix/synth.v"
def = "build/map_lane/fix/final.def"
gds = "build/map_lane/fix/final.gds"

[frozen]
start = "build/map_lane/eco/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "u_slot_timer.*", "u_calendar.cal_valid*", "u_calendar._31_", "u_calendar._32_", "u_calendar._33_"]
reason = "the top's floorplan rests on the partition's pins and outline, and the fix changes only the slot timer's and the calendar's registers and logic, so every other cell keeps its place and the clock tree keeps its cells"
