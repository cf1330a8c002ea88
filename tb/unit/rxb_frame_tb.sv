// Unit testbench of the partition's frame side, registers and memory BIST
`timescale 1ns / 1ps

module rxb_frame_tb;

  localparam real PERIOD_NS = 8.5106;
  localparam int MAX_FRAMES = 64;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam int KIND_SFD = 0;
  localparam int KIND_SYMBOL = 1;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // pins and internal buses of the units under test
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;
  logic        functional_rst_n;
  logic [31:0] timestamp;

  logic        sfd_valid;
  logic [1:0]  sfd_chan;
  logic        sym_valid;
  logic [1:0]  sym_chan;
  logic [3:0]  sym_value;
  logic [7:0]  sym_quality;
  logic        frame_done_valid;
  logic [1:0]  frame_done_chan;

  logic        frm_ready;
  logic        frm_valid;
  logic        frm_last;
  logic [31:0] frm_data;

  logic        reg_valid;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] carrier_gain;
  logic [15:0] timing_gain;
  logic [15:0] sync_threshold;

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_valid;
  logic [7:0]  read_addr;
  logic        read_grant;
  logic [31:0] read_data;
  logic        stamp_valid;
  logic [2:0]  stamp_slot;
  logic [31:0] stamp_time;
  logic        finish_valid;
  logic [2:0]  finish_slot;
  logic [6:0]  finish_length;
  logic [7:0]  finish_lqi;
  logic        finish_fcs_good;
  logic        complete_valid;
  logic [2:0]  complete_slot;
  logic        free_valid;
  logic [2:0]  free_slot;
  logic [2:0]  start_slot;
  logic [6:0]  start_length;
  logic [2:0]  header_slot;
  logic [6:0]  header_length;
  logic [7:0]  header_lqi;
  logic        header_fcs_good;
  logic [31:0] header_time;
  logic [3:0]  count_ok;
  logic [3:0]  count_bad;
  logic [3:0]  count_dropped;
  logic [3:0]  count_short;

  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_addr;
  logic [31:0] bist_write_data;

  // units, wired as in rxb_demod
  rxb_timestamp u_timestamp (
    .clk   (clk),
    .rst_n (rst_n),
    .count (timestamp)
  );

  rxb_demod_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .functional_rst_n  (functional_rst_n),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (read_data)
  );

  rxb_frame_asm u_frame_asm (
    .clk              (clk),
    .rst_n            (functional_rst_n),
    .scan_en          (scan_en),
    .timestamp        (timestamp),
    .restart          (1'b0),
    .sfd_valid        (sfd_valid),
    .sfd_chan         (sfd_chan),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_value        (sym_value),
    .sym_quality      (sym_quality),
    .frame_done_valid (frame_done_valid),
    .frame_done_chan  (frame_done_chan),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .stamp_valid      (stamp_valid),
    .stamp_slot       (stamp_slot),
    .stamp_time       (stamp_time),
    .finish_valid     (finish_valid),
    .finish_slot      (finish_slot),
    .finish_length    (finish_length),
    .finish_lqi       (finish_lqi),
    .finish_fcs_good  (finish_fcs_good),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .count_ok         (count_ok),
    .count_bad        (count_bad),
    .count_dropped    (count_dropped),
    .count_short      (count_short)
  );

  rxb_psdu_store u_store (
    .clk               (clk),
    .rst_n             (functional_rst_n),
    .memory_rst_n      (rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .stamp_valid       (stamp_valid),
    .stamp_slot        (stamp_slot),
    .stamp_time        (stamp_time),
    .finish_valid      (finish_valid),
    .finish_slot       (finish_slot),
    .finish_length     (finish_length),
    .finish_lqi        (finish_lqi),
    .finish_fcs_good   (finish_fcs_good),
    .start_slot        (start_slot),
    .start_length      (start_length),
    .header_slot       (header_slot),
    .header_length     (header_length),
    .header_lqi        (header_lqi),
    .header_fcs_good   (header_fcs_good),
    .header_time       (header_time),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data)
  );

  rxb_frame_up u_frame_up (
    .clk             (clk),
    .rst_n           (functional_rst_n),
    .frm_ready       (frm_ready),
    .frm_valid       (frm_valid),
    .frm_last        (frm_last),
    .frm_data        (frm_data),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .start_slot      (start_slot),
    .start_length    (start_length),
    .header_slot     (header_slot),
    .header_length   (header_length),
    .header_lqi      (header_lqi),
    .header_fcs_good (header_fcs_good),
    .header_time     (header_time)
  );

  rxb_demod_regs u_regs (
    .clk            (clk),
    .rst_n          (functional_rst_n),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .carrier_gain   (carrier_gain),
    .timing_gain    (timing_gain),
    .sync_threshold (sync_threshold),
    .count_ok       (count_ok),
    .count_bad      (count_bad),
    .count_dropped  (count_dropped),
    .count_short    (count_short),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .timestamp      (timestamp)
  );

  // error count and watchdog
  int errors = 0;
  int cycle_total = 0;

  task automatic report_error(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    cycle_total++;
    if (cycle_total > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Cycle count since rst_n was released, counted independently of rxb_timestamp
  int unsigned reference_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_time <= 0;
    end else begin
      reference_time <= reference_time + 1;
    end
  end

  // frames of the test
  int          frame_count = 0;
  int          frame_chan[MAX_FRAMES];
  int          frame_length[MAX_FRAMES];
  int          frame_lqi[MAX_FRAMES];
  bit          frame_fcs_good[MAX_FRAMES];
  bit          frame_cut[MAX_FRAMES];
  int unsigned frame_stamp[MAX_FRAMES];
  logic [7:0]  frame_byte[MAX_FRAMES][128];

  // events per channel: frame id, kind, symbol, quality, last flag
  int          event_frame[4][$];
  int          event_kind[4][$];
  int          event_value[4][$];
  int          event_quality[4][$];
  bit          event_last[4][$];

  function automatic logic [15:0] crc16(input int id, input int count);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {8'h00, frame_byte[id][i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  task automatic push_event(input int chan, input int id, input int kind, input int value,
                            input int quality, input bit last);
    event_frame[chan].push_back(id);
    event_kind[chan].push_back(kind);
    event_value[chan].push_back(value);
    event_quality[chan].push_back(quality);
    event_last[chan].push_back(last);
  endtask

  // A frame with PHR field phr_field, whose bit 7 is not part of the length. A
  // length below 5 stops after the PHR. With cut_nibbles set, the frame stops after
  // that many PSDU symbols and the channel's next SFD comes without a frame_done.
  int cut_nibbles = -1;

  task automatic add_frame(input int chan, input int phr_field, input bit corrupt);
    int id;
    int length_field;
    int lowest;
    int quality;
    logic [15:0] fcs;
    id = frame_count;
    frame_count++;
    length_field = phr_field & 127;
    frame_chan[id] = chan;
    frame_length[id] = length_field;
    frame_cut[id] = cut_nibbles >= 0;
    if (length_field >= 5) begin
      for (int i = 0; i < length_field - 2; i++) begin
        frame_byte[id][i] = 8'($urandom);
      end
      fcs = crc16(id, length_field - 2);
      frame_byte[id][length_field - 2] = fcs[7:0];
      frame_byte[id][length_field - 1] = fcs[15:8];
      if (corrupt) begin
        frame_byte[id][length_field / 2] = frame_byte[id][length_field / 2] ^ 8'h10;
      end
      frame_fcs_good[id] = crc16(id, length_field) == 16'h0000;
    end
    push_event(chan, id, KIND_SFD, 0, 0, 1'b0);
    push_event(chan, id, KIND_SYMBOL, phr_field & 15, 200, 1'b0);
    push_event(chan, id, KIND_SYMBOL, (phr_field >> 4) & 15, 200, length_field < 5);
    lowest = 255;
    for (int n = 0; n < 2 * length_field && length_field >= 5 && n != cut_nibbles; n++) begin
      quality = 40 + int'($urandom_range(0, 200));
      lowest = quality < lowest ? quality : lowest;
      push_event(chan, id, KIND_SYMBOL, (n % 2 == 0) ? frame_byte[id][n / 2][3:0] : frame_byte[id][n / 2][7:4],
                 quality, n == 2 * length_field - 1 || n == cut_nibbles - 1);
    end
    frame_lqi[id] = lowest;
  endtask

  // expected state of the partition
  int expected_upload[$];
  int slots_used[4];
  int expect_ok[4];
  int expect_bad[4];
  int expect_dropped[4];
  int expect_short[4];
  int done_seen[4];
  bit searching[4];
  bit open_cut[4];
  int next_event_cycle[4];
  bit source_enable = 1'b0;
  int symbol_gap_max = 6;

  task automatic clear_model();
    expected_upload.delete();
    for (int c = 0; c < 4; c++) begin
      slots_used[c] = 0;
      expect_ok[c] = 0;
      expect_bad[c] = 0;
      expect_dropped[c] = 0;
      expect_short[c] = 0;
      done_seen[c] = 0;
      searching[c] = 1'b1;
      open_cut[c] = 1'b0;
      next_event_cycle[c] = 0;
      event_frame[c].delete();
      event_kind[c].delete();
      event_value[c].delete();
      event_quality[c].delete();
      event_last[c].delete();
    end
  endtask

  task automatic pop_event(input int chan);
    void'(event_frame[chan].pop_front());
    void'(event_kind[chan].pop_front());
    void'(event_value[chan].pop_front());
    void'(event_quality[chan].pop_front());
    void'(event_last[chan].pop_front());
  endtask

  function automatic bit events_pending();
    for (int c = 0; c < 4; c++) begin
      if (event_frame[c].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Symbol source in place of rxb_sync. Inputs change on the falling edge. A
  // channel's next SFD waits for frame_done of its previous frame, as rxb_sync does.
  int sfd_turn = 0;
  int symbol_turn = 0;

  always @(negedge clk) begin
    int chosen;
    int id;
    sfd_valid = 1'b0;
    sym_valid = 1'b0;
    chosen = -1;
    if (source_enable && functional_rst_n) begin
      for (int i = 0; i < 4 && chosen < 0; i++) begin
        int c;
        c = (sfd_turn + i) % 4;
        if (event_frame[c].size() != 0 && event_kind[c][0] == KIND_SFD && searching[c]
            && cycle_total >= next_event_cycle[c]) begin
          chosen = c;
        end
      end
      if (chosen >= 0) begin
        id = event_frame[chosen][0];
        sfd_valid = 1'b1;
        sfd_chan = 2'(chosen);
        searching[chosen] = 1'b0;
        sfd_turn = chosen + 1;
        next_event_cycle[chosen] = cycle_total + 1 + int'($urandom_range(0, symbol_gap_max));
        pop_event(chosen);
        if (slots_used[chosen] < 2) begin
          slots_used[chosen]++;
          frame_stamp[id] = reference_time;
        end else begin
          expect_dropped[chosen]++;
          while (event_frame[chosen].size() != 0 && event_frame[chosen][0] == id) begin
            pop_event(chosen);
          end
        end
        // the cut frame's slot comes free with this SFD, too late for this SFD
        if (open_cut[chosen]) begin
          slots_used[chosen]--;
          open_cut[chosen] = 1'b0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        int c;
        c = (symbol_turn + i) % 4;
        if (!sym_valid && c != chosen && event_frame[c].size() != 0 && event_kind[c][0] == KIND_SYMBOL
            && cycle_total >= next_event_cycle[c]) begin
          id = event_frame[c][0];
          sym_valid = 1'b1;
          sym_chan = 2'(c);
          sym_value = 4'(event_value[c][0]);
          sym_quality = 8'(event_quality[c][0]);
          symbol_turn = c + 1;
          next_event_cycle[c] = cycle_total + 1 + int'($urandom_range(0, symbol_gap_max));
          if (event_last[c][0]) begin
            if (frame_cut[id]) begin
              searching[c] = 1'b1;
              open_cut[c] = 1'b1;
            end else if (frame_length[id] < 5) begin
              expect_short[c]++;
              slots_used[c]--;
            end else begin
              expected_upload.push_back(id);
              if (frame_fcs_good[id]) begin
                expect_ok[c]++;
              end else begin
                expect_bad[c]++;
              end
            end
          end
          pop_event(c);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && frame_done_valid) begin
      searching[frame_done_chan] = 1'b1;
      done_seen[frame_done_chan]++;
    end
  end

  // Upload sink: frm_ready toggles at random and words wait in a queue until checked
  logic [31:0] received_data[$];
  bit          received_last[$];
  int          ready_mode = 0;
  int          drain_percent = 60;
  int          word_index = 0;
  int          words_after_low = 0;
  bit          ready_was_low = 1'b0;
  int          frames_received = 0;
  int          most_after_low = 0;

  always @(negedge clk) begin
    if (ready_mode == 0) begin
      frm_ready = 1'b0;
    end else if (ready_mode == 1) begin
      frm_ready = $urandom_range(0, 99) < 60;
    end else begin
      frm_ready = 1'b1;
    end
  end

  function automatic logic [31:0] expected_word(input int id, input int index);
    logic [31:0] word;
    if (index == 0) begin
      word = {14'd0, 2'(frame_chan[id]), 8'(frame_lqi[id]), frame_fcs_good[id], 7'(frame_length[id])};
    end else if (index == 1) begin
      word = frame_stamp[id];
    end else begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        if (4 * (index - 2) + b < frame_length[id]) begin
          word[8 * b +: 8] = frame_byte[id][4 * (index - 2) + b];
        end
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] byte_mask(input int id, input int index);
    logic [31:0] mask;
    mask = '1;
    if (index >= 2) begin
      for (int b = 0; b < 4; b++) begin
        if (4 * (index - 2) + b >= frame_length[id]) begin
          mask[8 * b +: 8] = 8'h00;
        end
      end
    end
    return mask;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // credit: at most 3 words after the first cycle with frm_ready low
      if (!frm_ready) begin
        if (ready_was_low && frm_valid) begin
          words_after_low++;
        end
        ready_was_low = 1'b1;
      end else begin
        ready_was_low = 1'b0;
        words_after_low = 0;
      end
      if (words_after_low > most_after_low) begin
        most_after_low = words_after_low;
      end
      if (words_after_low > 3) begin
        report_error($sformatf("%0d words after frm_ready fell", words_after_low));
        words_after_low = 0;
      end
      if (!frm_valid && (frm_last || frm_data != '0)) begin
        report_error("frm_data or frm_last not zero while frm_valid is low");
      end
      if (frm_valid) begin
        received_data.push_back(frm_data);
        received_last.push_back(frm_last);
      end
      if (received_data.size() != 0 && $urandom_range(0, 99) < drain_percent) begin
        logic [31:0] word;
        bit last;
        int id;
        int words;
        word = received_data.pop_front();
        last = received_last.pop_front();
        if (expected_upload.size() == 0) begin
          report_error($sformatf("unexpected upload word %08x", word));
        end else begin
          id = expected_upload[0];
          words = 2 + (frame_length[id] + 3) / 4;
          if ((word & byte_mask(id, word_index)) != (expected_word(id, word_index) & byte_mask(id, word_index))) begin
            report_error($sformatf("frame %0d word %0d: got %08x, expected %08x", id, word_index, word,
                                   expected_word(id, word_index)));
          end
          if (last != (word_index == words - 1)) begin
            report_error($sformatf("frame %0d word %0d: frm_last %0d", id, word_index, last));
          end
          word_index++;
          if (word_index == words) begin
            word_index = 0;
            frames_received++;
            slots_used[frame_chan[id]]--;
            void'(expected_upload.pop_front());
          end
        end
      end
    end
  end

  // port collisions, where the write wins and the read is asked again
  int collisions = 0;

  always @(posedge clk) begin
    if (write_valid && read_valid) begin
      collisions++;
    end
  end

  // SRAM rule: both memory enables low in the cycles on either side of an A_BIST_EN change
  logic macro_bist_enable_before = 1'b0;
  logic macro_enables_before = 1'b0;
  logic check_next_cycle = 1'b0;

  always @(posedge clk) begin
    logic macro_enables;
    macro_enables = u_store.u_sram.u_macro.A_MEN || u_store.u_sram.u_macro.A_BIST_MEN;
    if (rst_n && check_next_cycle && macro_enables) begin
      report_error("memory enabled in the cycle after an A_BIST_EN change");
    end
    check_next_cycle = 1'b0;
    if (rst_n && u_store.u_sram.u_macro.A_BIST_EN !== macro_bist_enable_before) begin
      if (macro_enables_before || macro_enables) begin
        report_error("memory enabled in the cycle before an A_BIST_EN change");
      end
      check_next_cycle = 1'b1;
    end
    macro_bist_enable_before = u_store.u_sram.u_macro.A_BIST_EN;
    macro_enables_before = macro_enables;
  end

  // register bus, driven on the falling edge
  task automatic register_read(input logic [5:0] addr, output logic [15:0] data,
                               output int unsigned request_time);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    @(negedge clk);
    request_time = reference_time;
    reg_valid = 1'b0;
    // data must be there after the third rising edge
    @(posedge clk);
    @(posedge clk);
    #1;
    data = reg_rdata;
    repeat (3) @(posedge clk);
    #1;
    if (reg_rdata !== data) begin
      report_error($sformatf("register %02x read data not held", addr));
    end
  endtask

  task automatic register_check(input logic [5:0] addr, input logic [15:0] expected);
    logic [15:0] data;
    int unsigned request_time;
    register_read(addr, data, request_time);
    if (data !== expected) begin
      report_error($sformatf("register %02x: got %04x, expected %04x", addr, data, expected));
    end
  endtask

  task automatic register_write(input logic [5:0] addr, input logic [15:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic check_counters();
    for (int c = 0; c < 4; c++) begin
      register_check(6'(16 + c), 16'(expect_ok[c]));
      register_check(6'(20 + c), 16'(expect_dropped[c]));
      register_check(6'(24 + c), 16'(expect_short[c]));
      register_check(6'(28 + c), 16'(expect_bad[c]));
    end
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((events_pending() || expected_upload.size() != 0 || received_data.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (events_pending() || expected_upload.size() != 0) begin
      report_error($sformatf("traffic not finished: %0d uploads missing", expected_upload.size()));
    end
  endtask

  task automatic wait_events(input int limit);
    int waited;
    waited = 0;
    while (events_pending() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic check_done_counts();
    for (int c = 0; c < 4; c++) begin
      int expected;
      expected = expect_ok[c] + expect_bad[c] + expect_dropped[c] + expect_short[c];
      if (done_seen[c] != expected) begin
        report_error($sformatf("channel %0d: %0d frame_done, expected %0d", c, done_seen[c], expected));
      end
    end
  endtask

  // BIST run. With traffic set, frames wait in the symbol source during BIST, so
  // that the first SFD and the first register read come in the first cycle after
  // the BIST reset ends.
  task automatic run_bist(input bit expect_fail, input bit traffic);
    int waited;
    @(negedge clk);
    mbist_en = 1'b1;
    waited = 0;
    repeat (4) @(posedge clk);
    if (mbist_done || mbist_fail) begin
      report_error("BIST result not cleared at start");
    end
    while (!mbist_done && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (functional_rst_n || frm_valid) begin
        report_error("partition not held in reset during BIST");
      end
    end
    if (!mbist_done) begin
      report_error("BIST did not finish");
    end
    if (mbist_fail !== expect_fail) begin
      report_error($sformatf("BIST fail %0d, expected %0d", mbist_fail, expect_fail));
    end
    $display("BIST finished after %0d cycles, fail %0d", waited + 4, mbist_fail);
    repeat (10) @(posedge clk);
    clear_model();
    if (traffic) begin
      add_frame(0, 33, 1'b0);
      add_frame(1, 17, 1'b1);
      add_frame(2, 4, 1'b0);
      add_frame(3, 126, 1'b0);
    end
    @(negedge clk);
    mbist_en = 1'b0;
    @(posedge functional_rst_n);
    register_check(6'h20, {14'd0, expect_fail, 1'b1});
    if (!mbist_done || mbist_fail !== expect_fail) begin
      report_error("BIST result not held after mbist_en fell");
    end
  endtask

  // test sequence
  initial begin
    logic [15:0] data_low;
    logic [15:0] data_high;
    int unsigned request_time;
    int unsigned low_request_time;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b0;
    sfd_valid = 1'b0;
    sfd_chan = '0;
    sym_valid = 1'b0;
    sym_chan = '0;
    sym_value = '0;
    sym_quality = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    clear_model();
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // register access in the first cycle after reset
    register_check(6'h00, 16'hD154);
    register_check(6'h01, rxb_demod_pkg::CARRIER_GAIN_RESET);
    register_check(6'h02, rxb_demod_pkg::TIMING_GAIN_RESET);
    register_check(6'h03, rxb_demod_pkg::SYNC_THRESHOLD_RESET);
    register_write(6'h01, 16'h1234);
    register_write(6'h02, 16'h5678);
    register_write(6'h03, 16'h9ABC);
    register_write(6'h00, 16'hFFFF);
    register_check(6'h01, 16'h1234);
    register_check(6'h02, 16'h5678);
    register_check(6'h03, 16'h9ABC);
    register_check(6'h00, 16'hD154);
    register_check(6'h3F, 16'h0000);
    if (carrier_gain !== 16'h1234 || timing_gain !== 16'h5678 || sync_threshold !== 16'h9ABC) begin
      report_error("loop settings not on the outputs");
    end

    // four channels interleaved with back-pressure
    $display("phase: interleaved channels");
    add_frame(0, 5, 1'b0);
    add_frame(0, 20, 1'b1);
    add_frame(1, 127, 1'b0);
    add_frame(1, 3, 1'b0);
    add_frame(1, 8, 1'b0);
    add_frame(2, 6, 1'b0);
    add_frame(2, 7, 1'b0);
    add_frame(3, 9, 1'b1);
    add_frame(3, 64, 1'b0);
    add_frame(3, 0, 1'b0);
    add_frame(3, 148, 1'b0);
    ready_mode = 1;
    source_enable = 1'b1;
    wait_quiet(60000);
    check_done_counts();
    check_counters();

    // a third frame on a channel whose two slots are full
    $display("phase: full slots");
    ready_mode = 0;
    symbol_gap_max = 0;
    add_frame(2, 10, 1'b0);
    add_frame(2, 11, 1'b0);
    add_frame(2, 12, 1'b0);
    add_frame(0, 30, 1'b0);
    wait_events(20000);
    register_check(6'h16, 16'(expect_dropped[2]));
    if (expect_dropped[2] != 1) begin
      report_error("the third frame was not dropped by the model");
    end
    ready_mode = 2;
    drain_percent = 100;
    wait_quiet(20000);
    drain_percent = 60;
    check_done_counts();
    check_counters();

    // an SFD in mid-frame gives up the older frame and frees its slot
    $display("phase: SFD in mid-frame");
    ready_mode = 0;
    cut_nibbles = 15;
    add_frame(0, 40, 1'b0);
    cut_nibbles = -1;
    add_frame(0, 20, 1'b0);
    add_frame(0, 25, 1'b0);
    wait_events(20000);
    if (expect_dropped[0] != 0) begin
      report_error("a frame after the cut frame was dropped by the model");
    end
    ready_mode = 2;
    wait_quiet(20000);
    check_done_counts();
    check_counters();

    // timestamp against the reference count
    register_read(6'h21, data_low, low_request_time);
    register_read(6'h22, data_high, request_time);
    if ({data_high, data_low} != low_request_time) begin
      report_error($sformatf("timestamp %08x, expected %08x", {data_high, data_low}, low_request_time));
    end

    // core reset in mid-upload
    $display("phase: reset in mid-upload");
    ready_mode = 0;
    add_frame(1, 100, 1'b0);
    wait_events(20000);
    ready_mode = 1;
    while (!frm_valid) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    source_enable = 1'b0;
    @(negedge clk);
    if (frm_valid || frm_last || frm_data != '0 || reg_rdata != '0 || mbist_done) begin
      report_error("outputs not cleared by reset");
    end
    clear_model();
    received_data.delete();
    received_last.delete();
    word_index = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    register_check(6'h10 + 6'd1, 16'h0000);
    register_check(6'h01, rxb_demod_pkg::CARRIER_GAIN_RESET);
    ready_mode = 2;
    repeat (200) @(posedge clk);
    source_enable = 1'b1;

    // BIST that passes, started while a stored frame is being uploaded
    $display("phase: BIST pass");
    ready_mode = 0;
    add_frame(3, 40, 1'b0);
    add_frame(2, 90, 1'b0);
    wait_events(20000);
    register_check(6'h13, 16'h0001);
    ready_mode = 2;
    while (!frm_valid) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    run_bist(1'b0, 1'b0);
    received_data.delete();
    received_last.delete();
    word_index = 0;
    repeat (300) @(posedge clk);
    register_check(6'h13, 16'h0000);
    register_check(6'h20, 16'h0001);
    register_read(6'h21, data_low, low_request_time);
    register_read(6'h22, data_high, request_time);
    if ({data_high, data_low} != low_request_time) begin
      report_error($sformatf("timestamp after BIST %08x, expected %08x", {data_high, data_low}, low_request_time));
    end

    // BIST with a stuck SRAM output bit, then a clean BIST with traffic right after it
    $display("phase: BIST with a fault");
    force u_store.u_sram.macro_data[5] = 1'b0;
    run_bist(1'b1, 1'b0);
    release u_store.u_sram.macro_data[5];
    register_check(6'h20, 16'h0003);
    $display("phase: traffic right after BIST");
    ready_mode = 1;
    symbol_gap_max = 3;
    run_bist(1'b0, 1'b1);
    wait_quiet(40000);
    check_done_counts();
    check_counters();

    // a 16-bit counter wraps
    $display("phase: counter wrap");
    @(negedge clk);
    force u_regs.g_counter[2].count = 16'hFFFF;
    @(negedge clk);
    release u_regs.g_counter[2].count;
    expect_ok[2] = 65535;
    register_check(6'h12, 16'hFFFF);
    add_frame(2, 6, 1'b0);
    wait_quiet(20000);
    check_counters();

    // timestamp high half, once the count has passed 16 bits
    while (reference_time < 32'h0001_2345) begin
      @(posedge clk);
    end
    register_read(6'h21, data_low, low_request_time);
    register_read(6'h22, data_high, request_time);
    if ({data_high, data_low} != low_request_time) begin
      report_error($sformatf("timestamp %08x, expected %08x", {data_high, data_low}, low_request_time));
    end

    // test mode passes rst_n straight to the functional reset
    $display("phase: test mode");
    test_mode = 1'b1;
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    if (!functional_rst_n) begin
      report_error("functional reset not rst_n in test mode");
    end
    rst_n = 1'b0;
    #1;
    if (functional_rst_n) begin
      report_error("functional reset not rst_n in test mode");
    end
    mbist_en = 1'b0;
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    $display("frames received %0d, read and write collisions %0d, most words after frm_ready fell %0d",
             frames_received, collisions, most_after_low);
    $display("FIGURE cycles %0d", cycle_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
