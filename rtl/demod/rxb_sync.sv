// Every soft chip shifts into its channel's 32-chip window, and while the channel searches
// every chip is despread by the correlator bank. A run of preamble symbols one symbol apart
// (sequence 0, or 8 when the loops settled a quarter turn off) followed by 7 and A marks the
// SFD. While a run is one symbol long, only a stronger hit moves it, so the sidelobes beside a
// preamble peak cannot pull the symbol boundary away. After the SFD only every 32nd chip is
// despread, and its symbol goes to the frame assembler until the assembler reports the frame done.
// While restart is high (the sample stream cut by an ADC reset) every channel returns to the
// search with no run, and no SFD or symbol goes to the assembler.
module rxb_sync
  import rxb_demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [15:0]                sync_threshold,
  input  logic                       restart,
  input  logic                       chip_valid,
  input  logic [1:0]                 chip_chan,
  input  logic [SOFT_WIDTH-1:0]      chip_value,
  output logic                       despread_start,
  output logic [1:0]                 despread_chan,
  output logic [WINDOW_WIDTH-1:0]    despread_window,
  input  logic                       despread_ready,
  input  logic                       result_valid,
  input  logic [1:0]                 result_chan,
  input  logic [3:0]                 result_symbol,
  input  logic                       result_negative,
  input  logic [MAGNITUDE_WIDTH-1:0] result_magnitude,
  input  logic                       frame_done_valid,
  input  logic [1:0]                 frame_done_chan,
  output logic                       sfd_valid,
  output logic [1:0]                 sfd_chan,
  output logic                       sym_valid,
  output logic [1:0]                 sym_chan,
  output logic [3:0]                 sym_value,
  output logic [7:0]                 sym_quality,
  output logic [3:0]                 acquire,
  output logic [3:0]                 refine,
  output logic [3:0]                 track,
  output logic [19:0]                chip_count,
  output logic [3:0]                 preamble_mask
);

  // Per-channel context
  logic [WINDOW_WIDTH-1:0]    window   [4];
  logic [1:0]                 state    [4];
  logic [1:0]                 hits     [4];
  logic                       mask     [4];
  logic                       polarity [4];
  logic [MAGNITUDE_WIDTH-1:0] peak     [4];
  logic [4:0]                 count    [4];
  logic                       boundary [4];
  logic                       pending  [4];

  // Despread requests, lowest channel first
  logic       request_any;
  logic [1:0] request_chan;

  always_comb begin
    request_any  = 1'b0;
    request_chan = '0;
    for (int c = 3; c >= 0; c--) begin
      if (pending[c]) begin
        request_any  = 1'b1;
        request_chan = 2'(c);
      end
    end
  end

  logic issue;

  assign issue = request_any && despread_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_start <= 1'b0;
      despread_chan  <= '0;
    end else begin
      despread_start <= issue;
      if (issue) begin
        despread_chan <= request_chan;
      end
    end
  end

  assign despread_window = window[despread_chan];

  // Decisions on a despread result
  logic [1:0] result_state;
  logic [1:0] result_hits;
  logic       result_mask;
  logic       result_boundary;
  logic       stronger;
  logic       above;
  logic       hit;
  logic       same_polarity;
  logic [3:0] aligned;
  logic [1:0] minimum_hits;

  assign result_state    = state[result_chan];
  assign result_hits     = hits[result_chan];
  assign result_mask     = mask[result_chan];
  assign result_boundary = boundary[result_chan];
  assign stronger        = result_magnitude > peak[result_chan];
  assign above           = 10'(result_magnitude) >= sync_threshold[9:0];
  assign hit             = above && result_symbol[2:0] == 3'd0;
  assign same_polarity   = result_negative == polarity[result_chan];
  assign aligned         = result_symbol ^ {result_mask, 3'b000};
  assign minimum_hits    = sync_threshold[11:10];

  logic       continue_run;
  logic       found_seven;
  logic       restart_run;
  logic       found_sfd;

  assign continue_run = result_boundary && result_hits != 2'd0 && hit
                     && result_symbol[3] == result_mask && same_polarity;
  assign found_seven  = result_boundary && result_hits >= minimum_hits && result_hits != 2'd0
                     && above && aligned == 4'h7 && same_polarity;
  assign restart_run  = hit && (result_boundary || result_hits == 2'd0
                             || (result_hits == 2'd1 && stronger));
  assign found_sfd    = above && aligned == 4'hA && same_polarity;

  logic searching;
  logic sfd_low;
  logic in_data;

  assign searching = result_valid && result_state == STATE_SEARCH;
  assign sfd_low   = result_valid && result_state == STATE_SFD_LOW;
  assign in_data   = result_valid && result_state == STATE_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_valid   <= 1'b0;
      sfd_chan    <= '0;
      sym_valid   <= 1'b0;
      sym_chan    <= '0;
      sym_value   <= '0;
      sym_quality <= '0;
    end else begin
      sfd_valid <= sfd_low && found_sfd && !restart;
      sfd_chan  <= result_chan;
      sym_valid <= in_data && !restart;
      sym_chan  <= result_chan;
      if (in_data) begin
        sym_value   <= aligned;
        sym_quality <= result_magnitude[MAGNITUDE_WIDTH-1:1];
      end
    end
  end

  // Context banks
  for (genvar c = 0; c < 4; c++) begin : g_context
    logic window_clk;
    logic chip_here;
    logic result_here;
    logic done_here;
    logic chip_boundary;

    assign chip_here     = chip_valid && chip_chan == c;
    assign result_here   = result_valid && result_chan == c;
    assign done_here     = frame_done_valid && frame_done_chan == c;
    assign chip_boundary = count[c] == 5'd31;

    rxb_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (chip_here),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (window_clk)
    );

    logic [WINDOW_WIDTH-1:0] window_bank;

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_bank <= '0;
      end else begin
        window_bank <= {chip_value, window_bank[WINDOW_WIDTH-1:SOFT_WIDTH]};
      end
    end

    assign window[c] = window_bank;

    // Chip counting and requests
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c]    <= '0;
        boundary[c] <= 1'b0;
        pending[c]  <= 1'b0;
      end else begin
        if (chip_here) begin
          count[c]    <= count[c] + 5'd1;
          boundary[c] <= chip_boundary;
        end else if (result_here && searching && !continue_run && !found_seven && restart_run) begin
          count[c] <= '0;
        end
        if (chip_here && (state[c] == STATE_SEARCH || chip_boundary)) begin
          pending[c] <= 1'b1;
        end else if (issue && request_chan == c) begin
          pending[c] <= 1'b0;
        end
      end
    end

    // Search state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[c]    <= STATE_SEARCH;
        hits[c]     <= '0;
        mask[c]     <= 1'b0;
        polarity[c] <= 1'b0;
        peak[c]     <= '0;
      end else if (restart || done_here) begin
        state[c] <= STATE_SEARCH;
        hits[c]  <= '0;
      end else if (result_here && searching) begin
        if (continue_run) begin
          hits[c] <= (hits[c] == 2'd3) ? 2'd3 : hits[c] + 2'd1;
        end else if (found_seven) begin
          state[c] <= STATE_SFD_LOW;
        end else if (restart_run) begin
          hits[c]     <= 2'd1;
          mask[c]     <= result_symbol[3];
          polarity[c] <= result_negative;
          peak[c]     <= result_magnitude;
        end else if (result_boundary) begin
          hits[c] <= '0;
        end
      end else if (result_here && sfd_low) begin
        if (found_sfd) begin
          state[c] <= STATE_DATA;
        end else begin
          state[c] <= STATE_SEARCH;
          hits[c]  <= '0;
        end
      end
    end

    assign acquire[c]           = state[c] == STATE_SEARCH && hits[c] == 2'd1;
    assign refine[c]            = state[c] == STATE_SEARCH && hits[c] == 2'd2;
    assign track[c]             = state[c] != STATE_SEARCH || hits[c] >= 2'd2;
    assign chip_count[5*c +: 5] = count[c];
    assign preamble_mask[c]     = mask[c];
  end

endmodule
