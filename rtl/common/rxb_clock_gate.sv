// Integrated clock gate with scan test enable
module rxb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  // The gate is open while reset is asserted, so that the registers behind it see clock
  // edges during reset. A simulation that starts from random states needs them, because a
  // reset net that starts low never falls and so never triggers the asynchronous reset.
  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
