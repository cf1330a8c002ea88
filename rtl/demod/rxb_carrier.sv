// Each channel's NCO phase selects a sine and cosine from a quarter-wave table, and the
// sample is derotated by a complex multiply (products, then sums).
// At every strobe the timing unit returns the interpolant, from which a decision-directed
// phase error drives a PI loop filter that kicks the phase and updates the frequency.
// While the channel searches, the frequency word leaks toward zero. Between the first
// preamble hit and its confirmation the integral gain is halved.
// The loop closes in 5 cycles (loop filter, NCO, table, multiply, add).
module rxb_carrier
  import rxb_demod_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [15:0]                   carrier_gain,
  input  logic [3:0]                    acquire,
  input  logic [3:0]                    track,
  input  logic                          sample_valid,
  input  logic [1:0]                    sample_chan,
  input  logic [SAMPLE_WIDTH-1:0]       sample_i,
  input  logic [SAMPLE_WIDTH-1:0]       sample_q,
  input  logic                          strobe_valid,
  input  logic [1:0]                    strobe_chan,
  input  logic                          strobe_rail,
  input  logic [INTERPOLANT_WIDTH-1:0]  strobe_i,
  input  logic [INTERPOLANT_WIDTH-1:0]  strobe_q,
  output logic                          derotated_valid,
  output logic [1:0]                    derotated_chan,
  output logic [DEROTATED_WIDTH-1:0]    derotated_i,
  output logic [DEROTATED_WIDTH-1:0]    derotated_q
);

  // Phase error, shifted by the loop gains
  logic signed [INTERPOLANT_WIDTH-1:0] decided;
  logic signed [INTERPOLANT_WIDTH-1:0] other;
  logic signed [INTERPOLANT_WIDTH-1:0] error_now;
  logic [3:0]                          proportional_shift;
  logic [3:0]                          integral_shift;
  logic [3:0]                          acquire_shift;

  assign decided            = strobe_rail ? strobe_q : strobe_i;
  assign other              = strobe_rail ? strobe_i : strobe_q;
  assign error_now          = (decided[INTERPOLANT_WIDTH-1] ^ strobe_rail) ? -other : other;
  assign proportional_shift = track[strobe_chan] ? carrier_gain[11:8] : carrier_gain[3:0];
  assign acquire_shift      = carrier_gain[7:4] == 4'd0 ? 4'd0 : carrier_gain[7:4] - 4'd1;

  always_comb begin
    if (track[strobe_chan]) begin
      integral_shift = carrier_gain[15:12];
    end else if (acquire[strobe_chan]) begin
      integral_shift = acquire_shift;
    end else begin
      integral_shift = carrier_gain[7:4];
    end
  end

  // Leak toward zero while searching
  // The frequency word is read at the strobe, one cycle before the loop filter writes it.
  // That is safe because strobes of one channel are at least 24 cycles apart.
  logic signed [FREQUENCY_WIDTH-1:0] frequency [4];
  logic signed [FREQUENCY_WIDTH-1:0] leak_now;

  always_comb begin
    if (track[strobe_chan]) begin
      leak_now = '0;
    end else begin
      leak_now = frequency[strobe_chan] >>> FREQUENCY_LEAK;
    end
  end

  logic                              error_valid;
  logic [1:0]                        error_chan;
  logic signed [27:0]                error_integral;
  logic [PHASE_WIDTH-1:0]            error_proportional;
  logic signed [FREQUENCY_WIDTH-1:0] error_leak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid        <= 1'b0;
      error_chan         <= '0;
      error_integral     <= '0;
      error_proportional <= '0;
      error_leak         <= '0;
    end else begin
      error_valid        <= strobe_valid;
      error_chan         <= strobe_chan;
      error_integral     <= 28'(error_now) <<< integral_shift;
      error_proportional <= PHASE_WIDTH'(error_now) << proportional_shift;
      error_leak         <= leak_now;
    end
  end

  // Loop filter
  logic signed [27:0]                frequency_sum;
  logic signed [FREQUENCY_WIDTH-1:0] frequency_next;

  assign frequency_sum = 28'(frequency[error_chan]) + error_integral - 28'(error_leak);

  always_comb begin
    if (frequency_sum > 28'(FREQUENCY_LIMIT)) begin
      frequency_next = FREQUENCY_WIDTH'(FREQUENCY_LIMIT);
    end else if (frequency_sum < -28'(FREQUENCY_LIMIT)) begin
      frequency_next = -FREQUENCY_WIDTH'(FREQUENCY_LIMIT);
    end else begin
      frequency_next = frequency_sum[FREQUENCY_WIDTH-1:0];
    end
  end

  logic                   correction_valid;
  logic [1:0]             correction_chan;
  logic [PHASE_WIDTH-1:0] correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_chan  <= '0;
      correction       <= '0;
    end else begin
      correction_valid <= error_valid;
      correction_chan  <= error_chan;
      correction       <= error_proportional;
    end
  end

  // NCO per channel
  logic [PHASE_WIDTH-1:0] phase [4];

  for (genvar c = 0; c < 4; c++) begin : g_nco
    logic advance;
    logic kick;
    logic frequency_clk;
    logic phase_clk;

    assign advance = sample_valid && sample_chan == c;
    assign kick    = correction_valid && correction_chan == c;

    rxb_clock_gate u_frequency_gate (
      .clk         (clk),
      .enable      (error_valid && error_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (frequency_clk)
    );

    rxb_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (advance || kick),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (phase_clk)
    );

    logic signed [FREQUENCY_WIDTH-1:0] frequency_bank;
    logic [PHASE_WIDTH-1:0]            phase_bank;

    always_ff @(posedge frequency_clk or negedge rst_n) begin
      if (!rst_n) begin
        frequency_bank <= '0;
      end else begin
        frequency_bank <= frequency_next;
      end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_bank <= '0;
      end else begin
        phase_bank <= phase_bank
                    + (advance ? PHASE_WIDTH'(frequency_bank) : '0)
                    + (kick ? correction : '0);
      end
    end

    assign frequency[c] = frequency_bank;
    assign phase[c]     = phase_bank;
  end

  // Sine and cosine table
  logic [TABLE_WIDTH-1:0] index;
  logic [1:0]             quadrant;
  logic [5:0]             offset;
  logic [7:0]             rising;
  logic [7:0]             falling;

  assign index    = phase[sample_chan][PHASE_WIDTH-1 -: TABLE_WIDTH];
  assign quadrant = index[7:6];
  assign offset   = index[5:0];
  assign rising   = QUARTER_SINE[offset * 8 +: 8];
  assign falling  = QUARTER_SINE[(6'd63 - offset) * 8 +: 8];

  logic                           table_valid;
  logic [1:0]                     table_chan;
  logic signed [SAMPLE_WIDTH-1:0] table_i;
  logic signed [SAMPLE_WIDTH-1:0] table_q;
  logic signed [8:0]              sine;
  logic signed [8:0]              cosine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_chan  <= '0;
      table_i     <= '0;
      table_q     <= '0;
      sine        <= '0;
      cosine      <= '0;
    end else begin
      table_valid <= sample_valid;
      table_chan  <= sample_chan;
      table_i     <= sample_i;
      table_q     <= sample_q;
      case (quadrant)
        2'd0: begin
          sine   <= 9'(rising);
          cosine <= 9'(falling);
        end
        2'd1: begin
          sine   <= 9'(falling);
          cosine <= -9'(rising);
        end
        2'd2: begin
          sine   <= -9'(rising);
          cosine <= -9'(falling);
        end
        default: begin
          sine   <= -9'(falling);
          cosine <= 9'(rising);
        end
      endcase
    end
  end

  // Complex multiply, products
  logic                 product_valid;
  logic [1:0]           product_chan;
  logic signed [18:0]   product_ic;
  logic signed [18:0]   product_qs;
  logic signed [18:0]   product_qc;
  logic signed [18:0]   product_is;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_chan  <= '0;
      product_ic    <= '0;
      product_qs    <= '0;
      product_qc    <= '0;
      product_is    <= '0;
    end else begin
      product_valid <= table_valid;
      product_chan  <= table_chan;
      product_ic    <= table_i * cosine;
      product_qs    <= table_q * sine;
      product_qc    <= table_q * cosine;
      product_is    <= table_i * sine;
    end
  end

  // Complex multiply, sums with rounding
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign sum_i = 20'(product_ic) + 20'(product_qs) + 20'sd128;
  assign sum_q = 20'(product_qc) - 20'(product_is) + 20'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_valid <= 1'b0;
      derotated_chan  <= '0;
      derotated_i     <= '0;
      derotated_q     <= '0;
    end else begin
      derotated_valid <= product_valid;
      derotated_chan  <= product_chan;
      derotated_i     <= sum_i[8 +: DEROTATED_WIDTH];
      derotated_q     <= sum_q[8 +: DEROTATED_WIDTH];
    end
  end

  // Loop latency check
  // Each channel counts the errors it has seen and the kicks its phase has taken. A
  // derotated sample carries the kick count of the phase it used, which must cover every
  // error that was valid 5 or more cycles before the sample leaves.
  logic [3:0] kicks_taken [4];
  logic [3:0] table_kicks;
  logic [3:0] product_kicks;
  logic [3:0] derotated_kicks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_kicks     <= '0;
      product_kicks   <= '0;
      derotated_kicks <= '0;
    end else begin
      table_kicks     <= kicks_taken[sample_chan];
      product_kicks   <= table_kicks;
      derotated_kicks <= product_kicks;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_latency
    logic [3:0] errors_count;
    logic [3:0] kicks_count;
    logic [3:0] errors_before [4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        errors_count <= '0;
        kicks_count  <= '0;
        for (int k = 0; k < 4; k++) begin
          errors_before[k] <= '0;
        end
      end else begin
        if (error_valid && error_chan == c) begin
          errors_count <= errors_count + 4'd1;
        end
        if (correction_valid && correction_chan == c) begin
          kicks_count <= kicks_count + 4'd1;
        end
        errors_before[0] <= errors_count;
        for (int k = 1; k < 4; k++) begin
          errors_before[k] <= errors_before[k-1];
        end
        if (derotated_valid && derotated_chan == c) begin
          assert (4'(derotated_kicks - errors_before[3]) < 4'd8);
        end
      end
    end

    assign kicks_taken[c] = kicks_count;
  end

endmodule
