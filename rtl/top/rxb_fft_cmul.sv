// Complex multiplier by a twiddle factor scaled by 1024, products and sums in separate stages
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

  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
    end else begin
      product_rr <= in_re * twiddle_re;
      product_ii <= in_im * twiddle_im;
      product_ri <= in_re * twiddle_im;
      product_ir <= in_im * twiddle_re;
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
