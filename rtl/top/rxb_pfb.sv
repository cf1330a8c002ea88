// Half-bin rotation and commutated polyphase FIR of the channelizer
//
// Every sample is first rotated by exp(-j pi n / 16) so that the odd-stacked channel grid
// falls on the FFT bins. The FIR then forms branch n mod 16 of the 64-tap prototype from
// the new sample and the samples 16, 32 and 48 back. Because the branches are visited in
// turn, their 48 stored samples form one shift register that moves only on a valid sample.
module rxb_pfb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [9:0]  in_i,
  input  logic signed [9:0]  in_q,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  // Input register and rotation table
  logic              sample_valid;
  logic signed [9:0] sample_i;
  logic signed [9:0] sample_q;
  logic [4:0]        rotation_index;
  logic signed [11:0] next_cosine;
  logic signed [11:0] next_sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  always_comb begin
    case (rotation_index)
      5'd0: next_cosine = 12'sd1024;
      5'd1: next_cosine = 12'sd1004;
      5'd2: next_cosine = 12'sd946;
      5'd3: next_cosine = 12'sd851;
      5'd4: next_cosine = 12'sd724;
      5'd5: next_cosine = 12'sd569;
      5'd6: next_cosine = 12'sd392;
      5'd7: next_cosine = 12'sd200;
      5'd8: next_cosine = 12'sd0;
      5'd9: next_cosine = -12'sd200;
      5'd10: next_cosine = -12'sd392;
      5'd11: next_cosine = -12'sd569;
      5'd12: next_cosine = -12'sd724;
      5'd13: next_cosine = -12'sd851;
      5'd14: next_cosine = -12'sd946;
      5'd15: next_cosine = -12'sd1004;
      5'd16: next_cosine = -12'sd1024;
      5'd17: next_cosine = -12'sd1004;
      5'd18: next_cosine = -12'sd946;
      5'd19: next_cosine = -12'sd851;
      5'd20: next_cosine = -12'sd724;
      5'd21: next_cosine = -12'sd569;
      5'd22: next_cosine = -12'sd392;
      5'd23: next_cosine = -12'sd200;
      5'd24: next_cosine = 12'sd0;
      5'd25: next_cosine = 12'sd200;
      5'd26: next_cosine = 12'sd392;
      5'd27: next_cosine = 12'sd569;
      5'd28: next_cosine = 12'sd724;
      5'd29: next_cosine = 12'sd851;
      5'd30: next_cosine = 12'sd946;
      5'd31: next_cosine = 12'sd1004;
      default: next_cosine = 12'sd0;
    endcase
  end

  always_comb begin
    case (rotation_index)
      5'd0: next_sine = 12'sd0;
      5'd1: next_sine = 12'sd200;
      5'd2: next_sine = 12'sd392;
      5'd3: next_sine = 12'sd569;
      5'd4: next_sine = 12'sd724;
      5'd5: next_sine = 12'sd851;
      5'd6: next_sine = 12'sd946;
      5'd7: next_sine = 12'sd1004;
      5'd8: next_sine = 12'sd1024;
      5'd9: next_sine = 12'sd1004;
      5'd10: next_sine = 12'sd946;
      5'd11: next_sine = 12'sd851;
      5'd12: next_sine = 12'sd724;
      5'd13: next_sine = 12'sd569;
      5'd14: next_sine = 12'sd392;
      5'd15: next_sine = 12'sd200;
      5'd16: next_sine = 12'sd0;
      5'd17: next_sine = -12'sd200;
      5'd18: next_sine = -12'sd392;
      5'd19: next_sine = -12'sd569;
      5'd20: next_sine = -12'sd724;
      5'd21: next_sine = -12'sd851;
      5'd22: next_sine = -12'sd946;
      5'd23: next_sine = -12'sd1004;
      5'd24: next_sine = -12'sd1024;
      5'd25: next_sine = -12'sd1004;
      5'd26: next_sine = -12'sd946;
      5'd27: next_sine = -12'sd851;
      5'd28: next_sine = -12'sd724;
      5'd29: next_sine = -12'sd569;
      5'd30: next_sine = -12'sd392;
      5'd31: next_sine = -12'sd200;
      default: next_sine = 12'sd0;
    endcase
  end

  // The table entry is registered every cycle for the next sample to arrive, so it lines up
  // with the sample register without an enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      cosine <= '0;
      sine <= '0;
      rotation_index <= '0;
    end else begin
      sample_valid <= in_valid;
      sample_i <= in_i;
      sample_q <= in_q;
      cosine <= next_cosine;
      sine <= next_sine;
      if (in_valid) begin
        rotation_index <= rotation_index + 5'd1;
      end
    end
  end

  // Rotation products
  logic              product_valid;
  logic signed [20:0] product_ic;
  logic signed [20:0] product_qs;
  logic signed [20:0] product_qc;
  logic signed [20:0] product_is;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_valid <= sample_valid;
      product_ic <= sample_i * cosine;
      product_qs <= sample_q * sine;
      product_qc <= sample_q * cosine;
      product_is <= sample_i * sine;
    end
  end

  // Rotation sums, rounded
  logic signed [20:0] rotated_sum_i;
  logic signed [20:0] rotated_sum_q;
  logic               rotated_valid;
  logic signed [10:0] rotated_i;
  logic signed [10:0] rotated_q;

  assign rotated_sum_i = product_ic + product_qs + 21'sd512;
  assign rotated_sum_q = product_qc - product_is + 21'sd512;

  // Branch coefficients
  logic [3:0]         branch;
  logic signed [11:0] next_coefficient [4];
  logic signed [11:0] coefficient [4];

  always_comb begin
    case (branch)
      4'd0: next_coefficient[0] = 12'sd85;
      4'd1: next_coefficient[0] = 12'sd16;
      4'd2: next_coefficient[0] = -12'sd37;
      4'd3: next_coefficient[0] = -12'sd77;
      4'd4: next_coefficient[0] = -12'sd104;
      4'd5: next_coefficient[0] = -12'sd119;
      4'd6: next_coefficient[0] = -12'sd125;
      4'd7: next_coefficient[0] = -12'sd123;
      4'd8: next_coefficient[0] = -12'sd115;
      4'd9: next_coefficient[0] = -12'sd103;
      4'd10: next_coefficient[0] = -12'sd88;
      4'd11: next_coefficient[0] = -12'sd73;
      4'd12: next_coefficient[0] = -12'sd57;
      4'd13: next_coefficient[0] = -12'sd42;
      4'd14: next_coefficient[0] = -12'sd30;
      4'd15: next_coefficient[0] = -12'sd19;
      default: next_coefficient[0] = 12'sd0;
    endcase
  end

  always_comb begin
    case (branch)
      4'd0: next_coefficient[1] = 12'sd1826;
      4'd1: next_coefficient[1] = 12'sd1801;
      4'd2: next_coefficient[1] = 12'sd1751;
      4'd3: next_coefficient[1] = 12'sd1678;
      4'd4: next_coefficient[1] = 12'sd1585;
      4'd5: next_coefficient[1] = 12'sd1474;
      4'd6: next_coefficient[1] = 12'sd1349;
      4'd7: next_coefficient[1] = 12'sd1212;
      4'd8: next_coefficient[1] = 12'sd1069;
      4'd9: next_coefficient[1] = 12'sd923;
      4'd10: next_coefficient[1] = 12'sd777;
      4'd11: next_coefficient[1] = 12'sd636;
      4'd12: next_coefficient[1] = 12'sd502;
      4'd13: next_coefficient[1] = 12'sd378;
      4'd14: next_coefficient[1] = 12'sd266;
      4'd15: next_coefficient[1] = 12'sd168;
      default: next_coefficient[1] = 12'sd0;
    endcase
  end

  always_comb begin
    case (branch)
      4'd0: next_coefficient[2] = 12'sd168;
      4'd1: next_coefficient[2] = 12'sd266;
      4'd2: next_coefficient[2] = 12'sd378;
      4'd3: next_coefficient[2] = 12'sd502;
      4'd4: next_coefficient[2] = 12'sd636;
      4'd5: next_coefficient[2] = 12'sd777;
      4'd6: next_coefficient[2] = 12'sd923;
      4'd7: next_coefficient[2] = 12'sd1069;
      4'd8: next_coefficient[2] = 12'sd1212;
      4'd9: next_coefficient[2] = 12'sd1349;
      4'd10: next_coefficient[2] = 12'sd1474;
      4'd11: next_coefficient[2] = 12'sd1585;
      4'd12: next_coefficient[2] = 12'sd1678;
      4'd13: next_coefficient[2] = 12'sd1751;
      4'd14: next_coefficient[2] = 12'sd1801;
      4'd15: next_coefficient[2] = 12'sd1826;
      default: next_coefficient[2] = 12'sd0;
    endcase
  end

  always_comb begin
    case (branch)
      4'd0: next_coefficient[3] = -12'sd19;
      4'd1: next_coefficient[3] = -12'sd30;
      4'd2: next_coefficient[3] = -12'sd42;
      4'd3: next_coefficient[3] = -12'sd57;
      4'd4: next_coefficient[3] = -12'sd73;
      4'd5: next_coefficient[3] = -12'sd88;
      4'd6: next_coefficient[3] = -12'sd103;
      4'd7: next_coefficient[3] = -12'sd115;
      4'd8: next_coefficient[3] = -12'sd123;
      4'd9: next_coefficient[3] = -12'sd125;
      4'd10: next_coefficient[3] = -12'sd119;
      4'd11: next_coefficient[3] = -12'sd104;
      4'd12: next_coefficient[3] = -12'sd77;
      4'd13: next_coefficient[3] = -12'sd37;
      4'd14: next_coefficient[3] = 12'sd16;
      4'd15: next_coefficient[3] = 12'sd85;
      default: next_coefficient[3] = 12'sd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_i <= '0;
      rotated_q <= '0;
      branch <= '0;
      for (int t = 0; t < 4; t++) begin
        coefficient[t] <= '0;
      end
    end else begin
      rotated_valid <= product_valid;
      rotated_i <= rotated_sum_i[20:10];
      rotated_q <= rotated_sum_q[20:10];
      for (int t = 0; t < 4; t++) begin
        coefficient[t] <= next_coefficient[t];
      end
      if (product_valid) begin
        branch <= branch + 4'd1;
      end
    end
  end

  // 48-sample delay line
  logic              line_clk;
  logic              line_enable;
  logic signed [10:0] line_i [48];
  logic signed [10:0] line_q [48];

  assign line_enable = rotated_valid;

  rxb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 48; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else begin
      line_i[0] <= rotated_i;
      line_q[0] <= rotated_q;
      for (int k = 1; k < 48; k++) begin
        line_i[k] <= line_i[k - 1];
        line_q[k] <= line_q[k - 1];
      end
    end
  end

  // Tap products
  // Each product is formed from two half-width partial products in one stage and
  // their sum in the next, because a whole 11 x 12 multiply missed 8.5 ns at the
  // slow corner after placement.
  logic signed [10:0] tap_i [4];
  logic signed [10:0] tap_q [4];
  logic               partial_valid;
  logic signed [16:0] partial_high_i [4];
  logic signed [16:0] partial_high_q [4];
  logic signed [17:0] partial_low_i [4];
  logic signed [17:0] partial_low_q [4];
  logic               tap_valid;
  logic signed [21:0] tap_product_i [4];
  logic signed [21:0] tap_product_q [4];

  assign tap_i[0] = rotated_i;
  assign tap_q[0] = rotated_q;
  assign tap_i[1] = line_i[15];
  assign tap_q[1] = line_q[15];
  assign tap_i[2] = line_i[31];
  assign tap_q[2] = line_q[31];
  assign tap_i[3] = line_i[47];
  assign tap_q[3] = line_q[47];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        partial_high_i[t] <= '0;
        partial_high_q[t] <= '0;
        partial_low_i[t] <= '0;
        partial_low_q[t] <= '0;
      end
    end else begin
      partial_valid <= rotated_valid;
      for (int t = 0; t < 4; t++) begin
        partial_high_i[t] <= tap_i[t] * $signed(coefficient[t][11:6]);
        partial_high_q[t] <= tap_q[t] * $signed(coefficient[t][11:6]);
        partial_low_i[t] <= tap_i[t] * $signed({1'b0, coefficient[t][5:0]});
        partial_low_q[t] <= tap_q[t] * $signed({1'b0, coefficient[t][5:0]});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        tap_product_i[t] <= '0;
        tap_product_q[t] <= '0;
      end
    end else begin
      tap_valid <= partial_valid;
      for (int t = 0; t < 4; t++) begin
        tap_product_i[t] <= (22'(partial_high_i[t]) <<< 6) + 22'(partial_low_i[t]);
        tap_product_q[t] <= (22'(partial_high_q[t]) <<< 6) + 22'(partial_low_q[t]);
      end
    end
  end

  // Pair sums, rounding constant in the first
  logic               pair_valid;
  logic signed [21:0] pair_low_i;
  logic signed [21:0] pair_low_q;
  logic signed [21:0] pair_high_i;
  logic signed [21:0] pair_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_low_i <= '0;
      pair_low_q <= '0;
      pair_high_i <= '0;
      pair_high_q <= '0;
    end else begin
      pair_valid <= tap_valid;
      pair_low_i <= tap_product_i[0] + tap_product_i[1] + 22'sd512;
      pair_low_q <= tap_product_q[0] + tap_product_q[1] + 22'sd512;
      pair_high_i <= tap_product_i[2] + tap_product_i[3];
      pair_high_q <= tap_product_q[2] + tap_product_q[3];
    end
  end

  // Branch output
  logic signed [21:0] branch_sum_i;
  logic signed [21:0] branch_sum_q;

  assign branch_sum_i = pair_low_i + pair_high_i;
  assign branch_sum_q = pair_low_q + pair_high_q;

  // The widths above hold the worst case of the coefficient table exactly, and the largest
  // branch gain keeps the sum within 12 bits after the shift, so nothing saturates here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= pair_valid;
      out_i <= branch_sum_i[21:10];
      out_q <= branch_sum_q[21:10];
    end
  end

endmodule
