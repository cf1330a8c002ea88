// Twiddle table between the two radix-2^2 stage pairs, stepped once per item
module rxb_fft_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  output logic signed [11:0] twiddle_re,
  output logic signed [11:0] twiddle_im
);

  logic [3:0]         position;
  logic signed [11:0] next_real;
  logic signed [11:0] next_imag;

  // W16^e with e = (position mod 4) times (2 bit 2 + bit 3), scaled by 1024
  always_comb begin
    case (position)
      4'd0: next_real = 12'sd1024;
      4'd1: next_real = 12'sd1024;
      4'd2: next_real = 12'sd1024;
      4'd3: next_real = 12'sd1024;
      4'd4: next_real = 12'sd1024;
      4'd5: next_real = 12'sd724;
      4'd6: next_real = 12'sd0;
      4'd7: next_real = -12'sd724;
      4'd8: next_real = 12'sd1024;
      4'd9: next_real = 12'sd946;
      4'd10: next_real = 12'sd724;
      4'd11: next_real = 12'sd392;
      4'd12: next_real = 12'sd1024;
      4'd13: next_real = 12'sd392;
      4'd14: next_real = -12'sd724;
      4'd15: next_real = -12'sd946;
      default: next_real = 12'sd0;
    endcase
  end

  always_comb begin
    case (position)
      4'd0: next_imag = 12'sd0;
      4'd1: next_imag = 12'sd0;
      4'd2: next_imag = 12'sd0;
      4'd3: next_imag = 12'sd0;
      4'd4: next_imag = 12'sd0;
      4'd5: next_imag = -12'sd724;
      4'd6: next_imag = -12'sd1024;
      4'd7: next_imag = -12'sd724;
      4'd8: next_imag = 12'sd0;
      4'd9: next_imag = -12'sd392;
      4'd10: next_imag = -12'sd724;
      4'd11: next_imag = -12'sd946;
      4'd12: next_imag = 12'sd0;
      4'd13: next_imag = -12'sd946;
      4'd14: next_imag = -12'sd724;
      4'd15: next_imag = 12'sd392;
      default: next_imag = 12'sd0;
    endcase
  end

  // Position 4 at reset matches the item that leaves the second stage first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd4;
      twiddle_re <= '0;
      twiddle_im <= '0;
    end else if (advance) begin
      position <= position + 4'd1;
      twiddle_re <= next_real;
      twiddle_im <= next_imag;
    end
  end

endmodule
