// Two nands in a ring
module bad_loop (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire x;

  sg13g2_nand2_1 u_first (.A(a), .B(y), .Y(x));
  sg13g2_nand2_1 u_second (.A(b), .B(x), .Y(y));
endmodule
