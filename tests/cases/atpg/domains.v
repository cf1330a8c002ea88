// Two clock domains behind scan clock muxes, with a path from one to the other
module domains (clk, adc_clk, scan_clk, rst_n, scan_en, scan_in, x, scan_out);
  input clk;
  input adc_clk;
  input scan_clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input x;
  output scan_out;
  wire core_clk;
  wire sample_clk;
  wire first;
  wire crossing;

  sg13g2_mux2_1 u_core_clock (.A0(clk), .A1(scan_clk), .S(scan_en), .X(core_clk));
  sg13g2_mux2_1 u_sample_clock (.A0(adc_clk), .A1(scan_clk), .S(scan_en), .X(sample_clk));
  sg13g2_sdfrbpq_1 u_first (.CLK(core_clk), .D(x), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(first));
  sg13g2_xor2_1 u_cross (.A(first), .B(x), .X(crossing));
  sg13g2_sdfrbpq_1 u_second (.CLK(sample_clk), .D(crossing), .RESET_B(rst_n), .SCD(first), .SCE(scan_en), .Q(scan_out));
endmodule
