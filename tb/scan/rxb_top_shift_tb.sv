// Scan shift through the eight channels of the assembled top: its own chains and four partitions
`timescale 1ns/1ps

module rxb_top_shift_tb;

  localparam int CHANNELS = 8;
  localparam int START = 100;
  localparam int GROUPS = 5;
  localparam int STAGGER = 8;

  logic [GROUPS-1:0] scan_clk = '0;
  logic [7:0]        scan_in = '0;
  wire  [7:0]        scan_out;

  rxb_top dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .adc_clk        (1'b0),
    .adc_rst_n      (1'b1),
    .adc_data_i     (10'd0),
    .adc_data_q     (10'd0),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .axil_clk       (1'b0),
    .axil_rst_n     (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_clk_top   (scan_clk[0]),
    .scan_clk_p0    (scan_clk[1]),
    .scan_clk_p1    (scan_clk[2]),
    .scan_clk_p2    (scan_clk[3]),
    .scan_clk_p3    (scan_clk[4]),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (),
    .mbist_fail     ()
  );

  int  length [CHANNELS];
  int  cycles;
  bit  pattern [CHANNELS][$];
  int  checked = 0;
  int  errors = 0;

  // Chain lengths and the shift count
  initial begin
    int longest;
    longest = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "missing +length%0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
    cycles = 2 * longest + 32;
  end

  // Shift clocks: group g rises at START + 40n + 8g, high for 20 ns
  for (genvar g = 0; g < GROUPS; g++) begin : g_clock
    initial begin
      #(START + STAGGER * g);
      forever begin
        scan_clk[g] = 1'b1;
        #20;
        scan_clk[g] = 1'b0;
        #20;
      end
    end
  end

  // Tester: every channel gets its own 31-bit PRBS, set up 20 ns before each edge
  initial begin
    logic [30:0] state [CHANNELS];
    for (int k = 0; k < CHANNELS; k++) begin
      state[k] = 31'h2AC5_1D37 ^ (31'(k + 1) << 7);
    end
    #(START - 20);
    forever begin
      for (int k = 0; k < CHANNELS; k++) begin
        bit next;
        next = state[k][30] ^ state[k][27];
        state[k] = {state[k][29:0], next};
        pattern[k].push_back(next);
        scan_in[k] = next;
      end
      #40;
    end
  end

  // Strobe just before the last group's edge n, which must show the bit set up
  // for the top's edge n - length
  initial begin
    #(START + STAGGER * (GROUPS - 1) - 1);
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (n >= length[k]) begin
          checked++;
          if (scan_out[k] !== pattern[k][n - length[k]]) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR channel %0d edge %0d: scan_out %b, expected %b", k, n, scan_out[k], pattern[k][n - length[k]]);
            end
          end
        end
      end
      #40;
    end
    $display("shifted %0d cycles, %0d bits compared, %0d wrong", cycles, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

endmodule
