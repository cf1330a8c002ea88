// One flop behind a clock gate, ended by a lockup latch
module gated (clk, rst_n, scan_en, scan_in, enable, d, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input enable;
  input d;
  output scan_out;
  wire gated_clk;
  wire q;
  wire high;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 u_flop (.CLK(gated_clk), .D(d), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q));
  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_dllrq_1 u_lockup (.D(q), .GATE_N(clk), .RESET_B(high), .Q(scan_out));
endmodule
