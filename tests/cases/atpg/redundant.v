// y = a & b | a & ~b reduces to a, so four faults around b are redundant
module redundant (clk, rst_n, scan_en, scan_in, a, b, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output scan_out;
  wire both;
  wire b_n;
  wire a_only;
  wire y;

  sg13g2_and2_1 u_both (.A(a), .B(b), .X(both));
  sg13g2_inv_1 u_invert (.A(b), .Y(b_n));
  sg13g2_and2_1 u_a_only (.A(a), .B(b_n), .X(a_only));
  sg13g2_or2_1 u_merge (.A(both), .B(a_only), .X(y));
  sg13g2_sdfrbpq_1 u_flop (.CLK(clk), .D(y), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(scan_out));
endmodule
