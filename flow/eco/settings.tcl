# Kit update settings

# replacements for the banned cells
set eco_flop sg13g2_dfrbpq_2
set eco_scan_mux sg13g2_mux2_1
set eco_buffer sg13g2_buf_1
