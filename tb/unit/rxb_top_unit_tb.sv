// Smoke test of the top's own units (partitions and channelizer replaced by models)
`timescale 1ns / 1ps
module rxb_top_unit_tb;

  // clocks
  realtime clk_half = 4.2553ns;
  logic    clk = 1'b0;
  logic    axil_clk = 1'b0;
  logic    adc_clk = 1'b0;

  initial begin
    forever begin
      #(clk_half);
      clk      = 1'b1;
      axil_clk = !axil_clk;
      #(clk_half);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3ns;
    forever begin
      #6.25ns;
      adc_clk = !adc_clk;
    end
  end

  // error injection, to see the checks fail
  string inject;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // resets and test inputs
  logic rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic mbist_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic core_rst_n;
  logic functional_rst_n;
  logic adc_sync_rst_n;
  logic axil_sync_rst_n;

  rxb_reset_sync u_core_reset_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  rxb_reset_sync u_adc_reset_sync (.clk(adc_clk), .rst_n_in(adc_rst_n), .test_mode(test_mode), .rst_n_out(adc_sync_rst_n));
  rxb_reset_sync u_axil_reset_sync (.clk(axil_clk), .rst_n_in(axil_rst_n), .test_mode(test_mode), .rst_n_out(axil_sync_rst_n));

  // ADC crossing
  logic [9:0]  adc_data_i = '0;
  logic [9:0]  adc_data_q = '0;
  logic        fifo_write_valid;
  logic [19:0] fifo_write_data;
  logic        fifo_full;
  logic        adc_write_clear;
  logic        adc_read_cleared;
  logic [31:0] adc_overflow_gray;
  logic        sample_valid;
  logic [19:0] sample_data;

  rxb_adc_capture u_adc_capture (
    .clk (adc_clk), .rst_n (adc_sync_rst_n), .read_cleared (adc_read_cleared),
    .adc_data_i (adc_data_i), .adc_data_q (adc_data_q), .fifo_full (fifo_full),
    .write_valid (fifo_write_valid), .write_data (fifo_write_data),
    .write_clear (adc_write_clear), .overflow_gray (adc_overflow_gray)
  );

  rxb_adc_fifo u_adc_fifo (
    .write_clk (adc_clk), .write_clear (adc_write_clear),
    .write_valid (fifo_write_valid), .write_data (fifo_write_data), .full (fifo_full),
    .read_clk (clk), .read_rst_n (functional_rst_n), .scan_en (scan_en),
    .read_valid (sample_valid), .read_data (sample_data), .read_hold (),
    .read_cleared  (adc_read_cleared)
  );

  // frame path
  logic [3:0]       frm_valid = '0;
  logic [3:0]       frm_last = '0;
  logic [3:0][31:0] frm_data = '0;
  logic [3:0]       frm_ready;
  logic [6:0]       write_pointer;
  logic [6:0]       release_pointer;
  logic             buffer_write_valid;
  logic [1:0]       buffer_write_bank;
  logic [8:0]       buffer_write_addr;
  logic [31:0]      buffer_write_data;
  logic             buffer_write_grant;
  logic             buffer_read_valid;
  logic [1:0]       buffer_read_bank;
  logic [8:0]       buffer_read_addr;
  logic [3:0][31:0] buffer_read_data;
  logic             descriptor_write_valid;
  logic [5:0]       descriptor_write_addr;
  logic [63:0]      descriptor_write_data;
  logic             descriptor_write_grant;
  logic             descriptor_read_valid;
  logic [5:0]       descriptor_read_addr;
  logic [63:0]      descriptor_read_data;
  logic             frame_stored;
  logic             fcs_error;
  logic             frame_delivered;
  logic [31:0]      timestamp;
  logic [31:0]      m_axis_tdata;
  logic [3:0]       m_axis_tkeep;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;
  logic             m_axis_tready = 1'b0;

  logic             bist_enable;
  logic [3:0]       bank_mem_enable;
  logic [3:0]       bank_write_enable;
  logic [3:0]       bank_read_enable;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][31:0] bank_write_data;
  logic             queue_mem_enable;
  logic             queue_write_enable;
  logic             queue_read_enable;
  logic [5:0]       queue_addr;
  logic [63:0]      queue_write_data;
  logic             partition_mbist_en;
  logic [3:0]       partition_done = '0;
  logic [3:0]       partition_fail = '0;
  logic             mbist_running;
  logic             mbist_done;
  logic             mbist_fail;

  rxb_arbiter u_arbiter (
    .clk (clk), .rst_n (functional_rst_n), .scan_en (scan_en),
    .frm_valid (frm_valid), .frm_last (frm_last), .frm_data (frm_data), .frm_ready (frm_ready),
    .release_pointer (release_pointer), .write_pointer (write_pointer),
    .buffer_write_valid (buffer_write_valid), .buffer_write_bank (buffer_write_bank),
    .buffer_write_addr (buffer_write_addr), .buffer_write_data (buffer_write_data),
    .buffer_write_grant (buffer_write_grant),
    .descriptor_write_valid (descriptor_write_valid), .descriptor_write_addr (descriptor_write_addr),
    .descriptor_write_data (descriptor_write_data), .descriptor_write_grant (descriptor_write_grant),
    .frame_stored (frame_stored), .fcs_error (fcs_error)
  );

  rxb_frame_buf u_frame_buf (
    .clk (clk), .rst_n (functional_rst_n), .memory_rst_n (core_rst_n),
    .write_valid (buffer_write_valid), .write_bank (buffer_write_bank), .write_addr (buffer_write_addr),
    .write_data (buffer_write_data), .write_grant (buffer_write_grant),
    .read_valid (buffer_read_valid), .read_bank (buffer_read_bank), .read_addr (buffer_read_addr),
    .read_data (buffer_read_data),
    .bist_enable (bist_enable), .bist_mem_enable (bank_mem_enable), .bist_write_enable (bank_write_enable),
    .bist_read_enable (bank_read_enable), .bist_addr (bank_addr), .bist_write_data (bank_write_data)
  );

  rxb_desc_queue u_desc_queue (
    .clk (clk), .rst_n (functional_rst_n), .memory_rst_n (core_rst_n),
    .write_valid (descriptor_write_valid), .write_addr (descriptor_write_addr),
    .write_data (descriptor_write_data), .write_grant (descriptor_write_grant),
    .read_valid (descriptor_read_valid), .read_addr (descriptor_read_addr), .read_data (descriptor_read_data),
    .bist_enable (bist_enable), .bist_mem_enable (queue_mem_enable), .bist_write_enable (queue_write_enable),
    .bist_read_enable (queue_read_enable), .bist_addr (queue_addr), .bist_write_data (queue_write_data)
  );

  rxb_axis_out u_axis_out (
    .clk (clk), .rst_n (functional_rst_n), .scan_en (scan_en),
    .write_pointer (write_pointer), .release_pointer (release_pointer),
    .descriptor_read_valid (descriptor_read_valid), .descriptor_read_addr (descriptor_read_addr),
    .descriptor_read_data (descriptor_read_data),
    .buffer_read_valid (buffer_read_valid), .buffer_read_bank (buffer_read_bank),
    .buffer_read_addr (buffer_read_addr), .buffer_read_data (buffer_read_data),
    .m_axis_tdata (m_axis_tdata), .m_axis_tkeep (m_axis_tkeep), .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready), .frame_delivered (frame_delivered)
  );

  rxb_timestamp u_timestamp (.clk (clk), .rst_n (core_rst_n), .count (timestamp));

  // registers
  logic [11:0]      s_axil_awaddr = '0;
  logic             s_axil_awvalid = 1'b0;
  logic             s_axil_awready;
  logic [31:0]      s_axil_wdata = '0;
  logic             s_axil_wvalid = 1'b0;
  logic             s_axil_wready;
  logic [1:0]       s_axil_bresp;
  logic             s_axil_bvalid;
  logic             s_axil_bready = 1'b0;
  logic [11:0]      s_axil_araddr = '0;
  logic             s_axil_arvalid = 1'b0;
  logic             s_axil_arready;
  logic [31:0]      s_axil_rdata;
  logic [1:0]       s_axil_rresp;
  logic             s_axil_rvalid;
  logic             s_axil_rready = 1'b0;
  logic             irq;
  logic             enable;
  logic [15:0]      channel_enable;
  logic [3:0]       reg_valid;
  logic             reg_write;
  logic [5:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [3:0][15:0] reg_rdata = '0;

  rxb_axil_regs u_axil_regs (
    .clk (clk), .rst_n (functional_rst_n), .core_rst_n (core_rst_n), .adc_rst_n (adc_sync_rst_n), .scan_en (scan_en), .axil_clk (axil_clk),
    .axil_rst_n (axil_sync_rst_n),
    .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata), .s_axil_wvalid (s_axil_wvalid), .s_axil_wready (s_axil_wready),
    .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid), .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid), .s_axil_arready (s_axil_arready),
    .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp), .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready), .irq (irq),
    .mbist_running (mbist_running), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
    .adc_overflow_gray (adc_overflow_gray), .timestamp (timestamp),
    .write_pointer (write_pointer), .release_pointer (release_pointer),
    .frame_stored (frame_stored), .fcs_error (fcs_error), .frame_delivered (frame_delivered),
    .enable (enable), .channel_enable (channel_enable),
    .reg_valid (reg_valid), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  rxb_top_mbist u_mbist (
    .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode), .mbist_en (mbist_en),
    .functional_rst_n (functional_rst_n), .partition_mbist_en (partition_mbist_en),
    .partition_done (partition_done), .partition_fail (partition_fail),
    .mbist_running (mbist_running), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
    .bist_enable (bist_enable), .bank_mem_enable (bank_mem_enable), .bank_write_enable (bank_write_enable),
    .bank_read_enable (bank_read_enable), .bank_addr (bank_addr), .bank_write_data (bank_write_data),
    .bank_read_data (buffer_read_data),
    .queue_mem_enable (queue_mem_enable), .queue_write_enable (queue_write_enable),
    .queue_read_enable (queue_read_enable), .queue_addr (queue_addr), .queue_write_data (queue_write_data),
    .queue_read_data (descriptor_read_data)
  );

  // partition models: frame upload with the partition's pipeline, register bus
  logic [32:0] upload_queue[4][$];
  logic [3:0]  ready_seen = '0;
  logic [3:0]  pipe_valid[3];
  logic [32:0] pipe_word[3][4];
  logic [15:0] partition_reg[4][64];
  int          rdata_countdown[4];
  logic [15:0] rdata_pending[4];
  int          partition_bist_count[4];
  int          pipe_depth;
  int          bus_requests = 0;

  initial begin
    for (int s = 0; s < 3; s++) pipe_valid[s] = '0;
    for (int p = 0; p < 4; p++) begin
      rdata_countdown[p] = 0;
      partition_bist_count[p] = 0;
      for (int r = 0; r < 64; r++) partition_reg[p][r] = 16'(p * 256 + r);
    end
  end

  always @(posedge clk) begin
    pipe_depth = inject == "long_pipe" ? 3 : 2;
    for (int p = 0; p < 4; p++) begin
      if (!functional_rst_n) begin
        frm_valid[p] <= 1'b0;
        frm_last[p]  <= 1'b0;
        frm_data[p]  <= '0;
        for (int s = 0; s < 3; s++) pipe_valid[s][p] <= 1'b0;
        ready_seen[p] <= 1'b0;
      end else begin
        frm_valid[p] <= pipe_valid[pipe_depth - 1][p];
        frm_last[p]  <= pipe_valid[pipe_depth - 1][p] && pipe_word[pipe_depth - 1][p][32];
        frm_data[p]  <= pipe_valid[pipe_depth - 1][p] ? pipe_word[pipe_depth - 1][p][31:0] : 32'd0;
        for (int s = 2; s > 0; s--) begin
          pipe_valid[s][p] <= pipe_valid[s - 1][p];
          pipe_word[s][p]  <= pipe_word[s - 1][p];
        end
        if (ready_seen[p] && upload_queue[p].size() > 0) begin
          pipe_valid[0][p] <= 1'b1;
          pipe_word[0][p]  <= upload_queue[p].pop_front();
        end else begin
          pipe_valid[0][p] <= 1'b0;
        end
        ready_seen[p] <= frm_ready[p];
      end

      // register bus: read data is valid from the third edge after the request cycle
      if (reg_valid[p]) begin
        bus_requests++;
        if (reg_write) begin
          partition_reg[p][reg_addr] <= reg_wdata;
        end else begin
          reg_rdata[p]       <= 16'hDEAD;
          rdata_pending[p]   = partition_reg[p][reg_addr];
          rdata_countdown[p] = inject == "late_rdata" ? 4 : 3;
        end
      end else if (rdata_countdown[p] > 0) begin
        rdata_countdown[p]--;
        if (rdata_countdown[p] == 0) begin
          reg_rdata[p] <= rdata_pending[p];
        end
      end

      // BIST result after a while
      if (partition_mbist_en) begin
        partition_bist_count[p]++;
        if (partition_bist_count[p] == 100 + 50 * p) partition_done[p] <= 1'b1;
      end else begin
        partition_bist_count[p] = 0;
      end
    end
  end

  // skid buffers never overflow
  always @(posedge clk) begin
    if (u_arbiter.g_skid[0].u_skid.count > 4 || u_arbiter.g_skid[1].u_skid.count > 4
        || u_arbiter.g_skid[2].u_skid.count > 4 || u_arbiter.g_skid[3].u_skid.count > 4) begin
      fail("skid buffer overflow");
    end
  end

  // frames
  typedef struct {
    logic [3:0]  channel;
    logic [6:0]  length;
    logic [7:0]  lqi;
    logic [31:0] words[$];
  } frame_t;

  frame_t      expected[logic [31:0]];
  int          last_sequence[16];
  int          frame_sequence[logic [31:0]];
  logic [31:0] next_stamp = 32'h1000;
  int          sent_good = 0;
  int          sent_bad = 0;
  int          received = 0;

  initial begin
    for (int g = 0; g < 16; g++) last_sequence[g] = -1;
  end

  task automatic upload(input int p, input int local_channel, input int length, input bit good);
    frame_t frame;
    int     count;
    logic [31:0] word;
    frame.channel = 4'(p * 4 + local_channel);
    frame.length  = 7'(length);
    frame.lqi     = 8'($urandom);
    count = (length + 3) / 4;
    upload_queue[p].push_back({1'b0, 14'd0, 2'(local_channel), frame.lqi, good, 7'(length)});
    upload_queue[p].push_back({1'b0, next_stamp});
    for (int w = 0; w < count; w++) begin
      word = $urandom;
      frame.words.push_back(word);
      upload_queue[p].push_back({w == count - 1, word});
    end
    if (good) begin
      expected[next_stamp] = frame;
      frame_sequence[next_stamp] = sent_good;
      sent_good++;
    end else begin
      sent_bad++;
    end
    next_stamp += 32'd1 + 32'($urandom_range(0, 100));
  endtask

  // stream checker
  logic [31:0] beats[$];
  logic [3:0]  last_keep;
  logic        held_valid = 1'b0;
  logic [36:0] held_beat;
  int          tready_mode = 0;
  logic        ignore_frames = 1'b0;

  always @(posedge clk) begin
    case (tready_mode)
      0:       m_axis_tready <= 1'b1;
      1:       m_axis_tready <= 1'($urandom_range(0, 1));
      default: m_axis_tready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (functional_rst_n) begin
      if (!m_axis_tvalid && (m_axis_tdata != 0 || m_axis_tkeep != 0 || m_axis_tlast)) begin
        fail("stream outputs not zero while tvalid is low");
      end
      if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} != held_beat)) begin
        fail("stream beat changed before its transfer");
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat  <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (tready_mode == 0 && beats.size() > 0 && !m_axis_tvalid) begin
        fail("gap inside a frame with the sink always ready");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats.push_back(m_axis_tdata);
        if (!m_axis_tlast && m_axis_tkeep != 4'hF) fail("partial tkeep before the last beat");
        if (m_axis_tlast && !ignore_frames) begin
          last_keep = m_axis_tkeep;
          check_frame();
          beats.delete();
        end
      end
    end else begin
      held_valid <= 1'b0;
      beats.delete();
    end
  end

  function automatic void check_frame();
    frame_t      frame;
    logic [31:0] stamp;
    logic [3:0]  keep;
    received++;
    if (beats.size() < 3) begin
      fail($sformatf("frame of %0d beats", beats.size()));
      return;
    end
    stamp = beats[1];
    if (!expected.exists(stamp)) begin
      fail($sformatf("unexpected frame with timestamp %h", stamp));
      return;
    end
    frame = expected[stamp];
    expected.delete(stamp);
    if (beats[0] != {12'd0, 1'b1, frame.lqi, frame.length, frame.channel}) begin
      fail($sformatf("descriptor %h, expected channel %0d length %0d lqi %0d", beats[0], frame.channel,
                     frame.length, frame.lqi));
    end
    if (beats.size() != 2 + frame.words.size()) begin
      fail($sformatf("frame %h has %0d beats, expected %0d", stamp, beats.size(), 2 + frame.words.size()));
      return;
    end
    for (int w = 0; w < frame.words.size(); w++) begin
      if (beats[2 + w] != frame.words[w]) fail($sformatf("frame %h word %0d", stamp, w));
    end
    case (frame.length % 4)
      1:       keep = 4'h1;
      2:       keep = 4'h3;
      3:       keep = 4'h7;
      default: keep = 4'hF;
    endcase
    if (last_keep != keep) fail($sformatf("frame %h last tkeep %h", stamp, last_keep));
    if (frame_sequence[stamp] <= last_sequence[frame.channel]) begin
      fail($sformatf("frame %h out of order on channel %0d", stamp, frame.channel));
    end
    last_sequence[frame.channel] = frame_sequence[stamp];
  endfunction

  // ADC source and sample checker
  logic [9:0] adc_count = '0;
  logic [9:0] sample_expect;
  logic       sample_locked = 1'b0;
  int         samples_seen = 0;
  int         sample_gaps = 0;

  always @(posedge adc_clk) begin
    adc_count  <= adc_count + 10'd1;
    adc_data_i <= adc_count;
    adc_data_q <= ~adc_count;
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      samples_seen++;
      if (sample_data[19:10] != ~sample_data[9:0]) fail("sample I and Q do not match");
      if (sample_locked && sample_data[9:0] != sample_expect) sample_gaps++;
      sample_expect = sample_data[9:0] + 10'd1;
      sample_locked = 1'b1;
    end
  end

  // memory enables idle around every change of bist_enable
  logic       bist_enable_seen = 1'b0;
  logic [4:0] enable_seen = '0;
  logic [4:0] enable_now;

  always @(posedge clk) begin
    enable_now = {u_desc_queue.u_sram.u_macro.A_MEN || queue_mem_enable,
                  u_frame_buf.g_bank[3].u_bank.u_macro.A_MEN || bank_mem_enable[3],
                  u_frame_buf.g_bank[2].u_bank.u_macro.A_MEN || bank_mem_enable[2],
                  u_frame_buf.g_bank[1].u_bank.u_macro.A_MEN || bank_mem_enable[1],
                  u_frame_buf.g_bank[0].u_bank.u_macro.A_MEN || bank_mem_enable[0]};
    if (bist_enable != bist_enable_seen && (enable_now != 0 || enable_seen != 0)) begin
      fail("memory enable high next to a change of bist_enable");
    end
    bist_enable_seen <= bist_enable;
    enable_seen      <= enable_now;
  end

  // AXI4-Lite master
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(posedge axil_clk);
    #1ns;
    s_axil_awaddr  = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wvalid  = 1'b1;
    do @(posedge axil_clk); while (!s_axil_awready);
    #1ns;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    do @(posedge axil_clk); while (!s_axil_bvalid);
    resp = s_axil_bresp;
    #1ns;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axil_clk);
    #1ns;
    s_axil_araddr  = addr;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    #1ns;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    resp = s_axil_rresp;
    #1ns;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, data, resp);
    if (resp != 2'b00 || data != value) begin
      fail($sformatf("%s: read %h resp %0d, expected %h", name, data, resp, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp,
                              input string name);
    logic [1:0] resp;
    axil_write(addr, value, resp);
    if (resp != expected_resp) fail($sformatf("%s: write resp %0d", name, resp));
  endtask

  // The AXI4-Lite outputs qualified by a valid are zero while it is low
  always @(posedge axil_clk) begin
    if (!s_axil_rvalid && (s_axil_rdata != 0 || s_axil_rresp != 0)) fail("read data not zero without rvalid");
    if (!s_axil_bvalid && s_axil_bresp != 0) fail("bresp not zero without bvalid");
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() > 0 || upload_queue[0].size() + upload_queue[1].size() + upload_queue[2].size()
            + upload_queue[3].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(200);
    if (expected.size() > 0) fail($sformatf("%0d frames not delivered", expected.size()));
  endtask

  // test sequence
  logic [31:0] value;
  logic [1:0]  resp;
  logic [1:0]  resp_check;
  realtime     reset_fall;
  realtime     write_accept_time;

  always @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) write_accept_time = $realtime;
  end

  initial begin
    #50ns;
    adc_rst_n  = 1'b1;
    axil_rst_n = 1'b1;
    rst_n      = 1'b1;
    wait_clk(20);

    // registers
    expect_read(12'h000, 32'h52584231, "ID");
    expect_read(12'h008, 32'h0000FFFF, "CHANNEL_ENABLE reset");
    expect_write(12'h004, 32'h1, 2'b00, "CONTROL");
    expect_read(12'h004, 32'h1, "CONTROL");
    if (!enable) fail("ENABLE not applied");
    expect_write(12'h008, 32'h0000A5A5, 2'b00, "CHANNEL_ENABLE");
    expect_read(12'h008, 32'h0000A5A5, "CHANNEL_ENABLE");
    expect_read(12'h030, 32'h0, "unlisted address");
    expect_write(12'h030, 32'h1234, 2'b00, "unlisted write");
    expect_write(12'h000, 32'h1234, 2'b00, "ID write");
    expect_read(12'h000, 32'h52584231, "ID after write");
    expect_read(12'h400 + 12'h100 * 2 + 4 * 3, 32'h0203, "partition 2 register 3");
    expect_write(12'h400 + 12'h100 * 1 + 4 * 5, 32'hBEEF, 2'b00, "partition 1 register 5 write");
    expect_read(12'h400 + 12'h100 * 1 + 4 * 5, 32'hBEEF, "partition 1 register 5");
    expect_write(12'h100 + 4 * 7, 32'h7777, 2'b00, "broadcast write");
    for (int p = 0; p < 4; p++) begin
      expect_read(12'h400 + 12'(12'h100 * p) + 4 * 7, 32'h7777, $sformatf("partition %0d after broadcast", p));
    end
    expect_write(12'h400 + 4 * 7, 32'h1111, 2'b00, "partition 0 register 7");
    expect_read(12'h100 + 4 * 7, 32'h1111, "broadcast read returns partition 0");
    if (bus_requests != 13) fail($sformatf("%0d register bus requests for 9 accesses and one broadcast", bus_requests));
    if (samples_seen < 50 || sample_gaps != 0) fail($sformatf("ADC samples %0d gaps %0d", samples_seen, sample_gaps));

    // frames with the sink always ready, then with random back-pressure
    for (int n = 0; n < 24; n++) begin
      upload(n % 4, (n / 4) % 4, $urandom_range(5, 127), n % 7 != 3);
    end
    wait_drained(20000);
    tready_mode = 1;
    for (int n = 0; n < 40; n++) begin
      upload($urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(5, 127), $urandom_range(0, 5) != 0);
    end
    wait_drained(40000);
    expect_read(12'h018, 32'(received), "FRAMES_DELIVERED");
    expect_read(12'h01C, 32'(sent_bad), "FCS_ERRORS");
    expect_read(12'h024, 32'(sent_good), "FRAMES_STORED");

    // fill the ring: 64 frames stay, the rest wait in the partitions
    tready_mode = 2;
    expect_write(12'h010, 32'h1, 2'b00, "IRQ_ENABLE");
    for (int n = 0; n < 72; n++) begin
      upload(n % 4, $urandom_range(0, 3), $urandom_range(5, 20), 1'b1);
    end
    wait_clk(8000);
    expect_read(12'h00C, 32'h00004010, "STATUS with the ring full");
    if (!irq) fail("irq low with frames stored");
    tready_mode = 1;
    wait_drained(40000);
    wait_clk(10);
    if (irq) fail("irq high with the ring empty");
    expect_read(12'h00C, 32'h0, "STATUS with the ring empty");

    // a slow clk overflows the ADC FIFO
    clk_half = 20ns;
    wait_clk(100);
    clk_half = 4.2553ns;
    wait_clk(20);
    axil_read(12'h020, value, resp);
    if (value == 0 || resp != 0) fail($sformatf("ADC_OVERFLOW %0d after a slow clk", value));
    sample_locked = 1'b0;
    sample_gaps = 0;

    // ADC reset alone: the samples jump once and never repeat
    wait_clk(50);
    if (sample_gaps != 0) fail("ADC samples lost after the slow clk");
    adc_rst_n = 1'b0;
    wait_clk(5);
    adc_rst_n = 1'b1;
    wait_clk(10);
    expect_read(12'h020, 32'h0, "ADC_OVERFLOW after adc_rst_n");
    wait_clk(200);
    if (sample_gaps > 1) fail($sformatf("ADC samples out of sequence %0d times after adc_rst_n", sample_gaps));
    sample_gaps = 0;

    // register reset alone keeps the configuration
    sample_gaps = 0;
    axil_rst_n = 1'b0;
    fork
      begin
        @(posedge axil_clk);
        #1ns;
        s_axil_araddr  = 12'h004;
        s_axil_arvalid = 1'b1;
        repeat (8) begin
          @(posedge axil_clk);
          if (s_axil_arready) fail("read accepted during axil_rst_n");
        end
        #1ns;
        s_axil_arvalid = 1'b0;
      end
    join
    axil_rst_n = 1'b1;
    expect_read(12'h004, 32'h1, "CONTROL after axil_rst_n");
    expect_read(12'h008, 32'h0000A5A5, "CHANNEL_ENABLE after axil_rst_n");

    // core reset alone: an access in flight gets SLVERR, ID stays reachable
    fork
      begin
        axil_read(12'h400 + 4 * 3, value, resp);
        if (resp != 2'b10 || value != 0) fail($sformatf("read in flight at core reset: resp %0d data %h", resp, value));
      end
      begin
        @(posedge axil_clk iff s_axil_arready);
        rst_n = 1'b0;
      end
    join
    expect_read(12'h000, 32'h52584231, "ID during core reset");
    axil_read(12'h00C, value, resp);
    if (value[0] != 1'b1) fail("STATUS.CORE_RESET low during core reset");
    fork
      begin
        axil_read(12'h008, value, resp);
        if (resp != 2'b00 || value != 32'h0000FFFF) fail($sformatf("CHANNEL_ENABLE after core reset %h", value));
      end
      begin
        wait_clk(30);
        rst_n = 1'b1;
      end
    join
    wait_clk(100);
    if (sample_gaps > 1) fail($sformatf("ADC samples out of sequence %0d times after core reset", sample_gaps));

    // Core reset pulses of one clk cycle, and glitches just before a clk edge, at every
    // offset around a write. A write accepted within two axil_clk cycles after rst_n
    // falls gets SLVERR and has no effect, and every write is answered.
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          axil_write(12'h008, 32'h1234, resp);
        end
        begin
          @(posedge axil_clk);
          repeat (offset / 2) @(posedge clk);
          if (offset % 2 == 0) begin
            #1ns;
            reset_fall = $realtime;
            rst_n = 1'b0;
            @(posedge clk);
            #1ns;
          end else begin
            #(2.0 * clk_half - 1.0ns);
            reset_fall = $realtime;
            rst_n = 1'b0;
            #0.5ns;
          end
          rst_n = 1'b1;
        end
      join
      wait_clk(40);
      axil_read(12'h008, value, resp_check);
      if (write_accept_time >= reset_fall && write_accept_time <= reset_fall + 8.0 * clk_half) begin
        if (resp != 2'b10 || value != 32'h0000FFFF) begin
          fail($sformatf("write accepted at %0t after rst_n fell at %0t: resp %0d, CHANNEL_ENABLE %h",
                         write_accept_time, reset_fall, resp, value));
        end
      end else if (resp == 2'b10 && value != 32'h0000FFFF) begin
        fail($sformatf("write answered with SLVERR landed (offset %0d)", offset));
      end
      expect_write(12'h008, 32'hFFFF, 2'b00, "CHANNEL_ENABLE restore");
    end

    // register reset while a partition read waits in clk: one bus request only,
    // and an access in the first cycle after the reset ends completes
    bus_requests = 0;
    @(posedge axil_clk);
    #1ns;
    s_axil_araddr  = 12'h400 + 12'h100 * 3 + 4 * 9;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    #1ns;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    @(posedge axil_clk);
    #1ns;
    axil_rst_n = 1'b0;
    repeat (4) @(posedge axil_clk);
    #1ns;
    s_axil_rready = 1'b0;
    axil_rst_n    = 1'b1;
    repeat (2) @(posedge axil_clk);
    expect_read(12'h400 + 12'h100 * 3 + 4 * 10, 32'h030A, "partition read right after axil_rst_n");
    if (bus_requests != 2) fail($sformatf("%0d bus requests across the register reset, expected 2", bus_requests));

    // core reset in mid-traffic: frames in flight are lost, later frames are clean
    tready_mode = 1;
    for (int n = 0; n < 8; n++) upload(n % 4, 2, 60, 1'b1);
    @(posedge clk iff buffer_read_valid);
    wait_clk(7);
    rst_n = 1'b0;
    for (int p = 0; p < 4; p++) upload_queue[p].delete();
    expected.delete();
    wait_clk(10);
    rst_n = 1'b1;
    wait_clk(20);
    for (int n = 0; n < 8; n++) upload(n % 4, 3, 20 + n, 1'b1);
    wait_drained(20000);

    // BIST during readout discards the stored frames
    tready_mode = 2;
    for (int n = 0; n < 12; n++) upload(n % 4, 0, 100, 1'b1);
    wait_clk(3000);
    tready_mode = 0;
    @(posedge clk iff buffer_read_valid);
    wait_clk(5);
    ignore_frames = 1'b1;
    mbist_en = 1'b1;
    wait_clk(20);
    axil_read(12'h00C, value, resp);
    if (value[1:0] != 2'b11) fail($sformatf("STATUS during BIST %h", value));
    fork
      begin
        @(posedge clk iff mbist_done);
      end
      begin
        wait_clk(20000);
        fail("BIST did not finish");
      end
    join_any
    disable fork;
    if (mbist_fail) fail("BIST failed");
    mbist_en = 1'b0;
    partition_done = '0;
    expected.delete();
    ignore_frames = 1'b0;
    wait_clk(20);
    axil_read(12'h00C, value, resp);
    if (value != 32'h4) fail($sformatf("STATUS after BIST %h", value));
    tready_mode = 1;
    wait_clk(500);
    if (received == 0) fail("no frames");
    for (int n = 0; n < 8; n++) upload(n % 4, 1, 33, 1'b1);
    wait_drained(20000);

    $display("frames received %0d, samples %0d", received, samples_seen);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
