// Child block of the flat timing case, placed twice in flat_top
module flat_child (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire n_d;
  wire n_q;
  wire n_late;

  sg13g2_buf_1 u_buf (.A(d), .X(n_d));
  sg13g2_dfrbpq_1 f0 (.CLK(clk), .RESET_B(rst_n), .D(n_d), .Q(n_q));
  sg13g2_inv_1 u_inv (.A(n_q), .Y(n_late));
  sg13g2_dlygate4sd3_1 u_delay (.A(n_late), .X(q));
endmodule
