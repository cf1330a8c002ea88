// Clock hub: functional or scan clock for every shift group
module rxb_clock_hub (
  input  logic       clk,
  input  logic       adc_clk,
  input  logic       axil_clk,
  input  logic       scan_en,
  input  logic       scan_clk_top,
  input  logic [3:0] scan_clk_partition,
  output logic       clk_top,
  output logic       adc_clk_top,
  output logic       axil_clk_top,
  output logic [3:0] clk_partition
);

  // top group
  rxb_clock_mux u_mux_clk_top (
    .functional_clk (clk),
    .scan_clk       (scan_clk_top),
    .select_scan    (scan_en),
    .clk_out        (clk_top)
  );

  rxb_clock_mux u_mux_adc_clk_top (
    .functional_clk (adc_clk),
    .scan_clk       (scan_clk_top),
    .select_scan    (scan_en),
    .clk_out        (adc_clk_top)
  );

  rxb_clock_mux u_mux_axil_clk_top (
    .functional_clk (axil_clk),
    .scan_clk       (scan_clk_top),
    .select_scan    (scan_en),
    .clk_out        (axil_clk_top)
  );

  // partition groups
  for (genvar p = 0; p < 4; p++) begin : g_partition
    rxb_clock_mux u_mux_clk_partition (
      .functional_clk (clk),
      .scan_clk       (scan_clk_partition[p]),
      .select_scan    (scan_en),
      .clk_out        (clk_partition[p])
    );
  end

endmodule
