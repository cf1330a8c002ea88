// ADC pin registers, FIFO write request and the overflow counter (adc_clk)
//
// Nothing here that reaches the FIFO's words has an asynchronous clear, since the
// words and their clock gates run on through every reset: the pin registers have
// no reset, and the write request comes from two synchronizers without a reset,
// one for the ADC reset and one for the FIFO read side's state, which is low from
// its reset until it has seen the write side clear. The
// request therefore only ever changes on an adc_clk edge. Two pin stages match
// the synchronizer's two, so the last sample written is the one on the pins at the
// last rising edge before adc_rst_n falls.
module rxb_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_cleared,
  input  logic [9:0]  adc_data_i,
  input  logic [9:0]  adc_data_q,
  input  logic        fifo_full,
  output logic        write_valid,
  output logic [19:0] write_data,
  output logic        write_clear,
  output logic [31:0] overflow_gray
);

  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [9:0]  held_i;
  logic [9:0]  held_q;
  logic        adc_run;
  logic        read_cleared_seen;
  logic [31:0] overflow_count;

  // pin registers
  always_ff @(posedge clk) begin
    sample_i <= adc_data_i;
    sample_q <= adc_data_q;
    held_i   <= sample_i;
    held_q   <= sample_q;
  end

  // reset states
  rxb_synchronizer u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (adc_run)
  );

  rxb_synchronizer u_read_cleared_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_cleared),
    .q     (read_cleared_seen)
  );

  assign write_valid = adc_run && read_cleared_seen;
  assign write_data  = {held_q, held_i};

  // The FIFO clears its write pointer one edge after this rises, and its read side
  // sees it through three flops.
  always_ff @(posedge clk) begin
    write_clear <= !write_valid;
  end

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
