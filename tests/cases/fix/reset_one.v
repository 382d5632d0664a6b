module lane(clk, rst_n, a, b, scan_en, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input scan_en;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  wire q3;
  sg13g2_nand2_1 \u_top._1_  (
    .A(a),
    .B(b),
    .Y(n1)
  );
  sg13g2_dfrbpq_1 \u_top.first$_DFF_PN0_  (
    .CLK(clk),
    .D(n1),
    .RESET_B(rst_n),
    .Q(q1)
  );
  sg13g2_inv_1 \u_top._2_  (
    .A(q1),
    .Y(n2)
  );
  sg13g2_dfrbpq_1 \u_top.second$_DFF_PN1_  (
    .CLK(clk),
    .D(n2),
    .RESET_B(rst_n),
    .Q(q2)
  );
  sg13g2_dfrbpq_1 \u_top.old$_DFF_PN0_  (
    .CLK(clk),
    .D(a),
    .RESET_B(rst_n),
    .Q(q3)
  );
  sg13g2_buf_1 \u_top._3_  (
    .A(q2),
    .X(y)
  );
endmodule
