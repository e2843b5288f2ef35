// Block of the two-level parasitics case, placed once in pin_top
module pin_block (d, q);
  input d;
  output q;

  sg13g2_buf_1 u_load (.A(d), .X(q));
endmodule
