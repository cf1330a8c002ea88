// Frame upload to the top. Completed slots wait in a FIFO in completion order, and
// each is sent as two header words from the slot header followed by its PSDU words
// from the SRAM. Every word passes the same three-stage pipeline (issue, SRAM read,
// output register), so header and SRAM words keep their order. The slot is freed
// when its last word enters the output register.
module rxb_frame_up (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frm_ready,
  output logic        frm_valid,
  output logic        frm_last,
  output logic [31:0] frm_data,
  input  logic        complete_valid,
  input  logic [2:0]  complete_slot,
  output logic        free_valid,
  output logic [2:0]  free_slot,
  output logic        read_valid,
  output logic [7:0]  read_addr,
  input  logic        read_grant,
  input  logic [31:0] read_data,
  output logic [2:0]  start_slot,
  input  logic [6:0]  start_length,
  output logic [2:0]  header_slot,
  input  logic [6:0]  header_length,
  input  logic [7:0]  header_lqi,
  input  logic        header_fcs_good,
  input  logic [31:0] header_time
);

  localparam logic [1:0] WORD_HEADER0 = 2'd0;
  localparam logic [1:0] WORD_HEADER1 = 2'd1;
  localparam logic [1:0] WORD_PSDU    = 2'd2;

  logic       ready_q;

  logic [2:0] queue_slot[8];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic       queue_empty;

  logic       active;
  logic [2:0] slot;
  logic [1:0] word_kind;
  logic [4:0] psdu_index;
  logic [4:0] psdu_last;
  logic       start;
  logic       issue;
  logic       issue_last;

  logic       stage1_valid;
  logic [1:0] stage1_kind;
  logic       stage1_last;
  logic [2:0] stage1_slot;
  logic       stage2_valid;
  logic [1:0] stage2_kind;
  logic       stage2_last;
  logic [2:0] stage2_slot;

  // boundary register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= frm_ready;
    end
  end

  // completion queue
  assign queue_empty = queue_write == queue_read;
  assign start       = !active && !queue_empty;
  assign start_slot  = queue_slot[queue_read[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      for (int i = 0; i < 8; i++) begin
        queue_slot[i] <= '0;
      end
    end else begin
      if (complete_valid) begin
        queue_slot[queue_write[2:0]] <= complete_slot;
        queue_write                  <= queue_write + 4'd1;
      end
      if (start) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  // A low frm_ready at the pin in cycle n reaches ready_q in cycle n+1 and stops
  // issue from there. Words issued up to the edge that opens cycle n+1 come out
  // in cycles n+1, n+2 and n+3 (SRAM read, wrapper register, output register),
  // which are the three words that the credit allows.
  assign read_valid = active && ready_q && word_kind == WORD_PSDU;
  assign read_addr  = {slot, psdu_index};
  assign issue      = active && ready_q && (word_kind != WORD_PSDU || read_grant);
  assign issue_last = word_kind == WORD_PSDU && psdu_index == psdu_last;

  // issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      slot       <= '0;
      word_kind  <= WORD_HEADER0;
      psdu_index <= '0;
      psdu_last  <= '0;
    end else if (start) begin
      active     <= 1'b1;
      slot       <= start_slot;
      word_kind  <= WORD_HEADER0;
      psdu_index <= '0;
      psdu_last  <= 5'((start_length - 7'd1) >> 2);
    end else if (issue) begin
      if (word_kind != WORD_PSDU) begin
        word_kind <= word_kind + 2'd1;
      end else if (issue_last) begin
        active <= 1'b0;
      end else begin
        psdu_index <= psdu_index + 5'd1;
      end
    end
  end

  // pipeline to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind  <= WORD_HEADER0;
      stage1_last  <= 1'b0;
      stage1_slot  <= '0;
      stage2_valid <= 1'b0;
      stage2_kind  <= WORD_HEADER0;
      stage2_last  <= 1'b0;
      stage2_slot  <= '0;
    end else begin
      stage1_valid <= issue;
      stage1_kind  <= word_kind;
      stage1_last  <= issue_last;
      stage1_slot  <= slot;
      stage2_valid <= stage1_valid;
      stage2_kind  <= stage1_kind;
      stage2_last  <= stage1_last;
      stage2_slot  <= stage1_slot;
    end
  end

  assign header_slot = stage2_slot;
  assign free_valid  = stage2_valid && stage2_last;
  assign free_slot   = stage2_slot;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      frm_last  <= 1'b0;
      frm_data  <= '0;
    end else begin
      frm_valid <= stage2_valid;
      frm_last  <= stage2_valid && stage2_last;
      if (!stage2_valid) begin
        frm_data <= '0;
      end else if (stage2_kind == WORD_HEADER0) begin
        frm_data <= {14'd0, stage2_slot[2:1], header_lqi, header_fcs_good, header_length};
      end else if (stage2_kind == WORD_HEADER1) begin
        frm_data <= header_time;
      end else begin
        frm_data <= read_data;
      end
    end
  end

endmodule
