// Frame assembly for the four local channels. An SFD takes a free slot of its
// channel and stamps it, the PHR gives the length, and the PSDU nibbles are packed
// into bytes and words that go to the slot in the SRAM while the CRC and the LQI
// (lowest symbol quality) follow along. Each channel keeps its own assembly state,
// so the channels' symbols can interleave in any order, one symbol per cycle. While
// restart is high (the sample stream cut by an ADC reset) every frame that is being
// assembled is given up: its slot is freed, it counts as dropped, and its channel
// takes no SFD or symbol.
module rxb_frame_asm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] timestamp,
  input  logic        restart,
  input  logic        sfd_valid,
  input  logic [1:0]  sfd_chan,
  input  logic        sym_valid,
  input  logic [1:0]  sym_chan,
  input  logic [3:0]  sym_value,
  input  logic [7:0]  sym_quality,
  output logic        frame_done_valid,
  output logic [1:0]  frame_done_chan,
  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        stamp_valid,
  output logic [2:0]  stamp_slot,
  output logic [31:0] stamp_time,
  output logic        finish_valid,
  output logic [2:0]  finish_slot,
  output logic [6:0]  finish_length,
  output logic [7:0]  finish_lqi,
  output logic        finish_fcs_good,
  output logic        complete_valid,
  output logic [2:0]  complete_slot,
  input  logic        free_valid,
  input  logic [2:0]  free_slot,
  output logic [3:0]  count_ok,
  output logic [3:0]  count_bad,
  output logic [3:0]  count_dropped,
  output logic [3:0]  count_short
);

  localparam logic [1:0] PHASE_IDLE     = 2'd0;
  localparam logic [1:0] PHASE_PHR_LOW  = 2'd1;
  localparam logic [1:0] PHASE_PHR_HIGH = 2'd2;
  localparam logic [1:0] PHASE_PSDU     = 2'd3;

  typedef struct packed {
    logic [1:0]  phase;
    logic        slot_high;
    logic [6:0]  length;
    logic [7:0]  nibble_count;
    logic [3:0]  low_nibble;
    logic [23:0] word_buffer;
    logic [15:0] crc;
    logic [7:0]  lqi;
  } channel_state_t;

  channel_state_t channel_state[4];
  channel_state_t sfd_state;
  channel_state_t symbol_state;
  channel_state_t symbol_next;
  channel_state_t sfd_next;

  logic [7:0]  busy;
  logic [7:0]  busy_set;
  logic [7:0]  busy_clear;
  logic [3:0]  done_pending;
  logic [3:0]  done_set;
  logic [3:0]  done_emit;

  logic        sfd_slot0_free;
  logic        sfd_slot1_free;
  logic        sfd_live;
  logic        sfd_take;
  logic [3:0]  channel_cut;
  logic [7:0]  cut_clear;
  logic        sfd_abandon;
  logic        symbol_active;
  logic        symbol_short;
  logic        symbol_complete;
  logic        symbol_write;
  logic [6:0]  phr_length;
  logic [15:0] crc_next;
  logic [7:0]  lqi_next;
  logic [7:0]  byte_value;
  logic [6:0]  byte_index;
  logic        last_nibble;
  logic [31:0] word_value;

  // slot for an SFD
  assign sfd_slot0_free = !busy[{sfd_chan, 1'b0}];
  assign sfd_slot1_free = !busy[{sfd_chan, 1'b1}];
  assign sfd_live       = sfd_valid && !restart;
  assign sfd_take       = sfd_live && (sfd_slot0_free || sfd_slot1_free);

  // A second SFD on a channel that is still assembling gives up the older frame
  // and frees its slot, so that a slot is never lost.
  assign sfd_state   = channel_state[sfd_chan];
  assign sfd_abandon = sfd_live && sfd_state.phase != PHASE_IDLE;

  always_comb begin
    sfd_next           = '0;
    sfd_next.phase     = sfd_take ? PHASE_PHR_LOW : PHASE_IDLE;
    sfd_next.slot_high = !sfd_slot0_free;
  end

  assign stamp_valid = sfd_take;
  assign stamp_slot  = {sfd_chan, !sfd_slot0_free};
  assign stamp_time  = timestamp;

  // symbol step
  assign symbol_state  = channel_state[sym_chan];
  assign symbol_active = sym_valid && !restart && symbol_state.phase != PHASE_IDLE
                       && !(sfd_valid && sfd_chan == sym_chan);
  assign phr_length    = {sym_value[2:0], symbol_state.low_nibble};
  assign byte_value    = {sym_value, symbol_state.low_nibble};
  assign byte_index    = symbol_state.nibble_count[7:1];
  assign last_nibble   = symbol_state.nibble_count[0] && byte_index == symbol_state.length - 7'd1;
  assign word_value    = {8'd0, symbol_state.word_buffer}
                       | ({24'd0, byte_value} << {byte_index[1:0], 3'd0});
  assign lqi_next      = sym_quality < symbol_state.lqi ? sym_quality : symbol_state.lqi;

  rxb_crc16 u_crc (
    .crc_in  (symbol_state.crc),
    .nibble  (sym_value),
    .crc_out (crc_next)
  );

  always_comb begin
    symbol_next     = symbol_state;
    symbol_short    = 1'b0;
    symbol_complete = 1'b0;
    symbol_write    = 1'b0;
    case (symbol_state.phase)
      PHASE_PHR_LOW: begin
        symbol_next.low_nibble = sym_value;
        symbol_next.phase      = PHASE_PHR_HIGH;
      end
      PHASE_PHR_HIGH: begin
        symbol_next.length       = phr_length;
        symbol_next.nibble_count = '0;
        symbol_next.word_buffer  = '0;
        symbol_next.crc          = '0;
        symbol_next.lqi          = '1;
        if (phr_length < 7'd5) begin
          symbol_short      = 1'b1;
          symbol_next.phase = PHASE_IDLE;
        end else begin
          symbol_next.phase = PHASE_PSDU;
        end
      end
      PHASE_PSDU: begin
        symbol_next.crc          = crc_next;
        symbol_next.lqi          = lqi_next;
        symbol_next.nibble_count = symbol_state.nibble_count + 8'd1;
        if (!symbol_state.nibble_count[0]) begin
          symbol_next.low_nibble = sym_value;
        end else if (byte_index[1:0] == 2'd3 || last_nibble) begin
          symbol_write            = 1'b1;
          symbol_next.word_buffer = '0;
        end else begin
          symbol_next.word_buffer = word_value[23:0];
        end
        if (last_nibble) begin
          symbol_complete   = 1'b1;
          symbol_next.phase = PHASE_IDLE;
        end
      end
      default: begin
      end
    endcase
  end

  // Channel state, each bank clocked only when its channel moves
  for (genvar chan = 0; chan < 4; chan++) begin : g_channel
    logic           channel_write;
    logic           channel_clk;
    channel_state_t state;

    assign channel_write = (symbol_active && sym_chan == 2'(chan))
                         || (sfd_valid && sfd_chan == 2'(chan)) || restart;

    rxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_write),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else if (restart) begin
        state <= '0;
      end else if (sfd_valid && sfd_chan == 2'(chan)) begin
        state <= sfd_next;
      end else begin
        state <= symbol_next;
      end
    end

    assign channel_state[chan] = state;
    assign channel_cut[chan]   = restart && state.phase != PHASE_IDLE;
    assign cut_clear[2*chan +: 2] = channel_cut[chan] ? {state.slot_high, !state.slot_high} : 2'b00;
  end

  // slot header at the end of the frame
  assign finish_valid    = symbol_active && symbol_complete;
  assign finish_slot     = {sym_chan, symbol_state.slot_high};
  assign finish_length   = symbol_state.length;
  assign finish_lqi      = lqi_next;
  assign finish_fcs_good = crc_next == '0;
  assign complete_valid  = finish_valid;
  assign complete_slot   = finish_slot;

  // slot ownership
  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    if (sfd_take) begin
      busy_set[stamp_slot] = 1'b1;
    end
    if (sfd_abandon) begin
      busy_clear[{sfd_chan, sfd_state.slot_high}] = 1'b1;
    end
    if (symbol_active && symbol_short) begin
      busy_clear[finish_slot] = 1'b1;
    end
    if (free_valid) begin
      busy_clear[free_slot] = 1'b1;
    end
    busy_clear = busy_clear | cut_clear;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

  // frame_done to rxb_sync, one channel per cycle
  always_comb begin
    done_set = '0;
    if (sfd_live && !sfd_take) begin
      done_set[sfd_chan] = 1'b1;
    end
    if (symbol_active && (symbol_short || symbol_complete)) begin
      done_set[sym_chan] = 1'b1;
    end
    done_emit = done_pending & (~done_pending + 4'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending     <= '0;
      frame_done_valid <= 1'b0;
      frame_done_chan  <= '0;
    end else begin
      // rxb_sync returns to its search by itself on restart
      done_pending     <= restart ? 4'd0 : (done_pending & ~done_emit) | done_set;
      frame_done_valid <= !restart && done_pending != '0;
      frame_done_chan  <= {done_emit[3] || done_emit[2], done_emit[3] || done_emit[1]};
    end
  end

  // SRAM word write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      write_valid <= symbol_active && symbol_write;
      write_addr  <= {sym_chan, symbol_state.slot_high, byte_index[6:2]};
      write_data  <= word_value;
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ok      <= '0;
      count_bad     <= '0;
      count_dropped <= '0;
      count_short   <= '0;
    end else begin
      count_ok      <= '0;
      count_bad     <= '0;
      count_short   <= '0;
      if (finish_valid && finish_fcs_good) begin
        count_ok[sym_chan] <= 1'b1;
      end
      if (finish_valid && !finish_fcs_good) begin
        count_bad[sym_chan] <= 1'b1;
      end
      count_dropped <= channel_cut;
      if (sfd_live && !sfd_take) begin
        count_dropped[sfd_chan] <= 1'b1;
      end
      if (symbol_active && symbol_short) begin
        count_short[sym_chan] <= 1'b1;
      end
    end
  end

endmodule
