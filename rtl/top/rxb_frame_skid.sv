// Four-word upload skid buffer of one partition, with the frm_ready credit
module rxb_frame_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frm_valid,
  input  logic        frm_last,
  input  logic [31:0] frm_data,
  output logic        frm_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_last,
  output logic [31:0] head_data
);

  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  ready_history;
  logic [2:0]  in_flight;
  logic [32:0] entry[4];

  // storage
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        gated_clk;
    logic [32:0] data;

    // Storage without reset: the gate stays closed during reset.
    rxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (frm_valid && write_index == 2'(k)),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {frm_last, frm_data};
    end

    assign entry[k] = data;
  end

  assign head_valid = count != 3'd0;
  assign head_last  = entry[read_index][32];
  assign head_data  = entry[read_index][31:0];

  // pointers
  assign count_next = count + 3'(frm_valid) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (frm_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count_next;
    end
  end

  // Credit. Counting from our frm_ready flop at edge e, a word passes the partition's
  // input register (e+1), its SRAM read (e+2), the wrapper register (e+3), its output
  // register (e+4) and lands here at e+5. After frm_ready falls at edge e, four words
  // can still arrive (e+1 to e+4): the partition's three after its input register
  // holds the low value, plus the one already in its output register. So we count
  // the last four high frm_ready cycles as words in flight and raise frm_ready only
  // when the buffer has room for those and one more. A pop in the same cycle is not
  // counted, which keeps the SRAM grant out of this path.
  assign in_flight = 3'(frm_ready) + 3'(ready_history[0]) + 3'(ready_history[1]) + 3'(ready_history[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_ready     <= 1'b0;
      ready_history <= '0;
    end else begin
      frm_ready     <= 4'(count) + 4'(frm_valid) + 4'(in_flight) < 4'd4;
      ready_history <= {ready_history[1:0], frm_ready};
    end
  end

endmodule
