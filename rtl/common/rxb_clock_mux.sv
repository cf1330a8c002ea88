// Clock select between a functional and a scan clock
module rxb_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
