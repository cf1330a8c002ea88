// Eight-entry sample FIFO from adc_clk to clk with Gray pointers.
//
// The write side has no asynchronous clear, because its pointer decodes the clock-gate
// enables of the words, which run on through every reset. It writes nothing while the
// capture logic's write request is low, and clears its pointer one edge after
// write_clear rises, so the pointer's jump to zero leaves an adc_clk period after the
// clear. Both cross to clk through three flops, so the read side sees every write
// before the clear and the clear before the jump.
//
// The read side is cleared with the core. read_cleared is then low until the read
// side has seen write_clear rise, and the write side writes nothing while it sees
// read_cleared low, so it always clears after a core reset, however short. The read
// side holds (pointer at zero, no pop) until it has seen write_clear rise and fall and
// for two more clk edges, by which time the cleared pointer has reached it. It holds
// the same way through every later clear, such as the ADC reset's. The read side
// therefore never takes the write side's old pointer, or its jump to zero, for new
// entries. read_hold tells the partitions that the sample stream is cut.
module rxb_adc_fifo (
  input  logic        write_clk,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [19:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  output logic        read_valid,
  output logic [19:0] read_data,
  output logic        read_hold,
  output logic        read_cleared
);

  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_seen;
  logic        push;
  logic [19:0] entry_data[8];

  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_seen;
  logic        write_clear_synced;
  logic        write_clear_seen;
  logic        clear_observed;
  logic [1:0]  settle;
  logic        empty;
  logic        pop;

  // write pointer
  rxb_gray_sync u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .gray  (read_gray),
    .seen  (read_gray_seen)
  );

  assign full              = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign push              = write_valid && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear && !write_valid) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        gated_clk;
    logic [19:0] data;

    // Storage without reset: the gate opens only for a write.
    rxb_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_binary[2:0] == 3'(k)),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_data;
    end

    assign entry_data[k] = data;
  end

  // read side hold
  rxb_synchronizer #(.RESET_VALUE(1'b0)) u_write_clear_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_clear),
    .q     (write_clear_synced)
  );

  // A third stage, as the write pointer has
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_clear_seen <= 1'b0;
    end else begin
      write_clear_seen <= write_clear_synced;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      clear_observed <= 1'b0;
      settle         <= '0;
    end else if (write_clear_seen) begin
      clear_observed <= 1'b1;
      settle         <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign read_hold    = !clear_observed || write_clear_seen || settle != 2'd0;
  assign read_cleared = clear_observed;

  // read pointer

  rxb_gray_sync u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .gray  (write_gray),
    .seen  (write_gray_seen)
  );

  assign empty            = read_gray == write_gray_seen;
  assign pop              = !empty && !read_hold;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_hold) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // output register
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= pop;
      read_data  <= entry_data[read_binary[2:0]];
    end
  end

endmodule
