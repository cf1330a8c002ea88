// A black-box partition and an SRAM beside a scan flop
module blackbox (clk, rst_n, scan_en, scan_in, a, b, y, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;
  output scan_out;
  wire to_partition;
  wire from_partition;
  wire partition_scan;
  wire to_sram;
  wire [31:0] sram_data;
  wire d;
  wire q;

  sg13g2_and2_1 u_to_partition (.A(a), .B(b), .X(to_partition));
  partition u_partition (.data_in(to_partition), .scan_in(q), .data_out(from_partition), .scan_out(partition_scan));
  sg13g2_nand2_1 u_to_sram (.A(a), .B(from_partition), .Y(to_sram));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (.A_CLK(clk), .A_DIN({31'b0, to_sram}), .A_DOUT(sram_data));
  sg13g2_xor2_1 u_from_sram (.A(sram_data[0]), .B(a), .X(d));
  sg13g2_sdfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q));
  sg13g2_buf_1 u_scan_out (.A(partition_scan), .X(scan_out));
  sg13g2_or2_1 u_output (.A(from_partition), .B(b), .X(y));
endmodule
