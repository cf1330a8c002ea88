// Radix-2 butterfly with a feedback delay line, the first stage of a radix-2^2 pair
//
// During the first DELAY items of each period the input is stored and the stored differences
// of the previous period are sent. During the second DELAY items the stage sends the sum of
// the stored item and the input and stores their difference. Every register here moves only
// on an input item, so the stage runs on a clock gated by in_valid.
module rxb_fft_bf2i #(
  parameter int WIDTH = 12,
  parameter int DELAY = 8,
  parameter int COUNT_BITS = 4,
  parameter logic [COUNT_BITS-1:0] START = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic                  stage_clk;
  logic                  stage_enable;
  logic [COUNT_BITS-1:0] position;
  logic                  second_half;
  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;
  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;
  logic signed [WIDTH:0] send_re;
  logic signed [WIDTH:0] send_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;

  assign stage_enable = in_valid;

  rxb_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (stage_clk)
  );

  assign second_half = position[COUNT_BITS-1];
  assign head_re = line_re[DELAY-1];
  assign head_im = line_im[DELAY-1];
  assign wide_re = {in_re[WIDTH-1], in_re};
  assign wide_im = {in_im[WIDTH-1], in_im};

  // Butterfly
  always_comb begin
    if (second_half) begin
      send_re = head_re + wide_re;
      send_im = head_im + wide_im;
      store_re = head_re - wide_re;
      store_im = head_im - wide_im;
    end else begin
      send_re = head_re;
      send_im = head_im;
      store_re = wide_re;
      store_im = wide_im;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
      out_re <= '0;
      out_im <= '0;
      for (int k = 0; k < DELAY; k++) begin
        line_re[k] <= '0;
        line_im[k] <= '0;
      end
    end else begin
      position <= position + 1'b1;
      out_re <= send_re;
      out_im <= send_im;
      line_re[0] <= store_re;
      line_im[0] <= store_im;
      for (int k = 1; k < DELAY; k++) begin
        line_re[k] <= line_re[k - 1];
        line_im[k] <= line_im[k - 1];
      end
    end
  end

endmodule
