# Kit update settings

# replacements for the banned cells
set eco_flop sg13g2_dfrbpq_2
set eco_scan_mux sg13g2_mux2_1
set eco_buffer sg13g2_buf_1

# top clock changes: the counter SRAMs' clock buffers and the register file's
# gated branches at the partitions' pins
set macro_clock_buffers {counter_a_clock_buffer counter_b_clock_buffer}
set macro_setup_floor 0.45
set macro_hold_target 0.1
set port_gate_pattern u_register_file.*
set strong_clock_buffer sg13g2_buf_8

# resized clock cells that legalization may move
set free_clock_cells {}
