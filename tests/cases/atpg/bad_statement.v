// Behavioural code is not a netlist
module bad_statement (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  reg q;

  always @(posedge clk) q <= a & b;
  assign y = q;
endmodule
