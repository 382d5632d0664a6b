// Gate netlist without banned cells, for the banned-cell check
module kit_update_clean (clk, rst_n, data_in, enable, data_out);
  input clk;
  input rst_n;
  input data_in;
  input enable;
  output data_out;

  wire gated_clk;
  wire delayed;
  wire \stage[0] ;

  sg13g2_lgcp_1 clock_gate (.CLK(clk), .GATE(enable), .GCLK(gated_clk));
  sg13g2_buf_4 hold1 (.A(data_in), .X(delayed));
  sg13g2_dfrbp_2 \stage_reg[0]  (.CLK(gated_clk), .D(delayed), .RESET_B(rst_n),
    .Q(\stage[0] ), .Q_N());
  sg13g2_dlhq_1 output_latch (.D(\stage[0] ), .GATE(clk), .Q(data_out));
  sg13g2_tiehi tie_high ();
endmodule
