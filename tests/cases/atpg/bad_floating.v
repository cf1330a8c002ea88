// Input B of the nand is left open
module bad_floating (clk, a, y);
  input clk;
  input a;
  output y;

  sg13g2_nand2_1 u_nand (.A(a), .Y(y));
endmodule
