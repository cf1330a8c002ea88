// A flop with its data tied low shows a stuck reset only through its output
module clear (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire low;
  wire held;

  sg13g2_tielo u_tie (.L_LO(low));
  sg13g2_sdfrbpq_1 u_hold (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(held));
  sg13g2_sdfrbpq_1 u_out (.CLK(clk), .D(held), .RESET_B(rst_n), .SCD(held), .SCE(scan_en), .Q(scan_out));
endmodule
