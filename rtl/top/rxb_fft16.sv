// 16-point radix-2^2 single-path delay-feedback FFT, one item per cycle at most
//
// Two butterfly pairs with feedback delays 8, 4, 2 and 1 and one twiddle multiplier between
// them transform each block of 16 branch outputs. Every stage advances only on a valid item,
// so gaps in the input are allowed. Bins leave in bit-reversed order with their index, and an
// item leaves when the input 15 items later has arrived.
module rxb_fft16 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic               out_valid,
  output logic [3:0]         out_bin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic               valid_stage1;
  logic               valid_stage2;
  logic               valid_partial;
  logic               valid_product;
  logic               valid_twiddled;
  logic               valid_stage3;
  logic signed [12:0] stage1_re;
  logic signed [12:0] stage1_im;
  logic signed [13:0] stage2_re;
  logic signed [13:0] stage2_im;
  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_im;
  logic signed [13:0] twiddled_re;
  logic signed [13:0] twiddled_im;
  logic signed [14:0] stage3_re;
  logic signed [14:0] stage3_im;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_twiddled <= 1'b0;
      valid_stage3 <= 1'b0;
    end else begin
      valid_stage1 <= in_valid;
      valid_stage2 <= valid_stage1;
      valid_partial <= valid_stage2;
      valid_product <= valid_partial;
      valid_twiddled <= valid_product;
      valid_stage3 <= valid_twiddled;
    end
  end

  // First pair
  rxb_fft_bf2i #(
    .WIDTH      (12),
    .DELAY      (8),
    .COUNT_BITS (4),
    .START      (4'd0)
  ) u_stage1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_re    (in_re),
    .in_im    (in_im),
    .out_re   (stage1_re),
    .out_im   (stage1_im)
  );

  rxb_fft_bf2ii #(
    .WIDTH      (13),
    .DELAY      (4),
    .COUNT_BITS (4),
    .START      (4'd8)
  ) u_stage2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (valid_stage1),
    .in_re    (stage1_re),
    .in_im    (stage1_im),
    .out_re   (stage2_re),
    .out_im   (stage2_im)
  );

  // Twiddle multiply
  rxb_fft_twiddle u_twiddle (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (valid_stage1),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  rxb_fft_cmul u_multiply (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .out_re     (twiddled_re),
    .out_im     (twiddled_im)
  );

  // Second pair
  rxb_fft_bf2i #(
    .WIDTH      (14),
    .DELAY      (2),
    .COUNT_BITS (2),
    .START      (2'd0)
  ) u_stage3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (valid_twiddled),
    .in_re    (twiddled_re),
    .in_im    (twiddled_im),
    .out_re   (stage3_re),
    .out_im   (stage3_im)
  );

  rxb_fft_bf2ii #(
    .WIDTH      (15),
    .DELAY      (1),
    .COUNT_BITS (2),
    .START      (2'd2)
  ) u_stage4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (valid_stage3),
    .in_re    (stage3_re),
    .in_im    (stage3_im),
    .out_re   (out_re),
    .out_im   (out_im)
  );

  // Bin index and start-up
  // The first 15 items after reset belong to no block, so they are held back until the
  // position counter has passed the end of that partial block.
  logic [3:0] position;
  logic       primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd1;
      primed <= 1'b0;
      out_valid <= 1'b0;
      out_bin <= '0;
    end else begin
      out_valid <= valid_stage3 & primed;
      if (valid_stage3) begin
        position <= position + 4'd1;
        out_bin <= {position[0], position[1], position[2], position[3]};
      end
      if (valid_stage3 && position == 4'd15) begin
        primed <= 1'b1;
      end
    end
  end

endmodule
