# map_lane sign-off settings of every layout

[[mode]]
name = "func"
sdc = ["constraints/map_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets of the partition, 40% of the period outside each port. In
# shift mode the scan ports keep the top's budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.939]
output_ns = [0.0, 2.939]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.offset]]
name = ["u_drop_context.u_macro", "u_drop_store.u_macro", "u_mapper.u_context.u_macro", "u_mapper.u_store.u_macro"]
reason = "the SRAM clock pins are clocked 0.5 ns ahead of the registers around them, so that the read path gains that time and the SRAM inputs gain hold"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, stitched by placement"
