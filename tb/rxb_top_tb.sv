// Self-checking testbench of rxb_top
`timescale 1ns/1ps

module rxb_top_tb;

  // Register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_CHANNEL_ENABLE   = 12'h008;
  localparam logic [11:0] ADDR_STATUS           = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] ADDR_TIMESTAMP        = 12'h014;
  localparam logic [11:0] ADDR_FRAMES_DELIVERED = 12'h018;
  localparam logic [11:0] ADDR_FCS_ERRORS       = 12'h01C;
  localparam logic [11:0] ADDR_ADC_OVERFLOW     = 12'h020;
  localparam logic [11:0] ADDR_FRAMES_STORED    = 12'h024;
  localparam logic [11:0] ADDR_BROADCAST        = 12'h100;
  localparam logic [11:0] ADDR_PARTITION        = 12'h400;

  localparam logic [31:0] ID_VALUE       = 32'h52584231;
  localparam logic [31:0] DEMOD_ID_VALUE = 32'h0000D154;

  // Partition loop and sync settings out of reset
  localparam logic [31:0] CARRIER_GAIN_RESET   = 32'h00005B9D;
  localparam logic [31:0] TIMING_GAIN_RESET    = 32'h00002829;
  localparam logic [31:0] SYNC_THRESHOLD_RESET = 32'h00000870;

  localparam int REG_DEMOD_ID       = 'h00;
  localparam int REG_CARRIER_GAIN   = 'h01;
  localparam int REG_TIMING_GAIN    = 'h02;
  localparam int REG_SYNC_THRESHOLD = 'h03;
  localparam int REG_FRAMES_OK      = 'h10;
  localparam int REG_FRAMES_DROPPED = 'h14;
  localparam int REG_FRAMES_SHORT   = 'h18;
  localparam int REG_FRAMES_BAD_FCS = 'h1C;
  localparam int REG_MBIST_STATUS   = 'h20;
  localparam int REG_TIMESTAMP_LO   = 'h21;
  localparam int REG_TIMESTAMP_HI   = 'h22;

  // The low_threshold run lowers one partition's preamble threshold until the correlation
  // sidelobes beside a preamble peak are hits too
  localparam int          LOW_THRESHOLD_PARTITION = 1;
  localparam logic [31:0] LOW_THRESHOLD           = 32'h00000850;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Signal timing of a frame, in ADC samples (one symbol is 16 us)
  localparam int SYMBOL_SAMPLES = 1280;
  localparam int SYNC_SAMPLES   = 10 * SYMBOL_SAMPLES;

  // Accepted lateness of a timestamp, in clk cycles
  localparam int LATE_LIMIT  = 6000;
  localparam int EARLY_LIMIT = 1;

  localparam real ADC_PERIOD_NS  = 12.5;
  localparam real SCAN_PERIOD_NS = 40.0;

  localparam int ADC_DEPTH      = 1 << 19;
  localparam int FRAME_FILE_MAX = 1 + 40 * 512;
  localparam int EXPECTED_MAX   = 1024;

  // Expected frame states
  localparam int REQUIRED  = 0;
  localparam int OPTIONAL  = 1;
  localparam int FORBIDDEN = 2;

  // tready patterns
  localparam int READY_HIGH      = 0;
  localparam int READY_MOSTLY    = 1;
  localparam int READY_LOW       = 2;
  localparam int READY_COLLIDE   = 3;
  localparam int READY_CHOPPY    = 4;
  localparam int READY_HOLD_LAST = 5;
  localparam int READY_MANUAL    = 6;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic [9:0]  adc_data_i = '0;
  logic [9:0]  adc_data_q = '0;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        axil_clk = 1'b0;
  logic        axil_rst_n = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_clk_top = 1'b0;
  logic        scan_clk_p0 = 1'b0;
  logic        scan_clk_p1 = 1'b0;
  logic        scan_clk_p2 = 1'b0;
  logic        scan_clk_p3 = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  rxb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_data_i     (adc_data_i),
    .adc_data_q     (adc_data_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_clk_top   (scan_clk_top),
    .scan_clk_p0    (scan_clk_p0),
    .scan_clk_p1    (scan_clk_p1),
    .scan_clk_p2    (scan_clk_p2),
    .scan_clk_p3    (scan_clk_p3),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  rxb_axis_monitor u_axis_monitor (
    .clk    (clk),
    .enable (checks_on),
    .rst_n  (rst_n && !mbist_en),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  rxb_axil_monitor u_axil_monitor (
    .clk     (axil_clk),
    .enable  (checks_on),
    .rst_n   (axil_rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "workload";
  string lqi_name = "";
  real   period_ns = 8.5106;
  real   clk_half_ns = 4.255;
  real   clk_period_ns = 8.51;

  // Errors and verdict
  int unsigned errors = 0;
  real         watchdog_us = 0.0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %t: %s", $realtime, text);
    end
  endtask

  // Clocks. Outputs are sampled on rising edges, where processes see the values from before
  // the edge, and inputs change on the falling edge of clk with blocking assignments. Every
  // time step costs a whole evaluation of the design, so the bench adds none of its own.
  logic functional_clocks_on = 1'b0;
  logic checks_on = 1'b0;
  logic core_clock_held = 1'b0;
  logic scan_clocks_on = 1'b0;
  longint unsigned clk_cycles = 0;

  initial begin
    forever begin
      #(clk_half_ns);
      if (functional_clocks_on && !core_clock_held) begin
        clk = 1'b1;
        axil_clk = !axil_clk;
      end
      #(clk_half_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
  end

  // The ADC clock starts at an odd offset to stay clear of clk edges
  localparam real ADC_FIRST_EDGE_NS = 3.17;

  initial begin
    #(ADC_FIRST_EDGE_NS);
    forever begin
      if (functional_clocks_on) begin
        adc_clk = 1'b1;
      end
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD_NS / 2.0);
    end
  end

  // Shift groups rise 8 ns apart, each high for 4 ns, so all are low in the last 4 ns
  event scan_quiet;

  initial begin
    wait (scan_clocks_on);
    forever begin
      if (scan_clocks_on) scan_clk_top = 1'b1;
      #4.0;
      scan_clk_top = 1'b0;
      #4.0;
      if (scan_clocks_on) scan_clk_p0 = 1'b1;
      #4.0;
      scan_clk_p0 = 1'b0;
      #4.0;
      if (scan_clocks_on) scan_clk_p1 = 1'b1;
      #4.0;
      scan_clk_p1 = 1'b0;
      #4.0;
      if (scan_clocks_on) scan_clk_p2 = 1'b1;
      #4.0;
      scan_clk_p2 = 1'b0;
      #4.0;
      if (scan_clocks_on) scan_clk_p3 = 1'b1;
      #4.0;
      scan_clk_p3 = 1'b0;
      #2.0;
      -> scan_quiet;
      #2.0;
    end
  end

  // Core reset epochs: the core leaves reset on the third clk edge after rst_n rises
  localparam int EPOCH_MAX = 16;
  realtime epoch_time [EPOCH_MAX];
  int      epoch_count = 0;
  int      edges_since_release = 0;

  int      adc_edges = 0;
  int      epoch_adc_edges = 0;

  always @(posedge adc_clk) begin
    adc_edges = adc_edges + 1;
  end

  // A reset pulse may hold no clk edge
  always @(negedge rst_n) begin
    edges_since_release = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release <= 0;
    end else begin
      // A train of short resets makes more epochs than the table holds, so the oldest go
      if (edges_since_release == 2) begin
        if (epoch_count == EPOCH_MAX) begin
          for (int k = 1; k < EPOCH_MAX; k++) epoch_time[k - 1] = epoch_time[k];
          epoch_count = EPOCH_MAX - 1;
        end
        epoch_time[epoch_count] = $realtime;
        epoch_count = epoch_count + 1;
        epoch_adc_edges = adc_edges;
      end
      edges_since_release <= edges_since_release + 1;
    end
  end

  // Stimulus files. The LQI table gives every frame's LQI under each alignment of the first pass
  // after a core reset (capture delay and enable point), for passes that start on PASS_EDGE.
  localparam int PASS_EDGE        = 96;
  localparam int LQI_COLUMNS_MAX  = 512;
  localparam int LQI_TABLE_MAX    = 2 + 64 * LQI_COLUMNS_MAX;
  logic [11:0] lqi_table [LQI_TABLE_MAX];
  int          lqi_columns = 0;
  int          lqi_rows = 0;
  logic [23:0] adc_samples [ADC_DEPTH];
  int          adc_count = 0;
  logic [31:0] frame_file [FRAME_FILE_MAX];
  int          file_frames = 0;

  // Model outcome of each record: bit 0 stored with CONTROL.KEEP_BAD_FCS clear, bit 1 stored
  // with it set, bit 2 counted in FCS_ERRORS
  localparam int RECORD_MAX = 512;
  logic [3:0]  outcome_file [RECORD_MAX];

  task automatic load_case(input string name);
    string adc_path;
    string frames_path;
    adc_path    = {"tests/cases/", name, "_adc.hex"};
    frames_path = {"tests/cases/", name, "_frames.hex"};
    for (int n = 0; n < ADC_DEPTH; n++) begin
      adc_samples[n] = 24'h800000;
    end
    for (int n = 0; n < FRAME_FILE_MAX; n++) begin
      frame_file[n] = 32'hFFFFFFFF;
    end
    for (int n = 0; n < RECORD_MAX; n++) begin
      outcome_file[n] = 4'hF;
    end
    $readmemh(adc_path, adc_samples);
    $readmemh(frames_path, frame_file);
    $readmemh({"tests/cases/", name, "_outcome.hex"}, outcome_file);
    for (int n = 0; n < LQI_TABLE_MAX; n++) begin
      lqi_table[n] = '0;
    end
    $readmemh({"tests/cases/", lqi_name == "" ? name : lqi_name, "_lqi.hex"}, lqi_table);
    lqi_columns = int'(lqi_table[0]);
    lqi_rows = int'(lqi_table[1]);
    if (lqi_columns > LQI_COLUMNS_MAX || lqi_rows * lqi_columns + 2 > LQI_TABLE_MAX) begin
      $display("ERROR LQI table of case %s too large", name);
      errors++;
      finish_run();
    end
    adc_count = 0;
    while (adc_count < ADC_DEPTH && adc_samples[adc_count][23] == 1'b0) begin
      adc_count++;
    end
    file_frames = int'(frame_file[0]);
    if (adc_count == 0 || file_frames <= 0 || file_frames > RECORD_MAX || outcome_file[file_frames - 1] == 4'hF) begin
      $display("ERROR cannot read case %s (%0d samples, %0d frames)", name, adc_count, file_frames);
      errors++;
      finish_run();
    end
    $display("case %s: %0d ADC samples (%0.3f ms), %0d frames", name, adc_count,
             adc_count * ADC_PERIOD_NS / 1.0e6, file_frames);
  endtask

  function automatic int record_word(input int frame, input int word);
    return int'(frame_file[1 + 40 * frame + word]);
  endfunction

  // Sample at which the frame's transmitter stops, or 0 for a whole frame
  function automatic int frame_stop(input int frame);
    return record_word(frame, 34);
  endfunction

  // ADC feed: one pass plays the case file once from its first sample
  localparam int PASS_MAX = 4;
  realtime pass_start [PASS_MAX];
  int      pass_edge [PASS_MAX];
  logic    pin_pass_edge = 1'b0;
  int      pass_target_edge = PASS_EDGE;
  int      pass_count = 0;
  int      feed_pass = -1;
  int      feed_index = 0;
  int      feed_first = 0;
  int      feed_limit = 0;
  int      feed_delay = 0;
  logic    feed_active = 1'b0;

  // A sample goes onto the pins in the second half of the adc_clk period before its rising
  // edge and is replaced by zero in the first half after it, so that a capture on the falling
  // edge would see no signal. Both changes ride on clk edges that lie at least 0.5 ns from any
  // adc_clk edge, which adds no time steps.
  logic [9:0] feed_i = '0;
  logic [9:0] feed_q = '0;
  logic       pin_noise = 1'b0;

  int unsigned noise_state = 11;
  function automatic int unsigned noise_next();
    noise_state = noise_state * 32'd1664525 + 32'd1013904223;
    return noise_state >> 8;
  endfunction

  always @(negedge adc_clk) begin
    if (feed_active && feed_index < feed_limit) begin
      feed_i = adc_samples[feed_index][19:10];
      feed_q = adc_samples[feed_index][9:0];
      if (feed_index == feed_first) begin
        pass_start[feed_pass] = $realtime + ADC_PERIOD_NS / 2.0 - feed_first * ADC_PERIOD_NS;
        pass_edge[feed_pass] = feed_first == 0 ? adc_edges + 1 - epoch_adc_edges : -1;
      end
      feed_index = feed_index + 1;
    end else if (pin_noise) begin
      feed_i = 10'(noise_next());
      feed_q = 10'(noise_next() >> 10);
      feed_active = 1'b0;
    end else begin
      feed_i = '0;
      feed_q = '0;
      feed_active = 1'b0;
    end
  end

  always @(clk) begin
    real phase;
    phase = $realtime - ADC_FIRST_EDGE_NS;
    phase = phase - ADC_PERIOD_NS * $floor(phase / ADC_PERIOD_NS);
    if (phase > 0.5 && phase < ADC_PERIOD_NS / 2.0 - 0.5) begin
      adc_data_i = '0;
      adc_data_q = '0;
    end else if (phase > ADC_PERIOD_NS / 2.0 + 0.5 && phase < ADC_PERIOD_NS - 0.5) begin
      adc_data_i = feed_i;
      adc_data_q = feed_q;
    end
  end

  // Expected frames, one entry per frame and pass
  int          expected_count = 0;
  int          expected_frame [EXPECTED_MAX];
  int          expected_pass [EXPECTED_MAX];
  int          expected_state [EXPECTED_MAX];
  logic        expected_delivered [EXPECTED_MAX];
  realtime     expected_forbid_after [EXPECTED_MAX];
  logic        expected_cut [EXPECTED_MAX];
  logic [15:0] channel_mask = 16'hFFFF;

  function automatic int frame_channel(input int frame);
    return record_word(frame, 0) & 'hF;
  endfunction

  function automatic int frame_length(input int frame);
    return (record_word(frame, 0) >> 4) & 'h7F;
  endfunction

  function automatic logic frame_good(input int frame);
    return ((record_word(frame, 0) >> 19) & 1) == 1 && frame_length(frame) >= 5;
  endfunction

  // Stored and delivered under the KEEP_BAD_FCS setting in force when the frame reaches the arbiter
  function automatic logic frame_stored(input int frame, input logic keep);
    return keep ? outcome_file[frame][1] : outcome_file[frame][0];
  endfunction

  function automatic logic frame_fcs_error(input int frame);
    return outcome_file[frame][2];
  endfunction

  function automatic int frame_sfd(input int frame);
    return record_word(frame, 1);
  endfunction

  function automatic realtime sample_time(input int pass, input int sample);
    return pass_start[pass] + sample * ADC_PERIOD_NS;
  endfunction

  function automatic realtime frame_start_time(input int entry);
    return sample_time(expected_pass[entry], frame_sfd(expected_frame[entry]) - SYNC_SAMPLES);
  endfunction

  function automatic realtime frame_end_time(input int entry);
    int frame;
    frame = expected_frame[entry];
    return sample_time(expected_pass[entry], frame_sfd(frame) + (2 + 2 * frame_length(frame)) * SYMBOL_SAMPLES);
  endfunction

  function automatic int frame_end_sample(input int frame);
    return frame_sfd(frame) + (3 + 2 * frame_length(frame)) * SYMBOL_SAMPLES;
  endfunction

  function automatic int first_sfd_sample();
    int first;
    first = frame_sfd(0);
    for (int f = 1; f < file_frames; f++) begin
      if (frame_sfd(f) < first) first = frame_sfd(f);
    end
    return first;
  endfunction

  // End of the first wave: frames whose preamble starts within a frame's sync time of the first
  function automatic int first_wave_end();
    int first;
    int last;
    first = first_sfd_sample();
    last = 0;
    for (int f = 0; f < file_frames; f++) begin
      if (frame_sfd(f) < first + SYNC_SAMPLES && frame_end_sample(f) > last) last = frame_end_sample(f);
    end
    return last < adc_count ? last : adc_count;
  endfunction

  // Sample after the k-th group of overlapping frames, where no frame is on the air
  function automatic int quiet_point(input int groups);
    int point;
    int found;
    logic moved;
    point = 0;
    found = 0;
    while (found < groups && point < adc_count) begin
      // Earliest frame that starts after point, then the end of everything overlapping it
      int start;
      start = adc_count;
      for (int f = 0; f < file_frames; f++) begin
        if (frame_sfd(f) - SYNC_SAMPLES >= point && frame_sfd(f) - SYNC_SAMPLES < start) start = frame_sfd(f) - SYNC_SAMPLES;
      end
      if (start >= adc_count) return adc_count;
      point = start;
      do begin
        moved = 1'b0;
        for (int f = 0; f < file_frames; f++) begin
          if (frame_sfd(f) - SYNC_SAMPLES <= point && frame_end_sample(f) > point) begin
            point = frame_end_sample(f);
            moved = 1'b1;
          end
        end
      end while (moved);
      found++;
    end
    return point < adc_count ? point : adc_count;
  endfunction

  // Some symbols after the last SFD of the k-th group of frames, where the rest of that group
  // no longer matters to a run that drops it
  function automatic int group_sfd_end(input int groups, input int symbols);
    int last;
    last = 0;
    for (int f = 0; f < file_frames; f++) begin
      if (frame_sfd(f) > quiet_point(groups - 1) && frame_sfd(f) < quiet_point(groups) && frame_sfd(f) > last) last = frame_sfd(f);
    end
    return last + symbols * SYMBOL_SAMPLES;
  endfunction

  // A pass that is not pinned skips the noise ahead of the first preamble, keeping
  // LEAD_SAMPLES of it. The skip is whole rotation periods, so the channelizer sees the frames
  // in the same phase as from sample 0. Passes with a feed delay keep the whole lead, because
  // the demodulator's acquisition at each input phase is what they measure.
  localparam int LEAD_SAMPLES = 400;

  function automatic int lead_skip();
    int skip;
    skip = first_sfd_sample() - SYNC_SAMPLES - LEAD_SAMPLES;
    return skip > 0 ? skip / 32 * 32 : 0;
  endfunction

  // Start a pass of the case file up to sample limit. Frames on enabled channels that the model
  // stores under keep_setting are required, and frames that the limit cuts after their SFD are
  // optional.
  logic keep_setting = 1'b0;

  task automatic start_pass(input int limit);
    int pass;
    pass = pass_count;
    pass_count++;
    for (int f = 0; f < file_frames; f++) begin
      if (expected_count < EXPECTED_MAX && frame_sfd(f) < limit) begin
        expected_frame[expected_count] = f;
        expected_pass[expected_count] = pass;
        expected_delivered[expected_count] = 1'b0;
        expected_forbid_after[expected_count] = 1.0e18;
        expected_cut[expected_count] = frame_end_sample(f) > limit;
        if (frame_end_sample(f) > limit) begin
          expected_state[expected_count] = OPTIONAL;
        end else if (frame_stored(f, keep_setting) && channel_mask[frame_channel(f)]) begin
          expected_state[expected_count] = REQUIRED;
        end else begin
          expected_state[expected_count] = FORBIDDEN;
        end
        expected_count++;
      end
    end
    pass_start[pass] = 1.0e18;
    pass_edge[pass] = 0;
    if (pin_pass_edge && feed_delay == 0) begin
      if (adc_edges - epoch_adc_edges >= pass_target_edge - 2) fail("configuration not done before the pinned pass edge");
      while (adc_edges - epoch_adc_edges < pass_target_edge - 2) @(negedge adc_clk);
    end else begin
      repeat (feed_delay) @(posedge adc_clk);
    end
    @(posedge adc_clk);
    feed_pass = pass;
    feed_first = 0;
    if (!pin_pass_edge) feed_first = lead_skip();
    feed_index = feed_first;
    feed_limit = limit;
    feed_active = 1'b1;
    @(posedge adc_clk);
    @(posedge adc_clk);
  endtask

  task automatic wait_feed_sample(input int sample);
    while (feed_active && feed_index < sample) begin
      @(posedge adc_clk);
    end
  endtask

  task automatic wait_feed_end();
    while (feed_active) begin
      @(posedge adc_clk);
    end
  endtask

  // Stop the running pass, whose unfinished frames become optional
  task automatic stop_pass();
    realtime now;
    now = $realtime;
    @(posedge adc_clk);
    feed_active = 1'b0;
    for (int e = 0; e < expected_count; e++) begin
      if (expected_pass[e] == feed_pass && expected_state[e] == REQUIRED && frame_end_time(e) > now) begin
        expected_state[e] = OPTIONAL;
      end
    end
  endtask

  // Frames that overlap a disturbance become optional
  task automatic disturb(input realtime from_time, input realtime to_time);
    for (int e = 0; e < expected_count; e++) begin
      if (expected_state[e] == REQUIRED && !expected_delivered[e] && pass_start[expected_pass[e]] < 1.0e17 &&
          frame_start_time(e) - SYMBOL_SAMPLES * ADC_PERIOD_NS < to_time &&
          frame_end_time(e) + SYMBOL_SAMPLES * ADC_PERIOD_NS > from_time) begin
        expected_state[e] = OPTIONAL;
      end
    end
  endtask

  // Every undelivered frame of the passes so far becomes optional
  task automatic forgive_all();
    for (int e = 0; e < expected_count; e++) begin
      if (expected_state[e] == REQUIRED && !expected_delivered[e]) begin
        expected_state[e] = OPTIONAL;
      end
    end
  endtask

  // Stream sink
  int   ready_mode = READY_HIGH;
  int   stall_after_beats = 0;
  int   beat_count = 0;
  int   ready_phase = 0;
  logic manual_ready = 1'b0;

  // Stalls come from the bench's own generators, not $urandom: a simulator may
  // reorder $urandom calls between processes, which moves the whole stimulus.
  int unsigned ready_state = 7;
  function automatic int unsigned ready_next();
    ready_state = ready_state * 32'd1664525 + 32'd1013904223;
    return ready_state >> 8;
  endfunction

  always @(negedge clk) begin
    ready_phase = ready_phase + 1;
    if (stall_after_beats > 0 && beat_count >= stall_after_beats) begin
      m_axis_tready = 1'b0;
    end else case (ready_mode)
      READY_HIGH:    m_axis_tready = 1'b1;
      READY_MOSTLY:  m_axis_tready = (ready_next() % 16) != 0;
      READY_LOW:     m_axis_tready = 1'b0;
      READY_HOLD_LAST: m_axis_tready = !(m_axis_tvalid && m_axis_tlast);
      READY_MANUAL:    m_axis_tready = manual_ready;
      READY_COLLIDE: begin
        // Thirds, then pairs, then bursts, so the reader meets uploads in every phase
        case ((ready_phase / 4096) % 3)
          0:       m_axis_tready = (ready_phase % 3) == 0;
          1:       m_axis_tready = (ready_phase % 3) != 2;
          default: m_axis_tready = ((ready_phase / 5) % 2) == 0;
        endcase
      end
      default:       m_axis_tready = (ready_next() % 8) < 5;
    endcase
  end

  // Frame collector and checker
  logic [31:0] beat_data [40];
  logic [3:0]  beat_keep [40];
  int          frames_seen = 0;
  int          frames_correct = 0;
  int          frames_bad_fcs = 0;
  int          frames_partial = 0;
  int          frames_after_epoch = 0;
  int          good_delivered [16];
  realtime     last_sfd_channel [16];
  int          latency_min = 1 << 30;
  int          latency_max = -(1 << 30);
  longint unsigned last_beat_cycle = 0;
  logic [3:0]  stamp_ones = 4'h0;
  logic [3:0]  stamp_zeros = 4'h0;

  initial begin
    for (int g = 0; g < 16; g++) begin
      good_delivered[g] = 0;
      last_sfd_channel[g] = -1.0;
    end
  end

  function automatic logic [3:0] last_keep(input int length);
    case (length % 4)
      0:       return 4'hF;
      1:       return 4'h1;
      2:       return 4'h3;
      default: return 4'h7;
    endcase
  endfunction

  function automatic logic content_matches(input int frame, input int channel, input int length);
    logic [31:0] mask;
    if (frame_channel(frame) != channel || frame_length(frame) != length) return 1'b0;
    for (int w = 0; w < (length + 3) / 4; w++) begin
      mask = 32'hFFFFFFFF;
      if (w == (length + 3) / 4 - 1) begin
        case (length % 4)
          1:       mask = 32'h000000FF;
          2:       mask = 32'h0000FFFF;
          3:       mask = 32'h00FFFFFF;
          default: mask = 32'hFFFFFFFF;
        endcase
      end
      if (((beat_data[2 + w] ^ record_word(frame, 2 + w)) & mask) != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Lateness of a timestamp against a frame's SFD, counted from the core reset before the SFD
  function automatic logic timestamp_fits(input int entry, input logic [31:0] stamp, output int late);
    realtime sfd;
    int      expected;
    sfd = sample_time(expected_pass[entry], frame_sfd(expected_frame[entry]));
    late = 0;
    for (int k = epoch_count - 1; k >= 0; k--) begin
      if (epoch_time[k] <= sfd) begin
        expected = int'((sfd - epoch_time[k]) / clk_period_ns - 0.5);
        late = int'(stamp) - expected;
        return late >= -EARLY_LIMIT && late <= LATE_LIMIT;
      end
    end
    return 1'b0;
  endfunction

  function automatic int entry_rank(input int entry);
    if (expected_state[entry] == FORBIDDEN || expected_forbid_after[entry] < $realtime) return 2;
    return expected_state[entry];
  endfunction

  // Alignments that every LQI so far fits
  logic lqi_alive [LQI_COLUMNS_MAX];
  int   lqi_checked = 0;

  initial begin
    for (int c = 0; c < LQI_COLUMNS_MAX; c++) begin
      lqi_alive[c] = 1'b1;
    end
  end

  task automatic check_lqi(input int entry, input logic [7:0] lqi);
    int row;
    int alive;
    int earlier;
    row = expected_frame[entry];
    if (expected_pass[entry] != 0 || pass_edge[0] != pass_target_edge || row >= lqi_rows || expected_cut[entry]) return;
    alive = 0;
    earlier = 0;
    for (int c = 0; c < lqi_columns; c++) begin
      if (lqi_alive[c]) earlier++;
      if (lqi_alive[c] && lqi_table[2 + row * lqi_columns + c] != {4'd0, lqi}) lqi_alive[c] = 1'b0;
      if (lqi_alive[c]) alive++;
    end
    lqi_checked++;
    if (alive == 0 && earlier != 0) begin
      fail($sformatf("LQI %0d of record %0d (channel %0d) fits none of the alignments that the %0d frames before fit",
                     lqi, row, frame_channel(row), lqi_checked - 1));
    end
  endtask

  task automatic check_frame();
    int          channel;
    int          length;
    int          beats;
    int          found;
    int          late;
    int          twice;
    int          content;
    int          partial;
    logic [31:0] descriptor;
    logic [31:0] record;
    descriptor = beat_data[0];
    channel = int'(descriptor[3:0]);
    length = int'(descriptor[10:4]);
    beats = beat_count;
    frames_seen++;
    if (descriptor[31:20] != 0) begin
      fail($sformatf("descriptor %h: upper bits set", descriptor));
    end
    if (length < 5) begin
      fail($sformatf("frame of length %0d delivered on channel %0d", length, channel));
      return;
    end
    if (beats != 2 + (length + 3) / 4) begin
      fail($sformatf("frame of length %0d on channel %0d has %0d beats", length, channel, beats));
      return;
    end
    for (int b = 0; b < beats - 1; b++) begin
      if (beat_keep[b] != 4'hF) begin
        fail($sformatf("channel %0d beat %0d tkeep %h", channel, b, beat_keep[b]));
      end
    end
    if (beat_keep[beats - 1] != last_keep(length)) begin
      fail($sformatf("channel %0d length %0d last tkeep %h", channel, length, beat_keep[beats - 1]));
    end

    // Earliest undelivered entry with this content and a fitting timestamp, required ones first
    found = -1;
    twice = -1;
    content = -1;
    partial = -1;
    for (int e = 0; e < expected_count; e++) begin
      // A frame cut after its PHR ends on the zeros after the pass, whose CRC-16 is zero too, so
      // it can be delivered with its length and a PSDU that no record holds
      if (pass_start[expected_pass[e]] < 1.0e17 && expected_cut[e] && !expected_delivered[e] &&
          frame_channel(expected_frame[e]) == channel && frame_length(expected_frame[e]) == length &&
          !content_matches(expected_frame[e], channel, length) && timestamp_fits(e, beat_data[1], late)) begin
        partial = e;
      end
      if (pass_start[expected_pass[e]] < 1.0e17 && content_matches(expected_frame[e], channel, length)) begin
        content = e;
        if (timestamp_fits(e, beat_data[1], late)) begin
          if (expected_delivered[e]) begin
            twice = e;
          end else if (found < 0 || entry_rank(e) < entry_rank(found)) begin
            found = e;
          end
        end
      end
    end
    if (found < 0 && partial >= 0) begin
      $display("note %t: record %0d of pass %0d, cut by the pass limit, delivered with the zeros after it",
               $realtime, expected_frame[partial], expected_pass[partial]);
      expected_delivered[partial] = 1'b1;
      frames_correct++;
      frames_after_epoch++;
      frames_partial++;
      return;
    end
    if (found < 0) begin
      if (twice >= 0) begin
        fail($sformatf("frame of channel %0d length %0d (record %0d) delivered twice",
                       channel, length, expected_frame[twice]));
      end else if (content >= 0) begin
        void'(timestamp_fits(content, beat_data[1], late));
        fail($sformatf("frame of channel %0d length %0d (record %0d): timestamp %0d is %0d cycles late",
                       channel, length, expected_frame[content], beat_data[1], late));
      end else begin
        fail($sformatf("unexpected frame: channel %0d length %0d timestamp %0d first word %h",
                       channel, length, beat_data[1], beat_data[2]));
      end
      return;
    end

    void'(timestamp_fits(found, beat_data[1], late));
    expected_delivered[found] = 1'b1;
    if (expected_state[found] == FORBIDDEN) begin
      fail($sformatf("frame record %0d of pass %0d must not be delivered (bad FCS, short or disabled channel)",
                     expected_frame[found], expected_pass[found]));
      return;
    end
    if ($realtime > expected_forbid_after[found]) begin
      fail($sformatf("frame record %0d of pass %0d delivered after BIST", expected_frame[found], expected_pass[found]));
      return;
    end
    if (sample_time(expected_pass[found], frame_sfd(expected_frame[found])) <= last_sfd_channel[channel]) begin
      fail($sformatf("channel %0d frames out of order at record %0d", channel, expected_frame[found]));
    end
    last_sfd_channel[channel] = sample_time(expected_pass[found], frame_sfd(expected_frame[found]));
    record = 32'(record_word(expected_frame[found], 0));
    if (descriptor[19] != record[19]) begin
      fail($sformatf("frame record %0d of channel %0d delivered with FCS-good %b", expected_frame[found], channel, descriptor[19]));
    end
    if (descriptor[19]) good_delivered[channel]++;
    else frames_bad_fcs++;
    check_lqi(found, descriptor[18:11]);
    stamp_ones = stamp_ones | beat_data[1][3:0];
    stamp_zeros = stamp_zeros | ~beat_data[1][3:0];
    if (late < latency_min) latency_min = late;
    if (late > latency_max) latency_max = late;
    frames_correct++;
    frames_after_epoch++;
  endtask

  // A core reset or BIST entry ends a partly sent frame for good, so the sink drops it
  always @(posedge clk) begin
    if (!rst_n || mbist_en) begin
      if (beat_count != 0) begin
        $display("note %t: core reset or BIST cut a frame after %0d beats", $realtime, beat_count);
      end
      beat_count = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      last_beat_cycle = clk_cycles;
      if (beat_count < 40) begin
        beat_data[beat_count] = m_axis_tdata;
        beat_keep[beat_count] = m_axis_tkeep;
      end
      beat_count = beat_count + 1;
      if (m_axis_tlast) begin
        check_frame();
        beat_count = 0;
      end else if (beat_count > 34) begin
        fail("frame without tlast after 34 beats");
        beat_count = 0;
      end
    end
  end

  // AXI4-Lite master: responses are taken with a few random stalls
  int unsigned axil_state = 1;
  always @(negedge clk) begin
    if (axil_clk) begin
      axil_state = axil_state * 32'd1103515245 + 32'd12345;
      s_axil_rready = axil_state[17:16] != 0;
      axil_state = axil_state * 32'd1103515245 + 32'd12345;
      s_axil_bready = axil_state[17:16] != 0;
    end
  end

  localparam int AXIL_TIMEOUT = 400;

  // Drive in the middle of the axil_clk high phase, sample just before a rising edge
  task automatic axil_drive_point();
    do @(negedge clk); while (!axil_clk);
  endtask

  task automatic axil_address_read(input logic [11:0] address);
    int waited;
    axil_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!s_axil_arready && waited < AXIL_TIMEOUT);
    if (waited >= AXIL_TIMEOUT) fail($sformatf("read of %h not accepted", address));
    axil_drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
  endtask

  task automatic axil_read_data(output logic [31:0] data, output logic [1:0] response, input int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!(s_axil_rvalid && s_axil_rready) && waited < limit);
    if (waited >= limit) begin
      fail($sformatf("no read response within %0d axil_clk cycles", limit));
      data = '0;
      response = 2'd3;
    end else begin
      data = s_axil_rdata;
      response = s_axil_rresp;
    end
  endtask

  task automatic axil_address_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int   waited;
    logic address_done;
    logic data_done;
    logic address_taken;
    logic data_taken;
    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < AXIL_TIMEOUT) begin
      @(posedge axil_clk);
      waited++;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      axil_drive_point();
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
      end
    end
    if (waited >= AXIL_TIMEOUT) fail($sformatf("write of %h not accepted", address));
  endtask

  task automatic axil_write_response(output logic [1:0] response, input int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!(s_axil_bvalid && s_axil_bready) && waited < limit);
    if (waited >= limit) begin
      fail($sformatf("no write response within %0d axil_clk cycles", limit));
      response = 2'd3;
    end else begin
      response = s_axil_bresp;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_address_read(address);
    axil_read_data(data, response, AXIL_TIMEOUT);
    if (response != RESP_OKAY) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_address_write(address, data, 4'hF);
    axil_write_response(response, AXIL_TIMEOUT);
    if (response != RESP_OKAY) fail($sformatf("write of %h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data != value) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask

  function automatic logic [11:0] partition_address(input int partition, input int register);
    return ADDR_PARTITION + 12'(partition * 'h100) + 12'(register * 4);
  endfunction

  function automatic logic is_core_address(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_CONTROL || word == ADDR_CHANNEL_ENABLE || word == ADDR_IRQ_ENABLE ||
           word == ADDR_TIMESTAMP || word == ADDR_FRAMES_DELIVERED || word == ADDR_FCS_ERRORS ||
           word == ADDR_FRAMES_STORED || (word >= 12'h100 && word < 12'h200) || (word >= 12'h400 && word < 12'h800);
  endfunction

  // No address behind the core is accepted while it is in reset or leaving it
  always @(posedge axil_clk) begin
    if (checks_on && edges_since_release < 3) begin
      if (s_axil_arvalid && s_axil_arready && is_core_address(s_axil_araddr)) begin
        fail($sformatf("read of %h accepted while the core is in reset", s_axil_araddr));
      end
      if (s_axil_awvalid && s_axil_awready && is_core_address(s_axil_awaddr)) begin
        fail($sformatf("write of %h accepted while the core is in reset", s_axil_awaddr));
      end
    end
  end

  // Interrupt, stream and BIST outputs in every cycle
  logic irq_expected_enable = 1'b0;
  int   irq_settle = 0;
  int   valid_cycles = 0;
  logic bist_outputs_quiet = 1'b1;

  always @(posedge clk) begin
    if (irq_settle > 0) irq_settle = irq_settle - 1;
    if (m_axis_tvalid) begin
      valid_cycles = valid_cycles + 1;
    end else begin
      valid_cycles = 0;
    end
    if (checks_on) begin
      // Quiet in reset and in the first cycle after the core has left it
      if (edges_since_release <= 3 && (m_axis_tvalid || irq || mbist_done || mbist_fail)) begin
        fail($sformatf("core in reset or just out of it with tvalid %b irq %b mbist_done %b mbist_fail %b",
                       m_axis_tvalid, irq, mbist_done, mbist_fail));
      end
      if (rst_n && irq_settle == 0 && !irq_expected_enable && irq) begin
        fail("irq high with IRQ_ENABLE clear");
      end
      // A frame on the stream holds its slot until its last beat, so the ring is not empty
      if (rst_n && irq_settle == 0 && irq_expected_enable && valid_cycles >= 3 && !irq) begin
        fail("irq low while a stored frame is on the stream");
      end
      if (bist_outputs_quiet && (mbist_done || mbist_fail)) begin
        fail($sformatf("mbist_done %b mbist_fail %b without BIST", mbist_done, mbist_fail));
      end
    end
  end

  // Register helpers
  task automatic set_irq_enable(input logic enable);
    irq_settle = 1000;
    write_register(ADDR_IRQ_ENABLE, {31'b0, enable});
    irq_expected_enable = enable;
    irq_settle = 8;
  endtask

  task automatic configure(input logic [15:0] channels, input logic irq_enable, input logic [31:0] control = 32'h1);
    channel_mask = channels;
    write_register(ADDR_CHANNEL_ENABLE, {16'b0, channels});
    set_irq_enable(irq_enable);
    write_register(ADDR_CONTROL, control);
    expect_register(ADDR_CHANNEL_ENABLE, {16'b0, channels}, "CHANNEL_ENABLE");
    expect_register(ADDR_IRQ_ENABLE, {31'b0, irq_enable}, "IRQ_ENABLE");
    expect_register(ADDR_CONTROL, control, "CONTROL");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) fail("STATUS.CORE_RESET stays set");
  endtask

  // The resets start high and fall after a nanosecond, so that every flop with an
  // asynchronous reset sees an edge even where its clock is gated off
  task automatic power_on_reset(input bit release_adc = 1'b1);
    #(1.0);
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    functional_clocks_on = 1'b1;

    // Outputs count only once the reset has acted
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    repeat (12) @(posedge clk);
    #(clk_half_ns / 2.0);
    axil_rst_n = 1'b1;
    if (release_adc) adc_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    wait_core_ready();
  endtask

  // Wait until every required frame is out and the stream has been idle for a while
  task automatic wait_frames(input int idle_cycles, input int drain_cycles);
    longint unsigned end_cycle;
    int              missing;
    wait_feed_end();
    end_cycle = clk_cycles;
    forever begin
      repeat (64) @(posedge clk);
      missing = 0;
      for (int e = 0; e < expected_count; e++) begin
        if (expected_state[e] == REQUIRED && !expected_delivered[e]) missing++;
      end
      if (missing == 0 && beat_count == 0 && !m_axis_tvalid && clk_cycles - last_beat_cycle > longint'(idle_cycles)) break;
      if (clk_cycles - end_cycle > longint'(drain_cycles)) break;
    end
  endtask

  // Wait until every required frame so far is out, for at most limit cycles
  task automatic wait_required(input int limit);
    longint unsigned start_cycle;
    int              missing;
    start_cycle = clk_cycles;
    do begin
      repeat (64) @(posedge clk);
      missing = 0;
      for (int e = 0; e < expected_count; e++) begin
        if (expected_state[e] == REQUIRED && !expected_delivered[e]) missing++;
      end
    end while (missing != 0 && clk_cycles - start_cycle < longint'(limit));
  endtask

  function automatic int frames_missing();
    int missing;
    missing = 0;
    for (int e = 0; e < expected_count; e++) begin
      if (expected_state[e] == REQUIRED && !expected_delivered[e]) begin
        missing++;
        if (missing <= 8) begin
          $display("missing: record %0d of pass %0d, channel %0d length %0d SFD sample %0d",
                   expected_frame[e], expected_pass[e], frame_channel(expected_frame[e]),
                   frame_length(expected_frame[e]), frame_sfd(expected_frame[e]));
        end
      end
    end
    return missing;
  endfunction

  // Frames of a pass by outcome and channel. A frame cut by the pass limit may end up in any count.
  int count_good [16];
  int count_bad_fcs [16];
  int count_short [16];
  int count_cut [16];

  task automatic count_pass(input int pass);
    int frame;
    int g;
    for (int c = 0; c < 16; c++) begin
      count_good[c] = 0;
      count_bad_fcs[c] = 0;
      count_short[c] = 0;
      count_cut[c] = 0;
    end
    for (int e = 0; e < expected_count; e++) begin
      if (expected_pass[e] == pass) begin
        frame = expected_frame[e];
        g = frame_channel(frame);
        if (!channel_mask[g]) continue;
        if (expected_cut[e]) count_cut[g]++;
        else if (frame_length(frame) < 5) count_short[g]++;
        else if (frame_good(frame)) count_good[g]++;
        else count_bad_fcs[g]++;
      end
    end
  endtask

  task automatic check_partition_counters();
    logic [31:0] ok;
    logic [31:0] bad;
    logic [31:0] short_count;
    logic [31:0] dropped;
    int          extra;
    for (int g = 0; g < 16; g++) begin
      read_register(partition_address(g / 4, REG_FRAMES_OK + g % 4), ok);
      read_register(partition_address(g / 4, REG_FRAMES_BAD_FCS + g % 4), bad);
      read_register(partition_address(g / 4, REG_FRAMES_SHORT + g % 4), short_count);
      read_register(partition_address(g / 4, REG_FRAMES_DROPPED + g % 4), dropped);
      extra = int'(ok) - count_good[g] + int'(bad) - count_bad_fcs[g] + int'(short_count) - count_short[g];
      if (int'(ok) < count_good[g] || int'(bad) < count_bad_fcs[g] || int'(short_count) < count_short[g] ||
          extra > count_cut[g] || dropped != 0) begin
        fail($sformatf("channel %0d counters OK %0d BAD_FCS %0d SHORT %0d DROPPED %0d; sent %0d good, %0d bad, %0d short, %0d cut",
                       g, ok, bad, short_count, dropped, count_good[g], count_bad_fcs[g], count_short[g], count_cut[g]));
      end
    end
  endtask

  // Ring empty, interrupt low and the top's counters at the end of traffic
  task automatic check_idle_end(input int delivered, input logic [3:0] status_low = 4'h0);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[14:8] != 0 || status[4] || status[3:0] != status_low) begin
      fail($sformatf("STATUS %h at the end, expected an empty ring and bits 3:0 %h", status, status_low));
    end
    if (irq) fail("irq high with an empty ring");
    expect_register(ADDR_FRAMES_DELIVERED, delivered, "FRAMES_DELIVERED");
    expect_register(ADDR_FRAMES_STORED, delivered, "FRAMES_STORED");
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW");
  endtask

  // Partition timestamps against the top's, read back to back
  task automatic check_timestamps();
    logic [31:0] top_stamp;
    logic [31:0] low;
    logic [31:0] high;
    realtime     top_time;
    realtime     low_time;
    int          expected;
    int          offset;
    logic [1:0]  response;
    axil_address_read(ADDR_TIMESTAMP);
    top_time = $realtime;
    axil_read_data(top_stamp, response, AXIL_TIMEOUT);
    if (response != RESP_OKAY) fail($sformatf("TIMESTAMP read answered %0d", response));
    expected = int'((top_time - epoch_time[epoch_count - 1]) / clk_period_ns);
    offset = int'(top_stamp) - expected;
    if (offset < -2 || offset > 8) begin
      fail($sformatf("TIMESTAMP %0d at %0d cycles after the core reset ended", top_stamp, expected));
    end
    for (int p = 0; p < 4; p++) begin
      axil_address_read(partition_address(p, REG_TIMESTAMP_LO));
      low_time = $realtime;
      axil_read_data(low, response, AXIL_TIMEOUT);
      if (response != RESP_OKAY) fail($sformatf("TIMESTAMP_LO read of partition %0d answered %0d", p, response));
      read_register(partition_address(p, REG_TIMESTAMP_HI), high);
      if (low[31:16] != 0 || high[31:16] != 0) fail($sformatf("partition %0d timestamp bits 31:16 set", p));
      expected = int'((low_time - epoch_time[epoch_count - 1]) / clk_period_ns);
      offset = int'({high[15:0], low[15:0]}) - expected;
      if (offset < -2 || offset > 16) begin
        fail($sformatf("partition %0d timestamp %0d at %0d cycles after the core reset ended",
                       p, {high[15:0], low[15:0]}, expected));
      end
    end
  endtask

  // Read mask of a partition register: all ones written, then restored
  task automatic register_mask(input logic [11:0] address, output logic [31:0] mask, output logic [31:0] original);
    read_register(address, original);
    write_register(address, 32'hFFFF);
    read_register(address, mask);
    write_register(address, original);
    if (mask[31:16] != 0) fail($sformatf("partition register %h reads bits 31:16", address));
    if (mask == 0) fail($sformatf("partition register %h keeps no bit", address));
  endtask

  // Settings that a core reset or BIST must return to their reset values
  task automatic change_settings();
    write_register(ADDR_CHANNEL_ENABLE, 32'h00FF);
    write_register(ADDR_BROADCAST + 12'(REG_TIMING_GAIN * 4), 32'h1111);
  endtask

  task automatic expect_reset_settings(input string when);
    expect_register(ADDR_CHANNEL_ENABLE, 32'hFFFF, {"CHANNEL_ENABLE ", when});
    for (int p = 0; p < 4; p++) begin
      expect_register(partition_address(p, REG_TIMING_GAIN), TIMING_GAIN_RESET, $sformatf("TIMING_GAIN of partition %0d %s", p, when));
    end
  endtask

  // Runs
  int pass_limit = 0;

  task automatic run_workload(input int pattern, input logic figures);
    int          missing;
    logic [31:0] overflow;
    logic [15:0] channels;
    longint unsigned first_cycle;
    first_cycle = clk_cycles;
    channels = 16'hFFFF;
    if ($value$plusargs("channels=%h", channels)) begin
    end
    power_on_reset();
    configure(channels, 1'b1);
    if (test_name == "low_threshold") begin
      write_register(partition_address(LOW_THRESHOLD_PARTITION, REG_SYNC_THRESHOLD), LOW_THRESHOLD);
    end
    pin_pass_edge = channels == 16'hFFFF;
    ready_mode = pattern;
    if (irq) fail("irq high before any frame");
    start_pass(pass_limit);

    // For collisions a backlog builds up first, so the reader works through it while the
    // rest of the uploads arrive
    if (pattern == READY_COLLIDE) begin
      wait_stored(2);
      ready_mode = READY_COLLIDE;
    end
    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d expected frames not delivered", missing));
    check_idle_end(frames_correct);
    count_pass(0);
    check_partition_counters();
    expect_register(ADDR_FCS_ERRORS, 0, "FCS_ERRORS");
    check_timestamps();
    read_register(ADDR_ADC_OVERFLOW, overflow);
    $display("timestamp lateness %0d to %0d cycles", latency_min, latency_max);
    $display("sample 0 of pass 0 on adc_clk edge %0d", pass_edge[0]);
    if (figures) begin
      $display("FIGURE frames_delivered %0d", frames_correct);
      $display("FIGURE frames_lost %0d", missing);
      $display("FIGURE adc_samples_lost %0d", overflow);
      $display("FIGURE cycles %0d", clk_cycles - first_cycle);
    end
  endtask

  // Frames pile up with tready low
  task automatic wait_stored(input int level);
    logic [31:0] status;
    ready_mode = READY_LOW;
    do begin
      repeat (200) @(posedge clk);
      read_register(ADDR_STATUS, status);
    end while (status[14:8] < level && feed_active);
    if (status[14:8] < level) fail($sformatf("only %0d frames stored", status[14:8]));
    if (irq_expected_enable) begin
      if (!irq) fail("irq low with frames stored");
    end
    if (!status[4]) fail($sformatf("STATUS %h: frames stored without FRAME_AVAILABLE", status));
  endtask

  // The stream runs until a frame is part way out, and then stalls there
  task automatic stall_in_frame(input int pattern);
    int waited;
    stall_after_beats = 3;
    ready_mode = pattern;
    waited = 0;
    while (beat_count < 3 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    ready_mode = READY_LOW;
    stall_after_beats = 0;
    if (beat_count < 3) fail("no frame on the stream");
  endtask

  // Core resets from a tenth of a clk cycle to 40 cycles long, spread evenly on a log scale, at
  // random phases while the ADC pins change. Each edge of rst_n is kept 2% of a period clear of
  // the rising clk edges, where zero-delay simulation would race.
  localparam int SHORT_RESETS = 60;

  function automatic real clear_of_edges(input real phase);
    real offset;
    offset = phase - $floor(phase);
    if (offset < 0.02) return phase + 0.02;
    if (offset > 0.98) return phase - 0.02;
    return phase;
  endfunction

  task automatic short_core_resets();
    logic [31:0]     overflow;
    real             start;
    real             finish;
    longint unsigned release_cycle;
    int              gap;
    pin_noise = 1'b1;
    for (int k = 0; k < SHORT_RESETS; k++) begin
      @(posedge clk);
      start = clear_of_edges((noise_next() % 1000) / 1000.0);
      finish = clear_of_edges(start + 0.1 * 400.0 ** ((noise_next() % 1000) / 1000.0));
      #(start * clk_period_ns);
      rst_n = 1'b0;
      #((finish - start) * clk_period_ns);
      rst_n = 1'b1;
      release_cycle = clk_cycles;
      gap = 30 + int'(noise_next() % 31);
      repeat (20) @(posedge clk);
      read_register(ADDR_ADC_OVERFLOW, overflow);
      if (overflow != 0) begin
        fail($sformatf("ADC_OVERFLOW %0d after short core reset %0d of %0.1f ns", overflow, k, (finish - start) * clk_period_ns));
        break;
      end
      while (clk_cycles < release_cycle + longint'(gap)) @(posedge clk);
    end
    pin_noise = 1'b0;
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] status;
    realtime     reset_time;
    power_on_reset();
    configure(16'hFFFF, 1'b1);
    start_pass(pass_limit);

    // The reset falls in the middle of a frame on the stream, with more frames stored
    wait_stored(8);
    change_settings();
    stall_in_frame(READY_MOSTLY);

    // A partition read accepted just before the reset is still answered
    axil_address_read(partition_address(1, REG_DEMOD_ID));
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    reset_time = $realtime;
    forgive_all();
    axil_read_data(data, response, 64);
    if (!((response == RESP_SLVERR && data == 0) || (response == RESP_OKAY && data == DEMOD_ID_VALUE))) begin
      fail($sformatf("partition read cut by the core reset answered %0d with %h", response, data));
    end
    $display("partition read cut by the core reset answered %0d", response);

    // Identification and status stay readable
    expect_register(ADDR_ID, ID_VALUE, "ID in core reset");
    read_register(ADDR_STATUS, status);
    if (!status[0]) fail($sformatf("STATUS %h in core reset without CORE_RESET", status));

    // Requests behind the core wait for its release and then complete
    fork
      begin
        logic [1:0] write_response;
        axil_address_write(ADDR_CONTROL, 32'h1, 4'hF);
        axil_write_response(write_response, AXIL_TIMEOUT);
        if (write_response != RESP_OKAY) fail("CONTROL write after the core reset not OKAY");
      end
      begin
        logic [31:0] enable;
        logic [1:0]  read_response;
        axil_address_read(ADDR_CHANNEL_ENABLE);
        axil_read_data(enable, read_response, AXIL_TIMEOUT);
        if (read_response != RESP_OKAY || enable != 32'hFFFF) begin
          fail($sformatf("CHANNEL_ENABLE after the core reset answered %0d with %h", read_response, enable));
        end
      end
      begin
        while ($realtime - reset_time < 1000.0) @(posedge clk);
        if (s_axil_arready || s_axil_awready) fail("core address accepted in core reset");
        #(clk_half_ns / 2.0);
        rst_n = 1'b1;
      end
    join
    if (m_axis_tvalid) fail("tvalid after the core reset");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    expect_register(ADDR_FRAMES_DELIVERED, 0, "FRAMES_DELIVERED after the core reset");
    expect_reset_settings("after the core reset");
    read_register(ADDR_STATUS, status);
    if (status[14:8] != 0 || status[4]) fail($sformatf("STATUS %h after the core reset, expected an empty ring", status));
    irq_expected_enable = 1'b0;
    stop_pass();

    // Short core resets leave ADC_OVERFLOW at 0, and the frames after them are delivered
    short_core_resets();
    expect_frames_after("the core resets");

    // Resets that hold no clk edge. In test_mode rst_n reaches the flops without its
    // synchronizer, so a pulse while clk is stopped resets the core between two edges. The
    // zeros after the pass keep the correlators busy, and each pulse falls on a later cycle.
    // clk is also stopped while test_mode changes.
    for (int k = 0; k < 6; k++) begin
      repeat (k + 3) @(negedge clk);
      core_clock_held = 1'b1;
      test_mode = 1'b1;
      #(clk_half_ns * 1.5);
      rst_n = 1'b0;
      #(clk_half_ns);
      rst_n = 1'b1;
      #(clk_half_ns);
      core_clock_held = 1'b0;
      repeat (4) @(negedge clk);
      core_clock_held = 1'b1;
      #(clk_half_ns * 1.5);
      test_mode = 1'b0;
      #(clk_half_ns);
      core_clock_held = 1'b0;
    end
    wait_core_ready();
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after resets in test_mode");
    expect_register(ADDR_FRAMES_DELIVERED, 0, "FRAMES_DELIVERED after resets in test_mode");
    read_register(ADDR_STATUS, status);
    if (status[14:0] != 0) fail($sformatf("STATUS %h after resets in test_mode", status));

    // Reception resumes after them, although the ADC side may have missed the last pulse
    expect_frames_after("the resets in test_mode");
  endtask

  // A pass after resets, with the receiver enabled again: every frame delivered
  task automatic expect_frames_after(input string what);
    int missing;
    write_register(ADDR_CONTROL, 32'h1);
    set_irq_enable(1'b1);
    frames_after_epoch = 0;
    start_pass(pass_limit);
    ready_mode = READY_MOSTLY;
    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d frames after %s not delivered", missing, what));
    check_idle_end(frames_after_epoch);
  endtask

  // Accesses cut by axil_rst_n between the edge where the slave raises its ready and the edge
  // that would take the transfer. The master shares the reset, so it drops its valids at once and
  // then drives, as AXI allows in reset, the address and data of another register.
  localparam int          AXIL_CUT_TRIALS  = 16;
  localparam logic [31:0] CUT_CHANNELS_OLD = 32'h0F0B;
  localparam logic [31:0] CUT_CHANNELS_NEW = 32'hF0B0;

  // Every known value has bit 0 clear and the driven data has it set, so data that lands in any
  // register the trial checks changes it
  function automatic logic [31:0] cut_partition_value(input int partition, input int register);
    logic [31:0] base;
    case (register)
      REG_CARRIER_GAIN: base = CARRIER_GAIN_RESET;
      REG_TIMING_GAIN:  base = TIMING_GAIN_RESET;
      default:          base = SYNC_THRESHOLD_RESET;
    endcase
    return (base ^ 32'(partition * 'h1110)) & 32'hFFFE;
  endfunction

  // phase is the time of the cut after the edge that raised the ready, in clk periods
  task automatic axil_reset_cut(input logic cut_write, input int target, input real phase);
    logic [11:0] driven;
    logic [31:0] noise;
    logic [31:0] data;
    logic        raised;
    int          register;
    int          partition;
    int          waited;
    real         release_phase;
    string       kind;
    string       when;
    register = REG_CARRIER_GAIN + int'(noise_next() % 3);
    partition = int'(noise_next() % 4);
    case (target)
      0:       driven = ADDR_CONTROL;
      1:       driven = ADDR_IRQ_ENABLE;
      2:       driven = partition_address(partition, register);
      default: driven = ADDR_BROADCAST + 12'(register * 4);
    endcase
    noise = ((noise_next() << 16) ^ noise_next()) | 32'h1;
    if (cut_write) kind = "write";
    else kind = "read";
    when = $sformatf("after a %s of CHANNEL_ENABLE cut %0.2f ns past the edge, %h and %h driven in reset",
                     kind, phase * clk_period_ns, driven, noise);

    // Known state
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_CHANNEL_ENABLE, CUT_CHANNELS_OLD);
    set_irq_enable(1'b0);
    for (int p = 0; p < 4; p++) begin
      write_register(partition_address(p, register), cut_partition_value(p, register));
    end

    // Access presented and cut once its ready is up
    axil_drive_point();
    if (cut_write) begin
      s_axil_awaddr = ADDR_CHANNEL_ENABLE;
      s_axil_wdata = CUT_CHANNELS_NEW;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = ADDR_CHANNEL_ENABLE;
      s_axil_arvalid = 1'b1;
    end
    raised = 1'b0;
    waited = 0;
    while (!raised && waited < AXIL_TIMEOUT) begin
      @(posedge axil_clk);
      waited++;
      #(phase * clk_period_ns);
      raised = cut_write ? s_axil_awready && s_axil_wready : s_axil_arready;
    end
    if (!raised) fail({"no ready for the access to cut ", when});
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = driven;
    s_axil_araddr = driven;
    s_axil_wdata = noise;
    s_axil_wstrb = 4'(noise_next());

    // Release at a random phase, then the first access at once
    repeat (3 + int'(noise_next() % 4)) @(posedge axil_clk);
    release_phase = clear_of_edges((noise_next() % 1000) / 500.0);
    #(release_phase * clk_period_ns);
    axil_rst_n = 1'b1;
    s_axil_awaddr = '0;
    s_axil_araddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;

    // Only the cut write's own register may have changed
    expect_register(ADDR_CONTROL, 32'h0, {"CONTROL ", when});
    expect_register(ADDR_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
    read_register(ADDR_CHANNEL_ENABLE, data);
    if (data != CUT_CHANNELS_OLD && !(cut_write && data == CUT_CHANNELS_NEW)) begin
      fail($sformatf("CHANNEL_ENABLE reads %h %s", data, when));
    end
    for (int p = 0; p < 4; p++) begin
      expect_register(partition_address(p, register), cut_partition_value(p, register),
                      $sformatf("register %0d of partition %0d %s", register, p, when));
    end
    $display("axil reset cut of a %s at %0.2f ns, %h driven: CHANNEL_ENABLE %h", kind, phase * clk_period_ns, driven, data);
  endtask

  // Cut phases spread over the whole axil_clk cycle. Writes and reads alternate, and each pair of
  // trials that drives the same kind of address cuts half a cycle apart.
  task automatic axil_reset_cuts();
    real phase;
    for (int k = 0; k < AXIL_CUT_TRIALS; k++) begin
      phase = ((k * 5) % AXIL_CUT_TRIALS + 0.1 + 0.8 * (noise_next() % 1000) / 1000.0) * 2.0 / AXIL_CUT_TRIALS;
      axil_reset_cut(k % 2 == 0, (k / 2) % 4, clear_of_edges(phase));
    end
  endtask

  task automatic run_reset_axil();
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] original;
    logic [31:0] changed;
    int          missing;
    power_on_reset();
    configure(16'h7FFF, 1'b1);
    ready_mode = READY_MOSTLY;
    start_pass(pass_limit);
    wait_feed_sample(first_sfd_sample() + 2 * SYMBOL_SAMPLES);

    // Requests presented during the reset wait for its end
    @(posedge axil_clk);
    #(clk_half_ns / 2.0);
    axil_rst_n = 1'b0;
    fork
      begin
        logic [31:0] control;
        logic [1:0]  response;
        axil_address_read(ADDR_CONTROL);
        axil_read_data(control, response, AXIL_TIMEOUT);
        if (response != RESP_OKAY || control != 32'h1) fail($sformatf("CONTROL after the axil reset reads %h", control));
      end
      begin
        logic [1:0] response;
        axil_address_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF);
        axil_write_response(response, AXIL_TIMEOUT);
        if (response != RESP_OKAY) fail("IRQ_ENABLE write after the axil reset not OKAY");
      end
      begin
        repeat (int'(1000.0 / clk_period_ns)) @(posedge clk);
        #(clk_half_ns / 2.0);
        axil_rst_n = 1'b1;
      end
    join
    expect_register(ADDR_CHANNEL_ENABLE, 32'h7FFF, "CHANNEL_ENABLE after the axil reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the axil reset");
    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d frames not delivered across the axil reset", missing));
    check_idle_end(frames_correct);

    // A broadcast gain write cut by the reset leaves the old or the new value
    register_mask(partition_address(0, REG_CARRIER_GAIN), mask, original);
    changed = (original ^ 32'h5555) & mask;
    if (changed == original) changed = ~original & mask;
    axil_address_write(ADDR_BROADCAST + 12'(REG_CARRIER_GAIN * 4), changed, 4'hF);
    #(clk_half_ns / 2.0);
    axil_rst_n = 1'b0;
    repeat (60) @(posedge clk);
    #(clk_half_ns / 2.0);
    axil_rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      read_register(partition_address(p, REG_CARRIER_GAIN), data);
      if (data != original && data != changed) begin
        fail($sformatf("CARRIER_GAIN of partition %0d reads %h after a cut write of %h over %h", p, data, changed, original));
      end
    end
    write_register(ADDR_BROADCAST + 12'(REG_CARRIER_GAIN * 4), original);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after the second axil reset");

    // Accesses cut between ready and handshake leave no register changed but the written one
    axil_reset_cuts();
  endtask

  // The specification's ADC reset rule says how many zeros reach the channelizer across a reset,
  // so the run pins the pass where they make capture delay ADC_RESET_DELAY of the LQI table and
  // allows that delay alone. A sample more or less moves every frame's LQI to another column.
  localparam int CAPTURE_DELAYS  = 8;
  localparam int ADC_RESET_DELAY = 4;

  // The second ADC reset cuts the frames whose records carry a stop sample, and lasts 8 us
  localparam real ADC_CUT_NS = 8000.0;

  // The frames after the second reset that the model receives, as a mask of record numbers, for
  // each gap of samples that the reset can drop (the case's _restart.hex, from model/gen_cases.py).
  // The demodulator misses some frame starts, so the run must deliver exactly the frames that the
  // model receives from the same samples.
  localparam int RESTART_MAX = 64;
  logic [63:0] restart_table [2 + RESTART_MAX];

  // Field of a frame that the ADC reset cuts: 0 for the preamble, 1 for the PHR and 2 for the
  // PSDU, or -1 within half a symbol of a boundary, where the receiver's delay decides
  function automatic int cut_place(input int frame);
    int offset;
    offset = frame_stop(frame) - frame_sfd(frame);
    if (offset < -2 * SYMBOL_SAMPLES - SYMBOL_SAMPLES / 2) return 0;
    if (offset > SYMBOL_SAMPLES / 2 && offset < 2 * SYMBOL_SAMPLES - SYMBOL_SAMPLES / 2) return 1;
    if (offset > 2 * SYMBOL_SAMPLES + SYMBOL_SAMPLES / 2) return 2;
    return -1;
  endfunction

  function automatic string place_name(input int place);
    case (place)
      0:       return "preamble";
      1:       return "PHR";
      default: return "PSDU";
    endcase
  endfunction

  // The case must cut frames in all three fields at one sample, with every other frame whole
  task automatic check_cut_case(input int cut_sample);
    int places [3];
    for (int p = 0; p < 3; p++) begin
      places[p] = 0;
    end
    for (int f = 0; f < file_frames; f++) begin
      if (frame_stop(f) != 0) begin
        if (frame_stop(f) != cut_sample || cut_place(f) < 0) fail($sformatf("record %0d is cut at sample %0d", f, frame_stop(f)));
        else places[cut_place(f)]++;
      end else if (frame_sfd(f) - SYNC_SAMPLES < cut_sample && frame_end_sample(f) > cut_sample) begin
        fail($sformatf("record %0d is on the air at the cut", f));
      end
    end
    if (places[0] == 0 || places[1] == 0 || places[2] == 0) begin
      fail($sformatf("case %s cuts %0d frames in the preamble, %0d in the PHR and %0d in the PSDU",
                     case_name, places[0], places[1], places[2]));
    end
  endtask

  task automatic run_reset_adc();
    realtime     reset_time;
    int          missing;
    int          held_samples;
    int          first_edge;
    int          cut_edge;
    int          restart_edge;
    int          zeros;
    int          cut_sample;
    int          next;
    int          fall_edge;
    int          release_edge;
    int          gap;
    logic [63:0] received;
    int          drops [16];
    logic [31:0] ok;
    logic [31:0] bad;
    logic [31:0] short_count;
    logic [31:0] dropped;
    logic [31:0] overflow;

    // The core leaves reset and is configured while the ADC side is still in reset
    power_on_reset(1'b0);
    configure(16'hFFFF, 1'b1);
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW in ADC reset");
    ready_mode = READY_MOSTLY;
    @(posedge adc_clk);
    #(ADC_PERIOD_NS / 3.0);
    adc_rst_n = 1'b1;
    first_edge = adc_edges + 3;

    // Forty zeros later, once the FIFO has drained the samples written while its read side
    // held, the reset falls a quarter of a clk period after the first clk edge that follows
    // an adc_clk edge
    repeat (40) @(posedge adc_clk);
    @(posedge clk);
    cut_edge = adc_edges;
    #(clk_half_ns / 2.0);
    adc_rst_n = 1'b0;
    reset_time = $realtime;
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL in ADC reset");
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW in ADC reset");
    while ($realtime - reset_time < 1000.0) @(posedge clk);
    @(posedge adc_clk);
    #(ADC_PERIOD_NS / 3.0);
    adc_rst_n = 1'b1;
    restart_edge = adc_edges + 3;
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW after the ADC reset");

    // Samples from first_edge to cut_edge went through
    zeros = cut_edge + 1 - first_edge;
    pass_target_edge = restart_edge + PASS_EDGE - 1 - ADC_RESET_DELAY - zeros - epoch_adc_edges;
    for (int c = 0; c < lqi_columns; c++) begin
      lqi_alive[c] = c / (lqi_columns / CAPTURE_DELAYS) == ADC_RESET_DELAY;
    end
    pin_pass_edge = 1'b1;
    start_pass(pass_limit);
    cut_sample = 0;
    for (int e = 0; e < expected_count; e++) begin
      if (frame_stop(expected_frame[e]) != 0) begin
        expected_state[e] = FORBIDDEN;
        expected_cut[e] = 1'b0;
        if (cut_sample == 0 || frame_stop(expected_frame[e]) < cut_sample) cut_sample = frame_stop(expected_frame[e]);
      end
    end
    check_cut_case(cut_sample);

    // The second reset falls where the transmitters of the cut frames stop
    wait_feed_sample(cut_sample);
    #(ADC_PERIOD_NS / 3.0);
    adc_rst_n = 1'b0;
    reset_time = $realtime;
    fall_edge = adc_edges;
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL in the second ADC reset");
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW in the second ADC reset");
    while ($realtime - reset_time < ADC_CUT_NS) @(posedge clk);
    @(posedge adc_clk);
    #(ADC_PERIOD_NS / 3.0);
    adc_rst_n = 1'b1;
    release_edge = adc_edges;
    for (int f = 0; f < file_frames; f++) begin
      if (frame_sfd(f) - SYNC_SAMPLES >= cut_sample && frame_sfd(f) - SYNC_SAMPLES < feed_index) begin
        fail($sformatf("record %0d starts inside the ADC reset", f));
      end
    end

    // The last sample written is cut_sample - 1, on the pins at the edge before the fall, and the
    // first after the release is the one on the pins at the third edge after it
    gap = release_edge + 3 - fall_edge - 1;
    for (int n = 0; n < 2 + RESTART_MAX; n++) begin
      restart_table[n] = '1;
    end
    $readmemh({"tests/cases/", case_name, "_restart.hex"}, restart_table);
    if (restart_table[0] > RESTART_MAX || gap < int'(restart_table[1]) || gap >= int'(restart_table[1] + restart_table[0])) begin
      fail($sformatf("the restart table holds no gap of %0d samples", gap));
      finish_run();
    end
    received = restart_table[2 + gap - int'(restart_table[1])];
    for (int e = 0; e < expected_count; e++) begin
      if (frame_stop(expected_frame[e]) == 0 && frame_sfd(expected_frame[e]) > cut_sample &&
          !received[expected_frame[e]]) begin
        expected_state[e] = FORBIDDEN;
        $display("record %0d (channel %0d) after the ADC reset: the model does not receive it at a gap of %0d samples",
                 expected_frame[e], frame_channel(expected_frame[e]), gap);
      end
    end
    $display("second ADC reset: samples %0d to %0d dropped, a gap of %0d", cut_sample, cut_sample + gap - 1, gap);

    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d frames not delivered across the ADC reset", missing));

    // The next frame of every cut channel comes out whole, unless the model misses it too, and
    // the cut frame counts once in FRAMES_DROPPED if the partition had taken its SFD
    for (int g = 0; g < 16; g++) begin
      drops[g] = 0;
    end
    for (int f = 0; f < file_frames; f++) begin
      if (frame_stop(f) == 0) continue;
      if (cut_place(f) > 0) drops[frame_channel(f)]++;
      next = -1;
      for (int e = 0; e < expected_count; e++) begin
        if (frame_channel(expected_frame[e]) == frame_channel(f) && frame_sfd(expected_frame[e]) > frame_sfd(f) &&
            (next < 0 || frame_sfd(expected_frame[e]) < frame_sfd(expected_frame[next]))) next = e;
      end
      if (next < 0) begin
        fail($sformatf("record %0d is cut and no frame of channel %0d follows it", f, frame_channel(f)));
      end else if (!expected_delivered[next] && received[expected_frame[next]]) begin
        fail($sformatf("channel %0d: record %0d after the ADC reset not delivered (record %0d cut in its %s)",
                       frame_channel(f), expected_frame[next], f, place_name(cut_place(f))));
      end
    end
    for (int g = 0; g < 16; g++) begin
      read_register(partition_address(g / 4, REG_FRAMES_OK + g % 4), ok);
      read_register(partition_address(g / 4, REG_FRAMES_BAD_FCS + g % 4), bad);
      read_register(partition_address(g / 4, REG_FRAMES_SHORT + g % 4), short_count);
      read_register(partition_address(g / 4, REG_FRAMES_DROPPED + g % 4), dropped);
      if (int'(ok) != good_delivered[g] || bad != 0 || short_count != 0 || int'(dropped) != drops[g]) begin
        fail($sformatf("channel %0d counters OK %0d BAD_FCS %0d SHORT %0d DROPPED %0d; expected OK %0d, DROPPED %0d",
                       g, ok, bad, short_count, dropped, good_delivered[g], drops[g]));
      end
    end
    expect_register(ADDR_FCS_ERRORS, 0, "FCS_ERRORS after the ADC resets");
    check_idle_end(frames_correct);
    check_timestamps();

    // With clk stopped the FIFO fills and the rest of the samples are lost and counted
    @(negedge clk);
    core_clock_held = 1'b1;
    held_samples = 0;
    while (held_samples < 160) begin
      @(posedge adc_clk);
      held_samples++;
    end
    @(negedge adc_clk);
    core_clock_held = 1'b0;
    repeat (16) @(posedge clk);
    read_register(ADDR_ADC_OVERFLOW, overflow);
    if (int'(overflow) < held_samples - 10 || int'(overflow) > held_samples) begin
      fail($sformatf("ADC_OVERFLOW %0d after %0d samples with clk stopped", overflow, held_samples));
    end

    // A core reset keeps the count, an ADC reset clears it
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    wait_core_ready();
    expect_register(ADDR_ADC_OVERFLOW, overflow, "ADC_OVERFLOW after a core reset");
    @(posedge adc_clk);
    #(ADC_PERIOD_NS / 3.0);
    adc_rst_n = 1'b0;
    #(200.0);
    adc_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW after the last ADC reset");
  endtask

  // With the stream stalled the ring takes the first 64 frames to end, each channel's two
  // slots hold its next two, and every later frame of the channel is dropped at its SFD. A
  // partition may have one more frame of up to 8 bytes in the arbiter's 4-word skid buffer,
  // which frees its slot. This is exact only when the 64th and 65th frames end well apart.
  int   expected_dropped [16];
  int   parked [4] = '{0, 0, 0, 0};
  logic drops_known = 1'b0;

  task automatic expect_drops();
    int kept [16];
    int earlier;
    int last_in_ring;
    int first_out;
    last_in_ring = 0;
    first_out = 1 << 30;
    for (int g = 0; g < 16; g++) begin
      kept[g] = 0;
      expected_dropped[g] = 0;
    end
    for (int f = 0; f < file_frames; f++) begin
      if (!frame_stored(f, keep_setting) || frame_sfd(f) >= pass_limit) continue;
      earlier = 0;
      for (int h = 0; h < file_frames; h++) begin
        if (frame_stored(h, keep_setting) && frame_sfd(h) < pass_limit && frame_end_sample(h) < frame_end_sample(f)) earlier++;
      end
      if (earlier < 64) begin
        if (frame_end_sample(f) > last_in_ring) last_in_ring = frame_end_sample(f);
      end else begin
        if (frame_end_sample(f) < first_out) first_out = frame_end_sample(f);
        if (kept[frame_channel(f)] < 2) kept[frame_channel(f)]++;
        else expected_dropped[frame_channel(f)]++;
      end
    end
    drops_known = first_out - last_in_ring > SYMBOL_SAMPLES;
    if (!drops_known) $display("note: the 64th and 65th frames end too close for exact drop counts");
  endtask

  // Model counts of a pass: frames counted in FCS_ERRORS, frames stored under keep_setting, and
  // frames cut by the pass limit, which may end up in either count
  int model_fcs_errors = 0;
  int model_stored = 0;
  int model_cut = 0;

  task automatic count_outcome(input int pass);
    model_fcs_errors = 0;
    model_stored = 0;
    model_cut = 0;
    for (int e = 0; e < expected_count; e++) begin
      if (expected_pass[e] != pass || !channel_mask[frame_channel(expected_frame[e])]) continue;
      if (expected_cut[e]) model_cut++;
      else begin
        if (frame_fcs_error(expected_frame[e])) model_fcs_errors++;
        if (frame_stored(expected_frame[e], keep_setting)) model_stored++;
      end
    end
  endtask

  task automatic expect_fcs_errors(input int low, input int high, input string when);
    logic [31:0] fcs_errors;
    read_register(ADDR_FCS_ERRORS, fcs_errors);
    if (int'(fcs_errors) < low || int'(fcs_errors) > high) begin
      fail($sformatf("FCS_ERRORS %0d %s, expected %0d to %0d", fcs_errors, when, low, high));
    end
  endtask

  // KEEP_BAD_FCS clear: bad and short frames are never delivered. The ring_full run checks the
  // bit set.
  task automatic run_errors();
    int missing;
    power_on_reset();
    configure(16'hFFFF, 1'b1);
    pin_pass_edge = 1'b1;
    ready_mode = READY_MOSTLY;
    start_pass(pass_limit);
    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d good frames not delivered", missing));
    if (frames_bad_fcs != 0) fail($sformatf("%0d frames delivered with FCS-good 0", frames_bad_fcs));
    check_idle_end(frames_correct);
    count_pass(0);
    count_outcome(0);
    if (frames_correct - frames_partial != model_stored) begin
      fail($sformatf("%0d whole frames delivered, the model stores %0d", frames_correct - frames_partial, model_stored));
    end
    expect_fcs_errors(model_fcs_errors, model_fcs_errors + model_cut, "with KEEP_BAD_FCS clear");
    check_partition_counters();
  endtask

  // The frame at the head of the stream is sent up to its last beat and held there. The last
  // beat then transfers offset cycles after a CONTROL write is presented on s_axil (before it
  // for a negative offset), which releases one ring slot against the write.
  localparam int WRITE_LEAD = 8;

  task automatic release_against_write(input int offset, input logic [31:0] control);
    longint unsigned present;
    ready_mode = READY_HOLD_LAST;
    do @(negedge clk); while (!(m_axis_tvalid && m_axis_tlast));
    manual_ready = 1'b0;
    ready_mode = READY_MANUAL;
    m_axis_tready = 1'b0;
    axil_drive_point();
    present = clk_cycles + 2 * WRITE_LEAD;
    fork
      begin
        repeat (WRITE_LEAD - 1) axil_drive_point();
        write_register(ADDR_CONTROL, control);
      end
      begin
        while (clk_cycles < present + longint'(offset) - 1) @(negedge clk);
        manual_ready = 1'b1;
        m_axis_tready = 1'b1;
        @(negedge clk);
        manual_ready = 1'b0;
        m_axis_tready = 1'b0;
      end
    join
  endtask

  // One slot released against a write of CONTROL, then the counter changes once a kept frame
  // has filled the ring again: frames kept, and frames discarded before the new value applied
  task automatic keep_trial(input int offset, input logic [31:0] control, output int kept, output int discarded);
    logic [31:0] stored_before;
    logic [31:0] errors_before;
    logic [31:0] stored_after;
    logic [31:0] errors_after;
    logic [31:0] status;
    int          polls;
    read_register(ADDR_FRAMES_STORED, stored_before);
    read_register(ADDR_FCS_ERRORS, errors_before);
    release_against_write(offset, control);
    polls = 0;
    do begin
      repeat (50) @(posedge clk);
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[14:8] != 64 && polls < 40);
    read_register(ADDR_FRAMES_STORED, stored_after);
    read_register(ADDR_FCS_ERRORS, errors_after);
    kept = int'(stored_after - stored_before);
    discarded = int'(errors_after - errors_before) - kept;
    $display("release at offset %0d against CONTROL %h: %0d kept, %0d discarded, ring level %0d",
             offset, control, kept, discarded, status[14:8]);
  endtask

  // Cycles from presenting a CONTROL write to releasing a slot at which the write takes effect
  // while the first waiting frame is being read out, found on this design by the search below
  localparam int KEEP_OFFSET = 0;
  localparam int KEEP_TRIALS = 6;

  // The keep case fills the ring with the stream held off and KEEP_BAD_FCS set. Behind the full
  // ring wait the bad frames of its fifth wave and the good frames of its sixth, and the seventh
  // wave is dropped wherever both slots of the channel are taken. Slots are then released
  // against writes of the bit, and the ring is drained with back-pressure in mid-frame.
  task automatic run_ring_full();
    int          earlier;
    int          stored;
    int          fill_errors;
    int          waiting;
    int          waiting_good;
    int          waiting_delivered;
    int          last_bad_end;
    int          first_good_end;
    int          kept;
    int          discarded;
    int          kept_total;
    int          offset;
    int          trials;
    int          missing;
    int          extra;
    int          dropped_total;
    logic        hit;
    logic        full;
    logic [31:0] status;
    logic [31:0] counter;
    logic [31:0] ok;
    logic [31:0] bad;
    logic [31:0] short_count;
    logic [31:0] dropped;
    power_on_reset();
    configure(16'hFFFF, 1'b1, 32'h3);
    keep_setting = 1'b1;
    pin_pass_edge = 1'b1;
    ready_mode = READY_LOW;
    start_pass(pass_limit);

    // The first 64 frames to end fill the ring. Of the frames behind them, the bad ones are
    // only kept by the trials below, and must all come before the good ones.
    fill_errors = 0;
    waiting = 0;
    waiting_good = 0;
    last_bad_end = 0;
    first_good_end = 1 << 30;
    for (int e = 0; e < expected_count; e++) begin
      if (expected_cut[e] || !frame_stored(expected_frame[e], 1'b1)) continue;
      earlier = 0;
      for (int h = 0; h < expected_count; h++) begin
        if (!expected_cut[h] && frame_stored(expected_frame[h], 1'b1) &&
            frame_end_sample(expected_frame[h]) < frame_end_sample(expected_frame[e])) earlier++;
      end
      if (earlier < 64) begin
        if (frame_fcs_error(expected_frame[e])) fill_errors++;
      end else if (frame_fcs_error(expected_frame[e])) begin
        expected_state[e] = OPTIONAL;
        waiting++;
        if (frame_end_sample(expected_frame[e]) > last_bad_end) last_bad_end = frame_end_sample(expected_frame[e]);
      end else begin
        waiting_good++;
        if (frame_end_sample(expected_frame[e]) < first_good_end) first_good_end = frame_end_sample(expected_frame[e]);
      end
    end
    if (waiting < 4 || last_bad_end > first_good_end) begin
      fail($sformatf("%0d bad frames wait behind the ring, the last ending at sample %0d, the first good one at %0d",
                     waiting, last_bad_end, first_good_end));
    end

    // Between groups of frames the ring holds every frame so far, up to 64
    full = 1'b0;
    for (int k = 1; quiet_point(k) < pass_limit - SYNC_SAMPLES; k++) begin
      wait_feed_sample(quiet_point(k));
      repeat (4000) @(posedge clk);
      stored = 0;
      for (int f = 0; f < file_frames; f++) begin
        if (frame_stored(f, 1'b1) && frame_end_sample(f) <= quiet_point(k)) stored++;
      end
      if (stored > 64) stored = 64;
      read_register(ADDR_STATUS, status);
      read_register(ADDR_FRAMES_STORED, counter);
      if (status[14:8] != stored || counter != stored) begin
        fail($sformatf("after frame group %0d: RING_LEVEL %0d, FRAMES_STORED %0d, expected %0d", k, status[14:8], counter, stored));
      end
      if (status[4] != (stored != 0)) fail($sformatf("STATUS %h with %0d frames stored", status, stored));
      if (irq != (stored != 0)) fail($sformatf("irq %b with %0d frames stored", irq, stored));
      if (status[14:8] == 64 && !full) begin
        full = 1'b1;
        $display("ring full after frame group %0d", k);
      end
    end
    if (!full) fail("the ring never filled");

    // The last group finds the slots full
    wait_feed_end();
    read_register(ADDR_STATUS, status);
    read_register(ADDR_FRAMES_STORED, counter);
    if (status[14:8] != 64 || counter != 64) fail($sformatf("RING_LEVEL %0d and FRAMES_STORED %0d after the fill", status[14:8], counter));
    expect_fcs_errors(fill_errors, fill_errors, "after the fill");

    // KEEP_BAD_FCS set while a discarded frame is read out. The outcome tells where the write
    // took effect: one frame discarded means after the first waiting frame started and no later
    // than the next, which follows it at once from another skid buffer.
    offset = KEEP_OFFSET;
    if ($value$plusargs("keep_offset=%d", offset)) begin
    end
    hit = 1'b0;
    kept_total = 0;
    trials = 0;
    while (!hit && trials < KEEP_TRIALS) begin
      write_register(ADDR_CONTROL, 32'h1);
      keep_trial(offset, 32'h3, kept, discarded);
      kept_total += kept;
      trials++;
      if (kept != 1) fail($sformatf("%0d frames kept after KEEP_BAD_FCS was set", kept));
      if (discarded == 1) hit = 1'b1;
      else if (discarded == 0) offset--;
      else offset++;
    end
    if (!hit) fail($sformatf("no write of KEEP_BAD_FCS landed inside a frame in %0d trials", trials));
    if (offset != KEEP_OFFSET) $display("note: the write lands inside a frame at offset %0d", offset);

    // KEEP_BAD_FCS cleared at the same point: the frame that started with it set is kept whole
    keep_trial(offset, 32'h1, kept, discarded);
    kept_total += kept;
    if (kept != 1 || discarded != 0) fail($sformatf("KEEP_BAD_FCS cleared inside a kept frame: %0d kept, %0d discarded", kept, discarded));

    // With the bit clear the rest of the waiting bad frames are discarded as slots free up, and
    // the good frames behind them are written into the released slots
    ready_mode = READY_CHOPPY;
    wait_frames(500, 20000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d frames of the fill or good waiting frames not delivered", missing));
    check_idle_end(frames_correct);
    if (frames_correct - frames_partial != 64 + kept_total + waiting_good) begin
      fail($sformatf("%0d whole frames delivered, expected 64, the %0d kept in trials and %0d good waiting frames",
                     frames_correct - frames_partial, kept_total, waiting_good));
    end
    waiting_delivered = 0;
    for (int e = 0; e < expected_count; e++) begin
      if (expected_state[e] == OPTIONAL && !expected_cut[e] && expected_delivered[e]) waiting_delivered++;
    end
    if (waiting_delivered != kept_total) fail($sformatf("%0d waiting bad frames delivered, %0d kept", waiting_delivered, kept_total));
    expect_fcs_errors(fill_errors + waiting, fill_errors + waiting, "at the end");

    // Partition counters. A frame that the pass cuts after its SFD is dropped, counted or
    // still in its slot.
    count_pass(0);
    expect_drops();
    dropped_total = 0;
    for (int g = 0; g < 16; g++) begin
      read_register(partition_address(g / 4, REG_FRAMES_OK + g % 4), ok);
      read_register(partition_address(g / 4, REG_FRAMES_BAD_FCS + g % 4), bad);
      read_register(partition_address(g / 4, REG_FRAMES_SHORT + g % 4), short_count);
      read_register(partition_address(g / 4, REG_FRAMES_DROPPED + g % 4), dropped);
      dropped_total += int'(dropped);
      extra = int'(ok) - count_good[g] + int'(bad) - count_bad_fcs[g] + int'(short_count) - count_short[g];
      if (int'(ok) < count_good[g] || int'(bad) < count_bad_fcs[g] || int'(short_count) < count_short[g] ||
          extra + int'(dropped) > count_cut[g]) begin
        fail($sformatf("channel %0d counters OK %0d BAD_FCS %0d SHORT %0d DROPPED %0d; sent %0d good, %0d bad, %0d short, %0d cut",
                       g, ok, bad, short_count, dropped, count_good[g], count_bad_fcs[g], count_short[g], count_cut[g]));
      end
      if (int'(dropped) + good_delivered[g] < count_good[g] ||
          int'(dropped) + good_delivered[g] > count_good[g] + count_cut[g]) begin
        fail($sformatf("channel %0d: %0d good frames delivered and %0d dropped of %0d sent and %0d cut", g, good_delivered[g],
                       dropped, count_good[g], count_cut[g]));
      end
      if (drops_known && int'(dropped) == expected_dropped[g] - 1) begin
        parked[g / 4]++;
      end else if (drops_known && int'(dropped) != expected_dropped[g]) begin
        fail($sformatf("channel %0d: FRAMES_DROPPED %0d, expected %0d", g, dropped, expected_dropped[g]));
      end
      if (int'(ok) != good_delivered[g]) begin
        fail($sformatf("channel %0d: FRAMES_OK %0d with %0d good frames delivered", g, ok, good_delivered[g]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (parked[p] > 1) fail($sformatf("partition %0d kept %0d frames beyond its slots", p, parked[p]));
    end
    check_timestamps();
    $display("ring: %0d frames delivered, %0d with FCS-good 0, %0d bad waiting frames of which %0d kept, %0d dropped",
             frames_correct, frames_bad_fcs, waiting, kept_total, dropped_total);
  endtask

  // BIST cut after a number of clk cycles. The four partitions test equal SRAMs from one request,
  // so their MBIST_STATUS must agree at every cut, while the top's result stays low because the
  // banks are far from done.
  task automatic cut_bist(input int cycles, output logic done);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] result;
    @(negedge clk);
    #(clk_half_ns / 2.0);
    mbist_en = 1'b1;
    irq_expected_enable = 1'b0;
    // An earlier result holds until the new test has started, at most six cycles in
    for (int k = 1; k <= cycles; k++) begin
      @(posedge clk);
      if (k > 6 && (mbist_done || mbist_fail)) begin
        fail($sformatf("mbist_done %b mbist_fail %b %0d cycles into a BIST cut after %0d cycles", mbist_done, mbist_fail, k, cycles));
      end
    end
    @(negedge clk);
    #(clk_half_ns / 2.0);
    mbist_en = 1'b0;
    wait_core_ready();
    if (mbist_done || mbist_fail) fail($sformatf("mbist_done %b mbist_fail %b after a BIST cut after %0d cycles", mbist_done, mbist_fail, cycles));
    read_register(ADDR_STATUS, status);
    if (status[3:0] != 4'b0000 || status[14:8] != 0) fail($sformatf("STATUS %h after a BIST cut after %0d cycles", status, cycles));
    first = '0;
    for (int p = 0; p < 4; p++) begin
      read_register(partition_address(p, REG_MBIST_STATUS), result);
      if (p == 0) begin
        first = result;
      end else if (result != first) begin
        fail($sformatf("BIST cut after %0d cycles: MBIST_STATUS %h in partition %0d but %h in partition 0", cycles, result, p, first));
      end
    end
    if (first[31:1] != 0) fail($sformatf("MBIST_STATUS %h after a BIST cut after %0d cycles", first, cycles));
    done = first[0];
  endtask

  // A partition's SRAM has 256 words against the banks' 512, so its test ends 10 * 256 cycles
  // before theirs, give or take the partition's boundary registers. The search narrows the cut to
  // the last cycle before the partitions report done and the first one after. It starts on the
  // pair that this design gives, 10 * 256 + 2 cycles short of the full test, and walks out from
  // there when the partitions finish elsewhere.
  task automatic check_bist_cuts(input int full_cycles);
    int   earliest;
    int   latest;
    int   low;
    int   high;
    int   middle;
    logic done;
    earliest = 10 * 256;
    latest = 10 * 256 + 128;
    low = full_cycles - 10 * 256 - 3;
    high = low + 1;
    if (low < earliest) low = earliest;
    if (high > latest) high = latest;
    cut_bist(low, done);
    while (done && low > earliest) begin
      high = low;
      low = low - 16 < earliest ? earliest : low - 16;
      cut_bist(low, done);
    end
    if (done) fail($sformatf("partitions report BIST done after a cut at %0d cycles", low));
    cut_bist(high, done);
    while (!done && high < latest) begin
      low = high;
      high = high + 16 > latest ? latest : high + 16;
      cut_bist(high, done);
    end
    if (!done) fail($sformatf("partitions report no BIST done after a cut at %0d cycles", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      cut_bist(middle, done);
      if (done) high = middle;
      else low = middle;
    end
    $display("partition BIST done with a cut at %0d cycles, not at %0d", high, low);
  endtask

  task automatic run_bist();
    logic [31:0]     status;
    longint unsigned start_cycle;
    int              bound;
    int              missing;
    int              full_cycles;
    power_on_reset();
    configure(16'hFFFF, 1'b1);

    // BIST starts in the middle of a frame on the stream, with more frames stored
    start_pass(pass_limit);
    wait_stored(4);
    change_settings();
    stall_in_frame(READY_MOSTLY);
    #(clk_half_ns / 2.0);
    forgive_all();
    bist_outputs_quiet = 1'b0;
    irq_expected_enable = 1'b0;
    irq_settle = 16;
    mbist_en = 1'b1;
    start_cycle = clk_cycles;

    // All nine SRAMs run March C- at once, 10 accesses a word, so the 512-word banks set the
    // time. The allowance covers the synchronizer and the start of the engines.
    bound = 10 * 512 + 128;
    while (!mbist_done && clk_cycles - start_cycle < longint'(bound)) begin
      @(posedge clk);
      if (clk_cycles - start_cycle > 8 && (m_axis_tvalid || irq)) begin
        fail($sformatf("tvalid %b irq %b in BIST", m_axis_tvalid, irq));
      end
      if (mbist_fail) begin
        fail("mbist_fail during BIST");
        break;
      end
      if (clk_cycles - start_cycle == 64) begin
        fork
          begin
            logic [31:0] running;
            read_register(ADDR_STATUS, running);
            if (running[3:0] != 4'b0011 || running[14:8] != 0) fail($sformatf("STATUS %h during BIST", running));
            expect_register(ADDR_ID, ID_VALUE, "ID during BIST");
          end
        join_none
      end
    end
    if (!mbist_done) fail($sformatf("mbist_done not set %0d cycles after mbist_en", bound));
    if (clk_cycles - start_cycle < 10 * 512) fail($sformatf("mbist_done after %0d cycles, too soon for March C-", clk_cycles - start_cycle));
    full_cycles = int'(clk_cycles - start_cycle);
    $display("BIST done after %0d cycles (bound %0d)", full_cycles, bound);
    repeat (40) @(posedge clk);
    if (mbist_fail) fail("mbist_fail set");
    read_register(ADDR_STATUS, status);
    if (status[3:0] != 4'b0111) fail($sformatf("STATUS %h after BIST, expected core reset, running, done and no fail", status));
    if (m_axis_tvalid) fail("tvalid during BIST");

    // The result holds after mbist_en falls, and the core comes back at its reset values
    mbist_en = 1'b0;
    for (int e = 0; e < expected_count; e++) begin
      if (!expected_delivered[e]) expected_forbid_after[e] = $realtime;
    end
    stop_pass();
    wait_core_ready();
    if (!mbist_done || mbist_fail) fail($sformatf("mbist_done %b mbist_fail %b after BIST", mbist_done, mbist_fail));
    read_register(ADDR_STATUS, status);
    if (status[3:0] != 4'b0100 || status[14:8] != 0) fail($sformatf("STATUS %h after BIST, expected done alone", status));
    expect_register(ADDR_CONTROL, 0, "CONTROL after BIST");
    expect_reset_settings("after BIST");
    expect_register(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after BIST");
    expect_register(ADDR_FRAMES_DELIVERED, 0, "FRAMES_DELIVERED after BIST");
    for (int p = 0; p < 4; p++) begin
      expect_register(partition_address(p, REG_MBIST_STATUS), 1, $sformatf("MBIST_STATUS of partition %0d", p));
    end
    check_timestamps();

    // Frames after BIST
    configure(16'hFFFF, 1'b1);
    frames_after_epoch = 0;
    start_pass(pass_limit);
    ready_mode = READY_MOSTLY;
    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d frames after BIST not delivered", missing));
    check_idle_end(frames_after_epoch, 4'b0100);

    // BIST cut before the end, with the stream idle
    check_bist_cuts(full_cycles);
  endtask

  task automatic run_registers();
    logic [31:0] mask;
    logic [31:0] original;
    logic [31:0] pattern;
    logic [31:0] status;
    logic [11:0] address;
    logic [1:0]  response;
    int          registers [3];
    int          missing;
    int          waited;
    registers[0] = REG_CARRIER_GAIN;
    registers[1] = REG_TIMING_GAIN;
    registers[2] = REG_SYNC_THRESHOLD;
    power_on_reset();

    // Identification and reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 0, "CONTROL");
    expect_register(ADDR_CHANNEL_ENABLE, 32'hFFFF, "CHANNEL_ENABLE");
    expect_register(ADDR_STATUS, 0, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE");
    expect_register(ADDR_FRAMES_DELIVERED, 0, "FRAMES_DELIVERED");
    expect_register(ADDR_FCS_ERRORS, 0, "FCS_ERRORS");
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW");
    expect_register(ADDR_FRAMES_STORED, 0, "FRAMES_STORED");
    for (int p = 0; p < 4; p++) begin
      expect_register(partition_address(p, REG_DEMOD_ID), DEMOD_ID_VALUE, $sformatf("DEMOD_ID of partition %0d", p));
      expect_register(partition_address(p, REG_MBIST_STATUS), 0, $sformatf("MBIST_STATUS of partition %0d", p));
      expect_register(partition_address(p, REG_CARRIER_GAIN), CARRIER_GAIN_RESET, $sformatf("CARRIER_GAIN of partition %0d", p));
      expect_register(partition_address(p, REG_TIMING_GAIN), TIMING_GAIN_RESET, $sformatf("TIMING_GAIN of partition %0d", p));
      expect_register(partition_address(p, REG_SYNC_THRESHOLD), SYNC_THRESHOLD_RESET,
                      $sformatf("SYNC_THRESHOLD of partition %0d", p));
      for (int c = 0; c < 16; c++) begin
        expect_register(partition_address(p, REG_FRAMES_OK + c), 0, $sformatf("counter %0d of partition %0d", c, p));
      end
    end
    expect_register(ADDR_BROADCAST + 12'(REG_DEMOD_ID * 4), DEMOD_ID_VALUE, "broadcast DEMOD_ID");
    check_timestamps();

    // Read-back of the top's RW registers, with every write a whole-word write
    write_register(ADDR_CHANNEL_ENABLE, 32'hA5C3);
    expect_register(ADDR_CHANNEL_ENABLE, 32'hA5C3, "CHANNEL_ENABLE");
    axil_address_write(ADDR_CHANNEL_ENABLE, 32'h3C5A, 4'h1);
    axil_write_response(response, AXIL_TIMEOUT);
    if (response != RESP_OKAY) fail("CHANNEL_ENABLE write with one strobe not OKAY");
    expect_register(ADDR_CHANNEL_ENABLE, 32'h3C5A, "CHANNEL_ENABLE after a write with one strobe");
    write_register(ADDR_CHANNEL_ENABLE, 32'hFFFF);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    write_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL");
    write_register(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL with KEEP_BAD_FCS alone");
    write_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");

    // Partition RW registers, direct and broadcast
    for (int r = 0; r < 3; r++) begin
      register_mask(partition_address(0, registers[r]), mask, original);
      for (int p = 0; p < 4; p++) begin
        expect_register(partition_address(p, registers[r]), original, $sformatf("register %0d of partition %0d", registers[r], p));
      end
      pattern = 32'h5A3C & mask;
      write_register(partition_address(2, registers[r]), pattern);
      for (int p = 0; p < 4; p++) begin
        expect_register(partition_address(p, registers[r]), p == 2 ? pattern : original,
                        $sformatf("register %0d of partition %0d after a direct write", registers[r], p));
      end
      pattern = 32'hA5C3 & mask;
      write_register(ADDR_BROADCAST + 12'(registers[r] * 4), pattern);
      for (int p = 0; p < 4; p++) begin
        expect_register(partition_address(p, registers[r]), pattern,
                        $sformatf("register %0d of partition %0d after a broadcast write", registers[r], p));
      end
      write_register(partition_address(3, registers[r]), original);
      expect_register(ADDR_BROADCAST + 12'(registers[r] * 4), pattern, "broadcast read of partition 0");
      write_register(ADDR_BROADCAST + 12'(registers[r] * 4), original);
      for (int p = 0; p < 4; p++) begin
        expect_register(partition_address(p, registers[r]), original, $sformatf("register %0d of partition %0d restored", registers[r], p));
      end
    end

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 0, "STATUS after a write");
    write_register(ADDR_FRAMES_DELIVERED, 32'h55);
    expect_register(ADDR_FRAMES_DELIVERED, 0, "FRAMES_DELIVERED after a write");
    write_register(ADDR_FCS_ERRORS, 32'h55);
    expect_register(ADDR_FCS_ERRORS, 0, "FCS_ERRORS after a write");
    write_register(ADDR_ADC_OVERFLOW, 32'h55);
    expect_register(ADDR_ADC_OVERFLOW, 0, "ADC_OVERFLOW after a write");
    write_register(ADDR_FRAMES_STORED, 32'h55);
    expect_register(ADDR_FRAMES_STORED, 0, "FRAMES_STORED after a write");
    write_register(ADDR_TIMESTAMP, 32'h0);
    for (int p = 0; p < 4; p++) begin
      write_register(partition_address(p, REG_DEMOD_ID), 32'h1234);
      expect_register(partition_address(p, REG_DEMOD_ID), DEMOD_ID_VALUE, "DEMOD_ID after a write");
      write_register(partition_address(p, REG_FRAMES_OK + p), 32'h77);
      expect_register(partition_address(p, REG_FRAMES_OK + p), 0, "FRAMES_OK after a write");
    end
    check_timestamps();

    // Unmapped addresses read zero with OKAY
    for (int k = 0; k < 7; k++) begin
      case (k)
        0:       address = 12'h028;
        1:       address = 12'h0FC;
        2:       address = 12'h200;
        3:       address = 12'h3FC;
        4:       address = 12'h800;
        5:       address = 12'hFFC;
        default: address = 12'h0A0;
      endcase
      write_register(address, 32'hFFFFFFFF);
      expect_register(address, 0, "unmapped address");
    end
    expect_register(ADDR_CONTROL, 0, "CONTROL after unmapped writes");
    expect_register(ADDR_CHANNEL_ENABLE, 32'hFFFF, "CHANNEL_ENABLE after unmapped writes");

    // Half the channels disabled, two more switched off for a while in mid-frame, and
    // frames stored while the interrupt is masked
    configure(16'h5AA5, 1'b0);
    ready_mode = READY_LOW;
    start_pass(pass_limit);
    for (int e = 0; e < expected_count; e++) begin
      if (frame_channel(expected_frame[e]) == 0 || frame_channel(expected_frame[e]) == 2) expected_state[e] = FORBIDDEN;
    end
    wait_feed_sample(first_sfd_sample() + 4 * SYMBOL_SAMPLES);
    write_register(ADDR_CHANNEL_ENABLE, 32'h5AA0);
    wait_feed_sample(first_sfd_sample() + 7 * SYMBOL_SAMPLES);
    write_register(ADDR_CHANNEL_ENABLE, 32'h5AA5);
    do begin
      repeat (200) @(posedge clk);
      read_register(ADDR_STATUS, status);
    end while (status[14:8] == 0 && feed_active);
    if (status[14:8] == 0) fail("no frame stored on the enabled channels");
    if (!status[4]) fail($sformatf("STATUS %h: frames stored without FRAME_AVAILABLE", status));
    if (irq) fail("irq high with IRQ_ENABLE clear");
    set_irq_enable(1'b1);
    waited = 0;
    while (!irq && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    if (!irq) fail("irq stays low after IRQ_ENABLE is set with frames stored");
    ready_mode = READY_MOSTLY;
    wait_frames(400, 12000);
    ready_mode = READY_HIGH;
    missing = frames_missing();
    if (missing != 0) fail($sformatf("%0d frames of enabled channels not delivered", missing));
    check_idle_end(frames_correct);
    check_timestamps();
  endtask

  task automatic run_scan_shift();
    int shifts;
    test_mode = 1'b1;
    scan_en = 1'b0;
    functional_clocks_on = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #100.0;

    // scan_en and scan_in change in the last 4 ns of a period, where every clock is low
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS / 4.0);
    scan_clocks_on = 1'b1;
    for (shifts = 0; shifts < 2000; shifts++) begin
      @(scan_quiet);
      scan_in = 8'($urandom);
    end
    scan_clocks_on = 1'b0;
    @(scan_quiet);
    scan_en = 1'b0;
    $display("FIGURE shift_cycles %0d", shifts);
  endtask

  // Verdict. Frames land on unrelated cycles, so with a dozen of them each of the four low
  // timestamp bits has been seen both ways unless it is stuck.
  task automatic finish_run();
    if (frames_correct >= 12 && (stamp_ones & stamp_zeros) != 4'hF) begin
      fail($sformatf("timestamp bits stuck over %0d frames: ones %b zeros %b", frames_correct, stamp_ones, stamp_zeros));
    end
    if (pin_pass_edge && feed_delay == 0) begin
      int alive;
      alive = 0;
      for (int c = 0; c < lqi_columns; c++) begin
        if (lqi_alive[c]) alive++;
      end
      $display("LQI of %0d frames fits %0d of %0d alignments", lqi_checked, alive, lqi_columns);
      if (lqi_checked < 8) fail($sformatf("only %0d frames had their LQI checked", lqi_checked));
    end
    errors += u_axis_monitor.violations + u_axil_monitor.violations;
    $display("%0d frames seen, %0d correct, %0d errors, %0d clk cycles", frames_seen, frames_correct, errors, clk_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    // Collisions use the ring case too: its first sixteen frames end within a few hundred
    // samples, so their uploads come in one burst, and the run is shorter
    case (test_name)
      "workload":      case_name = "workload";
      "low_threshold": case_name = "workload";
      "errors":        case_name = "errors";
      "ring_full":     case_name = "keep";
      "reset_adc":     case_name = "cut";
      default:         case_name = "ring";
    endcase
    if (test_name == "low_threshold") lqi_name = "workload_low_threshold";
    if ($value$plusargs("case=%s", case_name)) begin
    end
    // Extra ADC cycles ahead of each pass, to move the frames against the channelizer's phase
    if ($value$plusargs("feed_delay=%d", feed_delay)) begin
    end
    clk_half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_period_ns = 2.0 * clk_half_ns;
    $display("run %s, case %s, clk period %0.4f ns", test_name, case_name, clk_period_ns);

    // Each pass stops after the first group of frames, for ring_full a symbol after the SFDs of
    // the keep case's seventh group, and for reset_adc at the end of the case
    if (test_name != "scan_shift") begin
      load_case(case_name);
      pass_limit = test_name == "ring_full" ? group_sfd_end(7, 1) : test_name == "reset_adc" ? adc_count : first_wave_end();
      if ($value$plusargs("limit=%d", pass_limit)) begin
      end
      $display("passes stop at sample %0d", pass_limit);
    end
    watchdog_us = 1.5 * pass_limit * ADC_PERIOD_NS / 1000.0 + 1000.0;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
    end

    case (test_name)
      "workload":      run_workload(READY_MOSTLY, 1'b1);
      "low_threshold": run_workload(READY_MOSTLY, 1'b0);
      "collisions":    run_workload(READY_COLLIDE, 1'b0);
      "reset_core":    run_reset_core();
      "reset_axil":    run_reset_axil();
      "reset_adc":     run_reset_adc();
      "ring_full":     run_ring_full();
      "errors":        run_errors();
      "bist":          run_bist();
      "registers":     run_registers();
      "scan_shift":    run_scan_shift();
      default:         fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    while ($realtime < watchdog_us * 1000.0 || watchdog_us == 0.0) #(1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
