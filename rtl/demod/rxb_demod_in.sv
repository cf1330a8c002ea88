// The partition's sample input registers each sample, sums it with the two before it of the
// same channel and scales the sum by a power of two chosen from the channel's running level,
// so the loops downstream see roughly the same amplitude whatever the channelizer gain. Each
// channel keeps its last two samples and its level in its own clock-gated bank. The
// restart flag from the top, high while the sample stream is cut, is registered here
// with the samples.
module rxb_demod_in
  import rxb_demod_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    smp_valid,
  input  logic [1:0]              smp_chan,
  input  logic [INPUT_WIDTH-1:0]  smp_i,
  input  logic [INPUT_WIDTH-1:0]  smp_q,
  input  logic                    smp_restart,
  output logic                    restart,
  output logic                    sample_valid,
  output logic [1:0]              sample_chan,
  output logic [SAMPLE_WIDTH-1:0] sample_i,
  output logic [SAMPLE_WIDTH-1:0] sample_q
);

  // Input stage
  logic                          in_valid;
  logic [1:0]                    in_chan;
  logic signed [INPUT_WIDTH-1:0] in_i;
  logic signed [INPUT_WIDTH-1:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chan  <= '0;
      in_i     <= '0;
      in_q     <= '0;
      restart  <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_chan  <= smp_chan;
      in_i     <= smp_i;
      in_q     <= smp_q;
      restart  <= smp_restart;
    end
  end

  // Per-channel context
  logic signed [INPUT_WIDTH-1:0] old_i   [4];
  logic signed [INPUT_WIDTH-1:0] old_q   [4];
  logic signed [INPUT_WIDTH-1:0] older_i [4];
  logic signed [INPUT_WIDTH-1:0] older_q [4];
  logic [LEVEL_WIDTH-1:0]        level   [4];
  logic [LEVEL_WIDTH-1:0]        level_next;

  logic                        sum_valid;
  logic [1:0]                  sum_chan;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic [2:0]                  sum_shift;

  for (genvar c = 0; c < 4; c++) begin : g_context
    logic history_clk;
    logic level_clk;

    rxb_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (in_valid && in_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (history_clk)
    );

    rxb_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (sum_valid && sum_chan == 2'(c)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (level_clk)
    );

    logic signed [INPUT_WIDTH-1:0] old_i_bank;
    logic signed [INPUT_WIDTH-1:0] old_q_bank;
    logic signed [INPUT_WIDTH-1:0] older_i_bank;
    logic signed [INPUT_WIDTH-1:0] older_q_bank;
    logic [LEVEL_WIDTH-1:0]        level_bank;

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        old_i_bank   <= '0;
        old_q_bank   <= '0;
        older_i_bank <= '0;
        older_q_bank <= '0;
      end else begin
        old_i_bank   <= in_i;
        old_q_bank   <= in_q;
        older_i_bank <= old_i_bank;
        older_q_bank <= old_q_bank;
      end
    end

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_bank <= '0;
      end else begin
        level_bank <= level_next;
      end
    end

    assign old_i[c]   = old_i_bank;
    assign old_q[c]   = old_q_bank;
    assign older_i[c] = older_i_bank;
    assign older_q[c] = older_q_bank;
    assign level[c]   = level_bank;
  end

  // Three-sample sum and scale choice
  logic [LEVEL_WIDTH-LEVEL_SHIFT-1:0] mean;
  logic [2:0]                         shift;

  assign mean = level[in_chan][LEVEL_WIDTH-1:LEVEL_SHIFT];

  always_comb begin
    if (mean[13]) begin
      shift = 3'd6;
    end else if (mean[12]) begin
      shift = 3'd5;
    end else if (mean[11]) begin
      shift = 3'd4;
    end else if (mean[10]) begin
      shift = 3'd3;
    end else if (mean[9]) begin
      shift = 3'd2;
    end else if (mean[8]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_chan  <= '0;
      sum_i     <= '0;
      sum_q     <= '0;
      sum_shift <= '0;
    end else begin
      sum_valid <= in_valid;
      sum_chan  <= in_chan;
      sum_i     <= SUM_WIDTH'(in_i) + SUM_WIDTH'(old_i[in_chan]) + SUM_WIDTH'(older_i[in_chan]);
      sum_q     <= SUM_WIDTH'(in_q) + SUM_WIDTH'(old_q[in_chan]) + SUM_WIDTH'(older_q[in_chan]);
      sum_shift <= shift;
    end
  end

  // Level update
  logic [SUM_WIDTH-1:0] magnitude_i;
  logic [SUM_WIDTH-1:0] magnitude_q;

  assign magnitude_i = sum_i[SUM_WIDTH-1] ? SUM_WIDTH'(-sum_i) : SUM_WIDTH'(sum_i);
  assign magnitude_q = sum_q[SUM_WIDTH-1] ? SUM_WIDTH'(-sum_q) : SUM_WIDTH'(sum_q);
  assign level_next  = level[sum_chan] - (level[sum_chan] >> LEVEL_SHIFT)
                     + LEVEL_WIDTH'(magnitude_i) + LEVEL_WIDTH'(magnitude_q);

  // Scale and saturate
  logic signed [SUM_WIDTH-1:0] scaled_i;
  logic signed [SUM_WIDTH-1:0] scaled_q;

  assign scaled_i = sum_i >>> sum_shift;
  assign scaled_q = sum_q >>> sum_shift;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > SUM_WIDTH'(2 ** (SAMPLE_WIDTH - 1) - 1)) begin
      return {1'b0, {(SAMPLE_WIDTH - 1){1'b1}}};
    end else if (value < -SUM_WIDTH'(2 ** (SAMPLE_WIDTH - 1))) begin
      return {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}};
    end else begin
      return value[SAMPLE_WIDTH-1:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_chan  <= '0;
      sample_i     <= '0;
      sample_q     <= '0;
    end else begin
      sample_valid <= sum_valid;
      sample_chan  <= sum_chan;
      sample_i     <= saturate(scaled_i);
      sample_q     <= saturate(scaled_q);
    end
  end

endmodule
