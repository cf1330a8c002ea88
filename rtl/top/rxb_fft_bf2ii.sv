// Radix-2 butterfly with a feedback delay line and the trivial -j rotation, the second
// stage of a radix-2^2 pair
//
// It works like rxb_fft_bf2i, but in the second half of every other period the input is
// multiplied by -j before the butterfly. The rotation is done by swapping the rails and
// choosing between add and subtract, so no negation sits in the adder path.
module rxb_fft_bf2ii #(
  parameter int WIDTH = 13,
  parameter int DELAY = 4,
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
  logic                  rotate;
  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;
  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;
  logic signed [WIDTH:0] cross_re;
  logic signed [WIDTH:0] cross_im;
  logic signed [WIDTH:0] plus_re;
  logic signed [WIDTH:0] minus_re;
  logic signed [WIDTH:0] plus_im;
  logic signed [WIDTH:0] minus_im;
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

  assign second_half = position[COUNT_BITS-2];
  assign rotate = position[COUNT_BITS-1];
  assign head_re = line_re[DELAY-1];
  assign head_im = line_im[DELAY-1];
  assign wide_re = {in_re[WIDTH-1], in_re};
  assign wide_im = {in_im[WIDTH-1], in_im};

  // Rail swap for -j
  always_comb begin
    if (rotate) begin
      cross_re = wide_im;
      cross_im = wide_re;
    end else begin
      cross_re = wide_re;
      cross_im = wide_im;
    end
  end

  assign plus_re = head_re + cross_re;
  assign minus_re = head_re - cross_re;
  assign plus_im = head_im + cross_im;
  assign minus_im = head_im - cross_im;

  // Butterfly
  always_comb begin
    if (!second_half) begin
      send_re = head_re;
      send_im = head_im;
      store_re = wide_re;
      store_im = wide_im;
    end else if (rotate) begin
      send_re = plus_re;
      send_im = minus_im;
      store_re = minus_re;
      store_im = plus_im;
    end else begin
      send_re = plus_re;
      send_im = plus_im;
      store_re = minus_re;
      store_im = minus_im;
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
