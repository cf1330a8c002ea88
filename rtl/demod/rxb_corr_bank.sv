// CORRELATORS correlators despread one window of 32 soft chips against the
// 16 chip sequences in 16 / CORRELATORS passes of one cycle, and the window must stay unchanged
// until the last pass. Sequence b + 8 is sequence b with its odd chips inverted, so correlators
// come in pairs that share the first adder stage (even and odd chips in groups of eight) and
// differ in the second, which adds or subtracts the odd groups. A tournament keeps the largest
// correlation magnitude, the lower sequence on a tie, and its sign.
module rxb_corr_bank
  import rxb_demod_pkg::*;
#(
  parameter int CORRELATORS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [1:0]                 start_chan,
  input  logic [WINDOW_WIDTH-1:0]    window,
  output logic                       ready,
  output logic                       result_valid,
  output logic [1:0]                 result_chan,
  output logic [3:0]                 result_symbol,
  output logic                       result_negative,
  output logic [MAGNITUDE_WIDTH-1:0] result_magnitude
);

  localparam int PASSES     = 16 / CORRELATORS;
  localparam int PASS_WIDTH = (PASSES > 1) ? $clog2(PASSES) : 1;

  // Pass sequencing
  logic                  busy;
  logic [PASS_WIDTH-1:0] pass_count;
  logic [1:0]            busy_chan;
  logic                  active;
  logic [PASS_WIDTH-1:0] pass_now;
  logic [1:0]            chan_now;
  logic                  first_now;
  logic                  last_now;

  // The pass count rests at zero, so a start needs no select on it
  assign active    = start || busy;
  assign pass_now  = pass_count;
  assign chan_now  = start ? start_chan : busy_chan;
  assign first_now = start;
  assign last_now  = 32'(pass_now) == PASSES - 1;
  assign ready     = !active || last_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      pass_count <= '0;
      busy_chan  <= '0;
    end else begin
      busy       <= active && !last_now;
      pass_count <= (active && !last_now) ? pass_now + 1'b1 : '0;
      busy_chan  <= chan_now;
    end
  end

  // Adder tree, first stage
  localparam int PAIRS = CORRELATORS / 2;

  logic signed [GROUP_WIDTH-1:0] group_sum [PAIRS][4];

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      logic [31:0]                   chips;
      logic signed [GROUP_WIDTH-1:0] term [8];
      chips = CHIP_SEQUENCES[(32'(pass_now) * PAIRS + j) * 32 +: 32];
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 8; k++) begin
          int p;
          p = 16 * (g / 2) + 2 * k + (g % 2);
          if (chips[p]) begin
            term[k] = GROUP_WIDTH'($signed(window[p * SOFT_WIDTH +: SOFT_WIDTH]));
          end else begin
            term[k] = -GROUP_WIDTH'($signed(window[p * SOFT_WIDTH +: SOFT_WIDTH]));
          end
        end
        group_sum[j][g] = ((term[0] + term[1]) + (term[2] + term[3]))
                        + ((term[4] + term[5]) + (term[6] + term[7]));
      end
    end
  end

  logic                          group_valid;
  logic                          group_first;
  logic                          group_last;
  logic [1:0]                    group_chan;
  logic [PASS_WIDTH-1:0]         group_pass;
  logic signed [GROUP_WIDTH-1:0] group_register [PAIRS][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
      group_chan  <= '0;
      group_pass  <= '0;
      for (int j = 0; j < PAIRS; j++) begin
        for (int g = 0; g < 4; g++) begin
          group_register[j][g] <= '0;
        end
      end
    end else begin
      group_valid <= active;
      group_first <= first_now;
      group_last  <= last_now;
      group_chan  <= chan_now;
      group_pass  <= pass_now;
      for (int j = 0; j < PAIRS; j++) begin
        for (int g = 0; g < 4; g++) begin
          group_register[j][g] <= group_sum[j][g];
        end
      end
    end
  end

  // Adder tree, second stage, sequence b then b + 8
  logic                          total_valid;
  logic                          total_first;
  logic                          total_last;
  logic [1:0]                    total_chan;
  logic [PASS_WIDTH-1:0]         total_pass;
  logic signed [TOTAL_WIDTH-1:0] total [CORRELATORS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_first <= 1'b0;
      total_last  <= 1'b0;
      total_chan  <= '0;
      total_pass  <= '0;
      for (int j = 0; j < CORRELATORS; j++) begin
        total[j] <= '0;
      end
    end else begin
      total_valid <= group_valid;
      total_first <= group_first;
      total_last  <= group_last;
      total_chan  <= group_chan;
      total_pass  <= group_pass;
      for (int j = 0; j < PAIRS; j++) begin
        total[2 * j]     <= TOTAL_WIDTH'(group_register[j][0]) + TOTAL_WIDTH'(group_register[j][2])
                          + TOTAL_WIDTH'(group_register[j][1]) + TOTAL_WIDTH'(group_register[j][3]);
        total[2 * j + 1] <= TOTAL_WIDTH'(group_register[j][0]) + TOTAL_WIDTH'(group_register[j][2])
                          - TOTAL_WIDTH'(group_register[j][1]) - TOTAL_WIDTH'(group_register[j][3]);
      end
    end
  end

  // Magnitude and sign
  logic                       magnitude_valid;
  logic                       magnitude_first;
  logic                       magnitude_last;
  logic [1:0]                 magnitude_chan;
  logic [PASS_WIDTH-1:0]      magnitude_pass;
  logic [MAGNITUDE_WIDTH-1:0] magnitude [CORRELATORS];
  logic                       negative  [CORRELATORS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last  <= 1'b0;
      magnitude_chan  <= '0;
      magnitude_pass  <= '0;
      for (int j = 0; j < CORRELATORS; j++) begin
        magnitude[j] <= '0;
        negative[j]  <= 1'b0;
      end
    end else begin
      magnitude_valid <= total_valid;
      magnitude_first <= total_first;
      magnitude_last  <= total_last;
      magnitude_chan  <= total_chan;
      magnitude_pass  <= total_pass;
      for (int j = 0; j < CORRELATORS; j++) begin
        magnitude[j] <= total[j][TOTAL_WIDTH-1] ? MAGNITUDE_WIDTH'(-total[j]) : MAGNITUDE_WIDTH'(total[j]);
        negative[j]  <= total[j][TOTAL_WIDTH-1];
      end
    end
  end

  // Tournament in groups of four
  localparam int FINALISTS = CORRELATORS / 4;

  logic [3:0]                 entrant_symbol    [CORRELATORS];
  logic [MAGNITUDE_WIDTH-1:0] entrant_magnitude [CORRELATORS];
  logic                       entrant_negative  [CORRELATORS];

  always_comb begin
    for (int j = 0; j < CORRELATORS; j++) begin
      entrant_symbol[j]    = 4'(32'(magnitude_pass) * PAIRS + j / 2 + 8 * (j % 2));
      entrant_magnitude[j] = magnitude[j];
      entrant_negative[j]  = negative[j];
    end
    for (int span = 1; span < 4; span = span * 2) begin
      for (int j = 0; j < CORRELATORS; j = j + 2 * span) begin
        if (entrant_magnitude[j + span] > entrant_magnitude[j]
            || (entrant_magnitude[j + span] == entrant_magnitude[j]
                && entrant_symbol[j + span] < entrant_symbol[j])) begin
          entrant_symbol[j]    = entrant_symbol[j + span];
          entrant_magnitude[j] = entrant_magnitude[j + span];
          entrant_negative[j]  = entrant_negative[j + span];
        end
      end
    end
  end

  logic                       finalist_valid;
  logic                       finalist_first;
  logic                       finalist_last;
  logic [1:0]                 finalist_chan;
  logic [3:0]                 finalist_symbol    [FINALISTS];
  logic [MAGNITUDE_WIDTH-1:0] finalist_magnitude [FINALISTS];
  logic                       finalist_negative  [FINALISTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalist_valid <= 1'b0;
      finalist_first <= 1'b0;
      finalist_last  <= 1'b0;
      finalist_chan  <= '0;
      for (int f = 0; f < FINALISTS; f++) begin
        finalist_symbol[f]    <= '0;
        finalist_magnitude[f] <= '0;
        finalist_negative[f]  <= 1'b0;
      end
    end else begin
      finalist_valid <= magnitude_valid;
      finalist_first <= magnitude_first;
      finalist_last  <= magnitude_last;
      finalist_chan  <= magnitude_chan;
      for (int f = 0; f < FINALISTS; f++) begin
        finalist_symbol[f]    <= entrant_symbol[4 * f];
        finalist_magnitude[f] <= entrant_magnitude[4 * f];
        finalist_negative[f]  <= entrant_negative[4 * f];
      end
    end
  end

  // Tournament among the finalists
  logic [3:0]                 winner_symbol    [FINALISTS];
  logic [MAGNITUDE_WIDTH-1:0] winner_magnitude [FINALISTS];
  logic                       winner_negative  [FINALISTS];

  always_comb begin
    for (int f = 0; f < FINALISTS; f++) begin
      winner_symbol[f]    = finalist_symbol[f];
      winner_magnitude[f] = finalist_magnitude[f];
      winner_negative[f]  = finalist_negative[f];
    end
    for (int span = 1; span < FINALISTS; span = span * 2) begin
      for (int f = 0; f < FINALISTS; f = f + 2 * span) begin
        if (winner_magnitude[f + span] > winner_magnitude[f]
            || (winner_magnitude[f + span] == winner_magnitude[f]
                && winner_symbol[f + span] < winner_symbol[f])) begin
          winner_symbol[f]    = winner_symbol[f + span];
          winner_magnitude[f] = winner_magnitude[f + span];
          winner_negative[f]  = winner_negative[f + span];
        end
      end
    end
  end

  // Tournament across passes
  logic [3:0]                 best_symbol;
  logic [MAGNITUDE_WIDTH-1:0] best_magnitude;
  logic                       best_negative;
  logic                       take_winner;
  logic [3:0]                 merged_symbol;
  logic [MAGNITUDE_WIDTH-1:0] merged_magnitude;
  logic                       merged_negative;

  assign take_winner      = finalist_first || winner_magnitude[0] > best_magnitude
                         || (winner_magnitude[0] == best_magnitude && winner_symbol[0] < best_symbol);
  assign merged_symbol    = take_winner ? winner_symbol[0] : best_symbol;
  assign merged_magnitude = take_winner ? winner_magnitude[0] : best_magnitude;
  assign merged_negative  = take_winner ? winner_negative[0] : best_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_symbol      <= '0;
      best_magnitude   <= '0;
      best_negative    <= 1'b0;
      result_valid     <= 1'b0;
      result_chan      <= '0;
      result_symbol    <= '0;
      result_negative  <= 1'b0;
      result_magnitude <= '0;
    end else begin
      if (finalist_valid) begin
        best_symbol    <= merged_symbol;
        best_magnitude <= merged_magnitude;
        best_negative  <= merged_negative;
      end
      result_valid <= finalist_valid && finalist_last;
      result_chan  <= finalist_chan;
      if (finalist_valid && finalist_last) begin
        result_symbol    <= merged_symbol;
        result_magnitude <= merged_magnitude;
        result_negative  <= merged_negative;
      end
    end
  end

endmodule
