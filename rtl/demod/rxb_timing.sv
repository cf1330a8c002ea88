// A numerically controlled counter per channel decides on each derotated
// sample whether a strobe falls between the two middle samples of the last four, and a
// piecewise-parabolic Farrow interpolator computes the strobe's complex value. Strobes
// alternate between I-chip and Q-chip instants at 2 MHz. A Gardner detector on the rail
// of the current strobe drives a PI loop filter that sets the counter step, and the rail
// value becomes a 5-bit soft chip.
// While the channel searches, the loop's integrator leaks toward zero.
module rxb_timing
  import rxb_demod_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [15:0]                   timing_gain,
  input  logic [3:0]                    track,
  input  logic                          derotated_valid,
  input  logic [1:0]                    derotated_chan,
  input  logic [DEROTATED_WIDTH-1:0]    derotated_i,
  input  logic [DEROTATED_WIDTH-1:0]    derotated_q,
  output logic                          strobe_valid,
  output logic [1:0]                    strobe_chan,
  output logic                          strobe_rail,
  output logic [INTERPOLANT_WIDTH-1:0]  strobe_i,
  output logic [INTERPOLANT_WIDTH-1:0]  strobe_q,
  output logic                          chip_valid,
  output logic [1:0]                    chip_chan,
  output logic                          chip_rail,
  output logic [SOFT_WIDTH-1:0]         chip_value
);

  localparam int W = DEROTATED_WIDTH;

  // Per-channel context
  logic [ETA_WIDTH-1:0]               eta        [4];
  logic [ETA_WIDTH-1:0]               step       [4];
  logic signed [W-1:0]                history_i  [4][3];
  logic signed [W-1:0]                history_q  [4][3];
  logic                               rail       [4];
  logic signed [INTERPOLANT_WIDTH-1:0] previous_i [4][2];
  logic signed [INTERPOLANT_WIDTH-1:0] previous_q [4][2];
  logic signed [INTEGRATOR_WIDTH-1:0] integrator [4];

  // Strobe decision and fraction
  logic [ETA_WIDTH-1:0] eta_now;
  logic [ETA_WIDTH-1:0] step_now;
  logic                 strobe;
  logic [ETA_WIDTH+1:0] fraction_scaled;
  logic [7:0]           fraction_now;

  assign eta_now         = eta[derotated_chan];
  assign step_now        = step[derotated_chan];
  assign strobe          = eta_now < step_now;
  assign fraction_scaled = (ETA_WIDTH + 2)'(eta_now) * 2 + (ETA_WIDTH + 2)'(eta_now >> 1);
  assign fraction_now    = (fraction_scaled[ETA_WIDTH+1:16] > 10'd255) ? 8'd255 : fraction_scaled[23:16];

  logic                valid_0;
  logic [1:0]          chan_0;
  logic [7:0]          fraction_0;
  logic signed [W-1:0] x_i_0 [4];
  logic signed [W-1:0] x_q_0 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0    <= 1'b0;
      chan_0     <= '0;
      fraction_0 <= '0;
      for (int k = 0; k < 4; k++) begin
        x_i_0[k] <= '0;
        x_q_0[k] <= '0;
      end
    end else begin
      valid_0    <= derotated_valid && strobe;
      chan_0     <= derotated_chan;
      fraction_0 <= fraction_now;
      x_i_0[0]   <= derotated_i;
      x_q_0[0]   <= derotated_q;
      for (int k = 1; k < 4; k++) begin
        x_i_0[k] <= history_i[derotated_chan][k-1];
        x_q_0[k] <= history_q[derotated_chan][k-1];
      end
    end
  end

  // Farrow coefficients
  logic               valid_1;
  logic [1:0]         chan_1;
  logic [7:0]         fraction_1;
  logic signed [12:0] u2_i_1;
  logic signed [12:0] u2_q_1;
  logic signed [13:0] u1_i_1;
  logic signed [13:0] u1_q_1;
  logic signed [W-1:0] x2_i_1;
  logic signed [W-1:0] x2_q_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      chan_1     <= '0;
      fraction_1 <= '0;
      u2_i_1     <= '0;
      u2_q_1     <= '0;
      u1_i_1     <= '0;
      u1_q_1     <= '0;
      x2_i_1     <= '0;
      x2_q_1     <= '0;
    end else begin
      valid_1    <= valid_0;
      chan_1     <= chan_0;
      fraction_1 <= fraction_0;
      u2_i_1     <= 13'(x_i_0[0]) - 13'(x_i_0[1]) - 13'(x_i_0[2]) + 13'(x_i_0[3]);
      u2_q_1     <= 13'(x_q_0[0]) - 13'(x_q_0[1]) - 13'(x_q_0[2]) + 13'(x_q_0[3]);
      u1_i_1     <= 14'(x_i_0[1]) * 3 - 14'(x_i_0[0]) - 14'(x_i_0[2]) - 14'(x_i_0[3]);
      u1_q_1     <= 14'(x_q_0[1]) * 3 - 14'(x_q_0[0]) - 14'(x_q_0[2]) - 14'(x_q_0[3]);
      x2_i_1     <= x_i_0[2];
      x2_q_1     <= x_q_0[2];
    end
  end

  // Horner step one, multiply
  logic               valid_2;
  logic [1:0]         chan_2;
  logic [7:0]         fraction_2;
  logic signed [20:0] p_i_2;
  logic signed [20:0] p_q_2;
  logic signed [13:0] u1_i_2;
  logic signed [13:0] u1_q_2;
  logic signed [W-1:0] x2_i_2;
  logic signed [W-1:0] x2_q_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2    <= 1'b0;
      chan_2     <= '0;
      fraction_2 <= '0;
      p_i_2      <= '0;
      p_q_2      <= '0;
      u1_i_2     <= '0;
      u1_q_2     <= '0;
      x2_i_2     <= '0;
      x2_q_2     <= '0;
    end else begin
      valid_2    <= valid_1;
      chan_2     <= chan_1;
      fraction_2 <= fraction_1;
      p_i_2      <= u2_i_1 * $signed({1'b0, fraction_1});
      p_q_2      <= u2_q_1 * $signed({1'b0, fraction_1});
      u1_i_2     <= u1_i_1;
      u1_q_2     <= u1_q_1;
      x2_i_2     <= x2_i_1;
      x2_q_2     <= x2_q_1;
    end
  end

  // Horner step one, add
  logic               valid_3;
  logic [1:0]         chan_3;
  logic [7:0]         fraction_3;
  logic signed [14:0] inner_i_3;
  logic signed [14:0] inner_q_3;
  logic signed [W-1:0] x2_i_3;
  logic signed [W-1:0] x2_q_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3    <= 1'b0;
      chan_3     <= '0;
      fraction_3 <= '0;
      inner_i_3  <= '0;
      inner_q_3  <= '0;
      x2_i_3     <= '0;
      x2_q_3     <= '0;
    end else begin
      valid_3    <= valid_2;
      chan_3     <= chan_2;
      fraction_3 <= fraction_2;
      inner_i_3  <= 15'(u1_i_2) + 15'(p_i_2 >>> 8);
      inner_q_3  <= 15'(u1_q_2) + 15'(p_q_2 >>> 8);
      x2_i_3     <= x2_i_2;
      x2_q_3     <= x2_q_2;
    end
  end

  // Horner step two, multiply
  logic               valid_4;
  logic [1:0]         chan_4;
  logic signed [23:0] r_i_4;
  logic signed [23:0] r_q_4;
  logic signed [W-1:0] x2_i_4;
  logic signed [W-1:0] x2_q_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      chan_4  <= '0;
      r_i_4   <= '0;
      r_q_4   <= '0;
      x2_i_4  <= '0;
      x2_q_4  <= '0;
    end else begin
      valid_4 <= valid_3;
      chan_4  <= chan_3;
      r_i_4   <= inner_i_3 * $signed({1'b0, fraction_3});
      r_q_4   <= inner_q_3 * $signed({1'b0, fraction_3});
      x2_i_4  <= x2_i_3;
      x2_q_4  <= x2_q_3;
    end
  end

  // Horner step two, add
  logic signed [14:0] y_i_sum;
  logic signed [14:0] y_q_sum;

  assign y_i_sum = 15'(x2_i_4) + 15'(r_i_4 >>> 9);
  assign y_q_sum = 15'(x2_q_4) + 15'(r_q_4 >>> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
      strobe_chan  <= '0;
      strobe_rail  <= 1'b0;
      strobe_i     <= '0;
      strobe_q     <= '0;
    end else begin
      strobe_valid <= valid_4;
      strobe_chan  <= chan_4;
      strobe_rail  <= rail[chan_4];
      strobe_i     <= y_i_sum[INTERPOLANT_WIDTH-1:0];
      strobe_q     <= y_q_sum[INTERPOLANT_WIDTH-1:0];
    end
  end

  // Gardner detector and soft chip
  localparam int SCALED_WIDTH = INTERPOLANT_WIDTH - SOFT_SHIFT;

  logic signed [INTERPOLANT_WIDTH-1:0] current;
  logic signed [INTERPOLANT_WIDTH-1:0] middle;
  logic signed [INTERPOLANT_WIDTH-1:0] prior;
  logic signed [INTERPOLANT_WIDTH-1:0] detector_now;
  logic signed [SCALED_WIDTH-1:0]      scaled;
  logic [3:0]                          proportional_shift;
  logic [3:0]                          integral_shift;

  assign current            = strobe_rail ? strobe_q : strobe_i;
  assign middle             = strobe_rail ? previous_q[strobe_chan][0] : previous_i[strobe_chan][0];
  assign prior              = strobe_rail ? previous_q[strobe_chan][1] : previous_i[strobe_chan][1];
  assign detector_now       = (current >= prior) ? middle : -middle;
  assign scaled             = SCALED_WIDTH'(current >>> SOFT_SHIFT);
  assign proportional_shift = track[strobe_chan] ? timing_gain[11:8] : timing_gain[3:0];
  assign integral_shift     = track[strobe_chan] ? timing_gain[15:12] : timing_gain[7:4];

  // Leak toward zero while searching
  // The integrator is read at the strobe, one cycle before the loop filter writes it.
  logic signed [INTEGRATOR_WIDTH-1:0] leak_now;

  always_comb begin
    if (track[strobe_chan]) begin
      leak_now = '0;
    end else begin
      leak_now = integrator[strobe_chan] >>> INTEGRATOR_LEAK;
    end
  end

  logic                               detector_valid;
  logic [1:0]                         detector_chan;
  logic signed [27:0]                 detector_integral;
  logic signed [27:0]                 detector_proportional;
  logic signed [INTEGRATOR_WIDTH-1:0] detector_leak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_valid        <= 1'b0;
      detector_chan         <= '0;
      detector_integral     <= '0;
      detector_proportional <= '0;
      detector_leak         <= '0;
      chip_valid            <= 1'b0;
      chip_chan             <= '0;
      chip_rail             <= 1'b0;
      chip_value            <= '0;
    end else begin
      detector_valid        <= strobe_valid;
      detector_chan         <= strobe_chan;
      detector_integral     <= 28'(detector_now) <<< integral_shift;
      detector_proportional <= 28'(detector_now) <<< proportional_shift;
      detector_leak         <= leak_now;
      chip_valid            <= strobe_valid;
      chip_chan             <= strobe_chan;
      chip_rail             <= strobe_rail;
      if (scaled > SCALED_WIDTH'(SOFT_LIMIT)) begin
        chip_value <= SOFT_WIDTH'(SOFT_LIMIT);
      end else if (scaled < -SCALED_WIDTH'(SOFT_LIMIT)) begin
        chip_value <= SOFT_WIDTH'(-SOFT_LIMIT);
      end else begin
        chip_value <= scaled[SOFT_WIDTH-1:0];
      end
    end
  end

  // Loop filter, integral path
  logic signed [27:0]                 integrator_sum;
  logic signed [INTEGRATOR_WIDTH-1:0] integrator_next;

  assign integrator_sum = 28'(integrator[detector_chan]) + detector_integral - 28'(detector_leak);

  always_comb begin
    if (integrator_sum > 28'(2 ** (INTEGRATOR_WIDTH - 1) - 1)) begin
      integrator_next = {1'b0, {(INTEGRATOR_WIDTH - 1){1'b1}}};
    end else if (integrator_sum < -28'(2 ** (INTEGRATOR_WIDTH - 1))) begin
      integrator_next = {1'b1, {(INTEGRATOR_WIDTH - 1){1'b0}}};
    end else begin
      integrator_next = integrator_sum[INTEGRATOR_WIDTH-1:0];
    end
  end

  logic                               filter_valid;
  logic [1:0]                         filter_chan;
  logic signed [INTEGRATOR_WIDTH-1:0] filter_integral;
  logic signed [27:0]                 filter_proportional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid        <= 1'b0;
      filter_chan         <= '0;
      filter_integral     <= '0;
      filter_proportional <= '0;
    end else begin
      filter_valid        <= detector_valid;
      filter_chan         <= detector_chan;
      filter_integral     <= integrator_next;
      filter_proportional <= detector_proportional;
    end
  end

  // Loop filter, proportional path and step limit
  logic signed [28:0] offset_sum;
  logic signed [OFFSET_WIDTH-1:0] offset_limited;

  assign offset_sum = 29'(filter_integral) + 29'(filter_proportional);

  always_comb begin
    if (offset_sum > 29'(2 ** (OFFSET_WIDTH - 1) - 1)) begin
      offset_limited = {1'b0, {(OFFSET_WIDTH - 1){1'b1}}};
    end else if (offset_sum < -29'(2 ** (OFFSET_WIDTH - 1))) begin
      offset_limited = {1'b1, {(OFFSET_WIDTH - 1){1'b0}}};
    end else begin
      offset_limited = offset_sum[OFFSET_WIDTH-1:0];
    end
  end

  logic                           offset_valid;
  logic [1:0]                     offset_chan;
  logic signed [OFFSET_WIDTH-1:0] offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_chan  <= '0;
      offset       <= '0;
    end else begin
      offset_valid <= filter_valid;
      offset_chan  <= filter_chan;
      offset       <= offset_limited;
    end
  end

  // Context banks
  for (genvar c = 0; c < 4; c++) begin : g_context
    logic sample_clk;
    logic rail_clk;
    logic previous_clk;
    logic integrator_clk;
    logic step_clk;

    rxb_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (derotated_valid && derotated_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (sample_clk)
    );

    rxb_clock_gate u_rail_gate (
      .clk         (clk),
      .enable      (valid_4 && chan_4 == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (rail_clk)
    );

    rxb_clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (strobe_valid && strobe_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (previous_clk)
    );

    rxb_clock_gate u_integrator_gate (
      .clk         (clk),
      .enable      (detector_valid && detector_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (integrator_clk)
    );

    rxb_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (offset_valid && offset_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (step_clk)
    );

    logic [ETA_WIDTH-1:0]                eta_bank;
    logic [ETA_WIDTH-1:0]                step_bank;
    logic signed [W-1:0]                 history_i_bank [3];
    logic signed [W-1:0]                 history_q_bank [3];
    logic                                rail_bank;
    logic signed [INTERPOLANT_WIDTH-1:0] previous_i_bank [2];
    logic signed [INTERPOLANT_WIDTH-1:0] previous_q_bank [2];
    logic signed [INTEGRATOR_WIDTH-1:0]  integrator_bank;

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        eta_bank <= '0;
        for (int k = 0; k < 3; k++) begin
          history_i_bank[k] <= '0;
          history_q_bank[k] <= '0;
        end
      end else begin
        eta_bank          <= eta_now - step_now;
        history_i_bank[0] <= derotated_i;
        history_q_bank[0] <= derotated_q;
        history_i_bank[1] <= history_i_bank[0];
        history_q_bank[1] <= history_q_bank[0];
        history_i_bank[2] <= history_i_bank[1];
        history_q_bank[2] <= history_q_bank[1];
      end
    end

    always_ff @(posedge rail_clk or negedge rst_n) begin
      if (!rst_n) begin
        rail_bank <= 1'b0;
      end else begin
        rail_bank <= !rail_bank;
      end
    end

    always_ff @(posedge previous_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_i_bank[0] <= '0;
        previous_q_bank[0] <= '0;
        previous_i_bank[1] <= '0;
        previous_q_bank[1] <= '0;
      end else begin
        previous_i_bank[0] <= strobe_i;
        previous_q_bank[0] <= strobe_q;
        previous_i_bank[1] <= previous_i_bank[0];
        previous_q_bank[1] <= previous_q_bank[0];
      end
    end

    always_ff @(posedge integrator_clk or negedge rst_n) begin
      if (!rst_n) begin
        integrator_bank <= '0;
      end else begin
        integrator_bank <= integrator_next;
      end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_bank <= '0;
      end else begin
        step_bank <= (STEP_NOMINAL + ETA_WIDTH'(offset)) ^ STEP_NOMINAL;
      end
    end

    assign eta[c]        = eta_bank;
    // The bank holds the step XOR its nominal value, so that it resets to zero like every
    // other bank. A two-state simulation that starts in reset, without a falling reset edge
    // for the gated clocks, then still starts at the nominal step.
    assign step[c]       = step_bank ^ STEP_NOMINAL;
    assign rail[c]       = rail_bank;
    assign integrator[c] = integrator_bank;
    for (genvar k = 0; k < 3; k++) begin : g_history
      assign history_i[c][k] = history_i_bank[k];
      assign history_q[c][k] = history_q_bank[k];
    end
    for (genvar k = 0; k < 2; k++) begin : g_previous
      assign previous_i[c][k] = previous_i_bank[k];
      assign previous_q[c][k] = previous_q_bank[k];
    end
  end

endmodule
