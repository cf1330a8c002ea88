// Logic without a flop has no capture cycle
module bad_no_flops (clk, a, y);
  input clk;
  input a;
  output y;

  sg13g2_inv_1 u_invert (.A(a), .Y(y));
endmodule
