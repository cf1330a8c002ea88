// sg13g2_nand5_1 is not a cell of the kit
module bad_unknown_cell (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  sg13g2_nand5_1 u_nand (.A(a), .B(b), .Y(y));
endmodule
