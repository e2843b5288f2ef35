// Top of the flat timing case
module flat_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;

  wire n_a;
  wire n_b;
  wire n_c;

  sg13g2_dfrbpq_1 r_in (.CLK(clk), .RESET_B(rst_n), .D(din), .Q(n_a));
  flat_child u_child0 (.clk(clk), .rst_n(rst_n), .d(n_a), .q(n_b));
  flat_child u_child1 (.clk(clk), .rst_n(rst_n), .d(n_b), .q(n_c));
  sg13g2_dfrbpq_1 r_out (.CLK(clk), .RESET_B(rst_n), .D(n_c), .Q(dout));
endmodule
