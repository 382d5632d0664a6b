# asarum_map sign-off settings of every layout

[[mode]]
name = "func"
sdc = ["constraints/asarum_map.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asarum_map.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Functional ports keep their functional delays while the chains shift.
[[timing.port]]
name = "sdh_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trib_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The chains carry nothing in functional mode, but their ports are timed as
# the lanes' are.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test inputs
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.offset]]
name = ["u_counter_a.u_memory.u_macro", "u_counter_b.u_memory.u_macro"]
reason = "the counter SRAMs are clocked 0.5 ns ahead of the registers around them, so that the read path gains that time and the SRAM inputs gain hold"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are put in after synthesis, stitched by placement"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_interface.request*"]
reason = "the APB request is a level that the clk_core side takes through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge*", "u_register_file.counters_ready*"]
reason = "acknowledge and counters ready are levels that the pclk side takes through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.hold_*"]
reason = "the access is held while the request is up, and the clk_core side takes it through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data*", "u_register_file.error*"]
reason = "the answer is held until the request falls, and the pclk side takes it when the synchronized acknowledge arrives"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asserted at once and released through reset_sync on each clock that uses them; in shift mode the tester holds both released, which the SDC states by case analysis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on psel while pready is low and ends it with pready, so the access phase needs no decode of penable"
