// Scan shift through the eight chains of the stitched partition netlist
`timescale 1ns/1ps

module rxb_demod_shift_tb;

  localparam int CHANNELS = 8;
  localparam int START = 100;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  rxb_demod dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_valid  (1'b0),
    .smp_chan   (2'd0),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
    .smp_restart (1'b0),
    .frm_valid  (),
    .frm_ready  (1'b0),
    .frm_last   (),
    .frm_data   (),
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (6'd0),
    .reg_wdata  (16'd0),
    .reg_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (),
    .mbist_fail ()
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

  // Shift clock, rising at START + 40n
  initial begin
    #(START);
    forever begin
      clk = 1'b1;
      #20;
      clk = 1'b0;
      #20;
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

  // Strobe just before edge n, which must show the bit set up for edge n - length
  initial begin
    #(START - 1);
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
