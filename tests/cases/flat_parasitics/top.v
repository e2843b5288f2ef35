// Top of the two-level parasitics case
module pin_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire n_in;
  wire n_out;

  sg13g2_buf_1 u_drv (.A(din), .X(n_in));
  pin_block u_block (.d(n_in), .q(n_out));
  sg13g2_buf_1 u_out (.A(n_out), .X(dout));
endmodule
