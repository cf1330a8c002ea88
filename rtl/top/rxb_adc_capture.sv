// ADC pin registers, FIFO write request and the overflow counter (adc_clk)
module rxb_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic [9:0]  adc_data_i,
  input  logic [9:0]  adc_data_q,
  input  logic        fifo_full,
  output logic        write_valid,
  output logic [19:0] write_data,
  output logic        core_in_reset,
  output logic [31:0] overflow_gray
);

  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [31:0] overflow_count;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= adc_data_i;
      sample_q <= adc_data_q;
    end
  end

  // core reset state
  rxb_synchronizer #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  assign write_valid = !core_in_reset;
  assign write_data  = {sample_q, sample_i};

  // overflow counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (write_valid && fifo_full) begin
      overflow_count <= overflow_count + 32'd1;
    end
  end

  // The count moves by at most one per cycle, so its registered Gray code changes
  // in one bit at a time and can be sampled from another clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_gray <= '0;
    end else begin
      overflow_gray <= overflow_count ^ (overflow_count >> 1);
    end
  end

endmodule
