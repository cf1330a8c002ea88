// Logic without a flop has no capture cycle
module bad_no_flops (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule
