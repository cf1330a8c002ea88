// Demodulator datapath testbench against the model's expected events
module rxb_dsp_tb
  import rxb_demod_pkg::*;
#(
  parameter int CORRELATORS = 8
);

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_EVENTS  = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.2553 clk = !clk;

  // Chain under test
  logic                         smp_valid;
  logic [1:0]                   smp_chan;
  logic [INPUT_WIDTH-1:0]       smp_i;
  logic [INPUT_WIDTH-1:0]       smp_q;
  logic                         sample_valid;
  logic [1:0]                   sample_chan;
  logic [SAMPLE_WIDTH-1:0]      sample_i;
  logic [SAMPLE_WIDTH-1:0]      sample_q;
  logic                         derotated_valid;
  logic [1:0]                   derotated_chan;
  logic [DEROTATED_WIDTH-1:0]   derotated_i;
  logic [DEROTATED_WIDTH-1:0]   derotated_q;
  logic                         strobe_valid;
  logic [1:0]                   strobe_chan;
  logic                         strobe_rail;
  logic [INTERPOLANT_WIDTH-1:0] strobe_i;
  logic [INTERPOLANT_WIDTH-1:0] strobe_q;
  logic                         chip_valid;
  logic [1:0]                   chip_chan;
  logic                         chip_rail;
  logic [SOFT_WIDTH-1:0]        chip_value;
  logic                         despread_start;
  logic [1:0]                   despread_chan;
  logic [WINDOW_WIDTH-1:0]      despread_window;
  logic                         despread_ready;
  logic                         result_valid;
  logic [1:0]                   result_chan;
  logic [3:0]                   result_symbol;
  logic                         result_negative;
  logic [MAGNITUDE_WIDTH-1:0]   result_magnitude;
  logic                         frame_done_valid;
  logic [1:0]                   frame_done_chan;
  logic                         sfd_valid;
  logic [1:0]                   sfd_chan;
  logic                         sym_valid;
  logic [1:0]                   sym_chan;
  logic [3:0]                   sym_value;
  logic [7:0]                   sym_quality;
  logic [3:0]                   acquire;
  logic [3:0]                   refine;
  logic [3:0]                   track;
  logic [19:0]                  chip_count;
  logic [3:0]                   preamble_mask;

  rxb_demod_in u_demod_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_restart  (1'b0),
    .restart      (),
    .sample_valid (sample_valid),
    .sample_chan  (sample_chan),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  rxb_carrier u_carrier (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .carrier_gain    (CARRIER_GAIN_RESET),
    .acquire         (acquire),
    .refine          (refine),
    .track           (track),
    .chip_count      (chip_count),
    .preamble_mask   (preamble_mask),
    .sample_valid    (sample_valid),
    .sample_chan     (sample_chan),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .strobe_valid    (strobe_valid),
    .strobe_chan     (strobe_chan),
    .strobe_rail     (strobe_rail),
    .strobe_i        (strobe_i),
    .strobe_q        (strobe_q),
    .derotated_valid (derotated_valid),
    .derotated_chan  (derotated_chan),
    .derotated_i     (derotated_i),
    .derotated_q     (derotated_q)
  );

  rxb_timing u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .timing_gain     (TIMING_GAIN_RESET),
    .track           (track),
    .derotated_valid (derotated_valid),
    .derotated_chan  (derotated_chan),
    .derotated_i     (derotated_i),
    .derotated_q     (derotated_q),
    .strobe_valid    (strobe_valid),
    .strobe_chan     (strobe_chan),
    .strobe_rail     (strobe_rail),
    .strobe_i        (strobe_i),
    .strobe_q        (strobe_q),
    .chip_valid      (chip_valid),
    .chip_chan       (chip_chan),
    .chip_rail       (chip_rail),
    .chip_value      (chip_value)
  );

  rxb_corr_bank #(
    .CORRELATORS (CORRELATORS)
  ) u_corr_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (despread_start),
    .start_chan       (despread_chan),
    .window           (despread_window),
    .ready            (despread_ready),
    .result_valid     (result_valid),
    .result_chan      (result_chan),
    .result_symbol    (result_symbol),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude)
  );

  rxb_sync u_sync (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sync_threshold   (SYNC_THRESHOLD_RESET),
    .restart          (1'b0),
    .chip_valid       (chip_valid),
    .chip_chan        (chip_chan),
    .chip_value       (chip_value),
    .despread_start   (despread_start),
    .despread_chan    (despread_chan),
    .despread_window  (despread_window),
    .despread_ready   (despread_ready),
    .result_valid     (result_valid),
    .result_chan      (result_chan),
    .result_symbol    (result_symbol),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude),
    .frame_done_valid (frame_done_valid),
    .frame_done_chan  (frame_done_chan),
    .sfd_valid        (sfd_valid),
    .sfd_chan         (sfd_chan),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_value        (sym_value),
    .sym_quality      (sym_quality),
    .acquire          (acquire),
    .refine           (refine),
    .track            (track),
    .chip_count       (chip_count),
    .preamble_mask    (preamble_mask)
  );

  // Stimulus and expectations
  logic [35:0] samples  [MAX_SAMPLES];
  logic [15:0] expected [MAX_EVENTS];
  logic [15:0] queue    [4][$];
  string       name;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "dsp_spread";
    end
    $readmemh({"tests/cases/", name, "_samples.hex"}, samples);
    $readmemh({"tests/cases/", name, "_expected.hex"}, expected);
    for (int n = 1; n <= int'(expected[0]); n++) begin
      queue[expected[n][15:14]].push_back(expected[n]);
    end
  end

  // Frame assembler stand-in, which takes the PHR and 2 L PSDU symbols, or the PHR alone below 5
  int          frame_symbols [4];
  logic [6:0]  frame_length  [4];
  int          errors;
  int          sfd_seen;
  int          symbols_seen;

  always @(posedge clk) begin
    frame_done_valid <= 1'b0;
    if (rst_n && sfd_valid) begin
      sfd_seen++;
      frame_symbols[sfd_chan] = 0;
      if (queue[sfd_chan].size() == 0 || queue[sfd_chan][0][13:12] != 2'd0) begin
        errors++;
        $display("ERROR %0t: unexpected SFD on channel %0d", $time, sfd_chan);
      end else begin
        void'(queue[sfd_chan].pop_front());
      end
    end
    if (rst_n && sym_valid) begin
      symbols_seen++;
      if (queue[sym_chan].size() == 0 || queue[sym_chan][0] != {sym_chan, 2'd1, sym_value, sym_quality}) begin
        errors++;
        $display("ERROR %0t: channel %0d symbol %h quality %0d, expected %h", $time, sym_chan, sym_value,
                 sym_quality, (queue[sym_chan].size() == 0) ? 16'hxxxx : queue[sym_chan][0]);
      end else begin
        void'(queue[sym_chan].pop_front());
      end
      frame_symbols[sym_chan]++;
      if (frame_symbols[sym_chan] == 1) begin
        frame_length[sym_chan] = {3'd0, sym_value};
      end else if (frame_symbols[sym_chan] == 2) begin
        frame_length[sym_chan] = frame_length[sym_chan] | {sym_value[2:0], 4'd0};
      end
      if (frame_symbols[sym_chan] >= 2 && (frame_length[sym_chan] < 7'd5
          || frame_symbols[sym_chan] == 2 + 2 * int'(frame_length[sym_chan]))) begin
        frame_done_valid <= 1'b1;
        frame_done_chan  <= sym_chan;
      end
    end
  end

  initial begin
    int gap;
    int remaining;
    errors       = 0;
    sfd_seen     = 0;
    symbols_seen = 0;
    frame_done_chan  = '0;
    smp_valid    = 1'b0;
    smp_chan     = '0;
    smp_i        = '0;
    smp_q        = '0;
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int n = 1; n <= int'(samples[0]); n++) begin
      gap = int'(samples[n][35:26]);
      repeat (gap - 1) @(negedge clk);
      smp_valid = 1'b1;
      smp_chan  = samples[n][25:24];
      smp_i     = samples[n][23:12];
      smp_q     = samples[n][11:0];
      @(negedge clk);
      smp_valid = 1'b0;
    end
    repeat (200) @(posedge clk);
    remaining = 0;
    for (int c = 0; c < 4; c++) begin
      remaining += queue[c].size();
    end
    if (remaining != 0) begin
      errors++;
      $display("ERROR: %0d expected events never came", remaining);
    end
    $display("%s N=%0d: %0d SFDs, %0d symbols, %0d errors", name, CORRELATORS, sfd_seen, symbols_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
