// Complex multiplier by a twiddle factor scaled by 1024, partial products, products and sums in separate stages
module rxb_fft_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  input  logic signed [11:0] twiddle_re,
  input  logic signed [11:0] twiddle_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  logic signed [19:0] partial_high_rr;
  logic signed [19:0] partial_high_ii;
  logic signed [19:0] partial_high_ri;
  logic signed [19:0] partial_high_ir;
  logic signed [20:0] partial_low_rr;
  logic signed [20:0] partial_low_ii;
  logic signed [20:0] partial_low_ri;
  logic signed [20:0] partial_low_ir;
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  // Partial products
  // The twiddle is split into halves because a whole 14 x 12 multiply missed 8.5 ns
  // at the slow corner after placement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high_rr <= '0;
      partial_high_ii <= '0;
      partial_high_ri <= '0;
      partial_high_ir <= '0;
      partial_low_rr <= '0;
      partial_low_ii <= '0;
      partial_low_ri <= '0;
      partial_low_ir <= '0;
    end else begin
      partial_high_rr <= in_re * $signed(twiddle_re[11:6]);
      partial_high_ii <= in_im * $signed(twiddle_im[11:6]);
      partial_high_ri <= in_re * $signed(twiddle_im[11:6]);
      partial_high_ir <= in_im * $signed(twiddle_re[11:6]);
      partial_low_rr <= in_re * $signed({1'b0, twiddle_re[5:0]});
      partial_low_ii <= in_im * $signed({1'b0, twiddle_im[5:0]});
      partial_low_ri <= in_re * $signed({1'b0, twiddle_im[5:0]});
      partial_low_ir <= in_im * $signed({1'b0, twiddle_re[5:0]});
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
    end else begin
      product_rr <= (24'(partial_high_rr) <<< 6) + 24'(partial_low_rr);
      product_ii <= (24'(partial_high_ii) <<< 6) + 24'(partial_low_ii);
      product_ri <= (24'(partial_high_ri) <<< 6) + 24'(partial_low_ri);
      product_ir <= (24'(partial_high_ir) <<< 6) + 24'(partial_low_ir);
    end
  end

  // Rounded sums
  // Inputs stay below 7140 in magnitude, so 24 bits hold every product and sum exactly.
  assign sum_re = product_rr - product_ii + 24'sd512;
  assign sum_im = product_ri + product_ir + 24'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= sum_re[23:10];
      out_im <= sum_im[23:10];
    end
  end

endmodule
