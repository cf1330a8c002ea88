// Frame arbiter. Partitions are served whole frames in round-robin order from their
// skid buffers, and no frame is started while the ring holds 64 frames. A frame with
// a bad FCS is read out and dropped, unless CONTROL.KEEP_BAD_FCS was set when the
// arbiter took the frame's first header word; then it is stored like a good one, with
// the descriptor's FCS-good bit 0. A stored frame is written into the slot under the
// write pointer and closed with its descriptor, and only then the pointer advances.
// The word in use is held in a stage register, so the long wires from the four skid
// buffers end at a flop.
module rxb_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             keep_bad_fcs,
  input  logic [3:0]       frm_valid,
  input  logic [3:0]       frm_last,
  input  logic [3:0][31:0] frm_data,
  output logic [3:0]       frm_ready,
  input  logic [6:0]       release_pointer,
  output logic [6:0]       write_pointer,
  output logic             buffer_write_valid,
  output logic [1:0]       buffer_write_bank,
  output logic [8:0]       buffer_write_addr,
  output logic [31:0]      buffer_write_data,
  input  logic             buffer_write_grant,
  output logic             descriptor_write_valid,
  output logic [5:0]       descriptor_write_addr,
  output logic [63:0]      descriptor_write_data,
  input  logic             descriptor_write_grant,
  output logic             frame_stored,
  output logic             fcs_error
);

  typedef enum logic [2:0] {
    SELECT,
    HEADER0,
    HEADER1,
    PAYLOAD,
    DESCRIPTOR
  } arbiter_state_t;

  arbiter_state_t state;
  logic [1:0]     partition;
  logic [3:0]     head_valid;
  logic [3:0]     head_last;
  logic [31:0]    head_data[4];
  logic [3:0]     pop;
  logic           framing;
  logic           stage_load;
  logic           stage_valid;
  logic           stage_last;
  logic [31:0]    stage_data;
  logic           frame_loaded;
  logic           take;
  logic           ring_full;
  logic           candidate_found;
  logic [1:0]     candidate;

  logic [6:0]     length;
  logic           fcs_good;
  logic           store_frame;
  logic [7:0]     lqi;
  logic [1:0]     local_channel;
  logic [31:0]    timestamp;
  logic [4:0]     word_index;

  // skid buffers
  for (genvar p = 0; p < 4; p++) begin : g_skid
    rxb_frame_skid u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .frm_valid  (frm_valid[p]),
      .frm_last   (frm_last[p]),
      .frm_data   (frm_data[p]),
      .frm_ready  (frm_ready[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_last  (head_last[p]),
      .head_data  (head_data[p])
    );

    assign pop[p] = stage_load && partition == 2'(p);
  end

  // stage register
  // The stage takes the next word of the frame being served when it is empty or its
  // word is taken, and stops after the frame's last word so that the next frame
  // waits for its own selection.
  assign framing    = state == HEADER0 || state == HEADER1 || state == PAYLOAD;
  assign stage_load = framing && head_valid[partition] && !frame_loaded && (!stage_valid || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_last   <= 1'b0;
      stage_data   <= '0;
      frame_loaded <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_last  <= head_last[partition];
        stage_data  <= head_data[partition];
      end else if (take) begin
        stage_valid <= 1'b0;
      end
      if (state == SELECT) begin
        frame_loaded <= 1'b0;
      end else if (stage_load && head_last[partition]) begin
        frame_loaded <= 1'b1;
      end
    end
  end

  // round robin from the partition after the last one served
  always_comb begin
    candidate_found = 1'b0;
    candidate       = partition;
    for (int step = 1; step <= 4; step++) begin
      if (!candidate_found && head_valid[2'(partition + 2'(step))]) begin
        candidate_found = 1'b1;
        candidate       = 2'(partition + 2'(step));
      end
    end
  end

  assign ring_full = write_pointer - release_pointer == 7'd64;

  // A payload word of a frame that is stored leaves the skid buffer only when its bank
  // write is granted. A read of the same bank wins, and the word waits in the buffer.
  always_comb begin
    take = 1'b0;
    case (state)
      HEADER0, HEADER1: take = stage_valid;
      PAYLOAD:          take = stage_valid && (!store_frame || buffer_write_grant);
      default:          take = 1'b0;
    endcase
  end

  assign buffer_write_valid = state == PAYLOAD && stage_valid && store_frame;
  assign buffer_write_bank  = write_pointer[5:4];
  assign buffer_write_addr  = {write_pointer[3:0], word_index};
  assign buffer_write_data  = stage_data;

  // descriptor: channel index, length, LQI and FCS status, then the timestamp
  assign descriptor_write_valid = state == DESCRIPTOR;
  assign descriptor_write_addr  = write_pointer[5:0];
  assign descriptor_write_data  = {timestamp, 12'd0, fcs_good, lqi, length, partition, local_channel};

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SELECT;
      partition     <= 2'd3;
      length        <= '0;
      fcs_good      <= 1'b0;
      store_frame   <= 1'b0;
      lqi           <= '0;
      local_channel <= '0;
      timestamp     <= '0;
      word_index    <= '0;
      write_pointer <= '0;
      frame_stored  <= 1'b0;
      fcs_error     <= 1'b0;
    end else begin
      frame_stored <= 1'b0;
      fcs_error    <= 1'b0;
      case (state)
        SELECT: begin
          if (candidate_found && !ring_full) begin
            state     <= HEADER0;
            partition <= candidate;
          end
        end
        HEADER0: begin
          if (take) begin
            state         <= HEADER1;
            length        <= stage_data[6:0];
            fcs_good      <= stage_data[7];
            // KEEP_BAD_FCS is sampled once a frame, here, so that a write to it
            // never splits a frame.
            store_frame   <= stage_data[7] || keep_bad_fcs;
            lqi           <= stage_data[15:8];
            local_channel <= stage_data[17:16];
          end
        end
        HEADER1: begin
          if (take) begin
            state      <= PAYLOAD;
            timestamp  <= stage_data;
            word_index <= '0;
          end
        end
        PAYLOAD: begin
          if (take) begin
            word_index <= word_index + 5'd1;
            if (stage_last && store_frame) begin
              state <= DESCRIPTOR;
            end else if (stage_last) begin
              state     <= SELECT;
              fcs_error <= 1'b1;
            end
          end
        end
        default: begin
          if (descriptor_write_grant) begin
            state         <= SELECT;
            write_pointer <= write_pointer + 7'd1;
            frame_stored  <= 1'b1;
            fcs_error     <= !fcs_good;
          end
        end
      endcase
    end
  end

endmodule
