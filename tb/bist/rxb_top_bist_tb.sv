// Memory BIST of rxb_top, on the RTL or on the netlists, with an optional stuck bit in one SRAM
`timescale 1ns/1ps

module rxb_top_bist_tb;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_PARTITION = 12'h400;
  localparam int          REG_MBIST_STATUS = 'h20;
  localparam logic [31:0] ID_VALUE       = 32'h52584231;

  localparam real CLK_HALF_NS = 4.2553;
  localparam real ADC_HALF_NS = 6.25;

  // March C- takes 10 accesses a word, so the 512-word banks set the time
  localparam int BIST_MIN_CYCLES = 10 * 512;
  localparam int BIST_MAX_CYCLES = 10 * 512 + 128;
  localparam int AXIL_TIMEOUT    = 200;
  localparam int WATCHDOG_CYCLES = 20000;

  // Monitor names are the macro's path between these two
  localparam int MONITOR_PREFIX = $bits("rxb_top_bist_tb.dut.") / 8;
  localparam int MONITOR_SUFFIX = $bits(".i_SRAM_1P_behavioral_bm_bist.u_switch_monitor") / 8;

  // Fault targets
  localparam int NO_FAULT = -1;
  localparam int TARGETS  = 9;
  localparam string TARGET_NAME [TARGETS] = '{"demod0", "demod1", "demod2", "demod3",
                                              "bank0", "bank1", "bank2", "bank3", "queue"};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        axil_clk = 1'b0;
  logic        axil_rst_n = 1'b1;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  // Scan is held off: test_mode, scan_en, scan clocks and scan_in stay low
  rxb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_data_i     (10'd0),
    .adc_data_q     (10'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_clk_top   (1'b0),
    .scan_clk_p0    (1'b0),
    .scan_clk_p1    (1'b0),
    .scan_clk_p2    (1'b0),
    .scan_clk_p3    (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Port switch monitor in every SRAM model, whatever its place in the hierarchy
  bind SRAM_1P_behavioral_bm_bist rxb_sram_switch_monitor u_switch_monitor (
    .clock           (A_CLK),
    .bist_enable     (A_BIST_EN),
    .mem_enable      (A_MEN),
    .bist_mem_enable (A_BIST_MEN)
  );

  int unsigned     errors = 0;
  longint unsigned clk_cycles = 0;
  logic            clocks_on = 1'b0;

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Clocks. axil_clk is clk divided by two, rising with every other clk edge.
  initial begin
    forever begin
      #(CLK_HALF_NS);
      if (clocks_on) begin
        clk = 1'b1;
        axil_clk = !axil_clk;
      end
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  initial begin
    #(3.17);
    forever begin
      if (clocks_on) adc_clk = 1'b1;
      #(ADC_HALF_NS);
      adc_clk = 1'b0;
      #(ADC_HALF_NS);
    end
  end

  // Stuck bit in one SRAM array
  int          fault_target = NO_FAULT;
  int          fault_address = 0;
  int          fault_bit = 0;
  int          fault_value = 1;

  // The bit is written again on every falling clk edge, so the array holds the stuck value
  // at every rising edge, where the model reads and writes.
  always @(negedge clk) begin
    if (fault_target != NO_FAULT) begin
      case (fault_target)
`ifdef NETLIST
        0: dut.u_demod0.\u_store/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        1: dut.u_demod1.\u_store/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        2: dut.u_demod2.\u_store/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        3: dut.u_demod3.\u_store/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        4: dut.\u_frame_buf/g_bank[0].u_bank/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        5: dut.\u_frame_buf/g_bank[1].u_bank/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        6: dut.\u_frame_buf/g_bank[2].u_bank/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        7: dut.\u_frame_buf/g_bank[3].u_bank/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        8: dut.\u_desc_queue/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
`else
        0: dut.u_demod0.u_store.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        1: dut.u_demod1.u_store.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        2: dut.u_demod2.u_store.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        3: dut.u_demod3.u_store.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        4: dut.u_frame_buf.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        5: dut.u_frame_buf.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        6: dut.u_frame_buf.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        7: dut.u_frame_buf.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
        8: dut.u_desc_queue.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
`endif
        default: begin
        end
      endcase
    end
  end

  // AXI4-Lite reads. Requests change and responses are looked at on the falling clk edge
  // inside the high phase of axil_clk, where every slave output already shows what the
  // next axil_clk edge will see.
  task automatic axil_point();
    do @(negedge clk); while (!axil_clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic ready_seen;
    int   waited;
    axil_point();
    ready_seen = s_axil_arready;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      axil_point();
      waited++;
      if (ready_seen) break;
      ready_seen = s_axil_arready;
    end while (waited < AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    if (waited >= AXIL_TIMEOUT) begin
      error($sformatf("read of %h not accepted", address));
      data = '0;
      return;
    end

    waited = 0;
    while (!s_axil_rvalid && waited < AXIL_TIMEOUT) begin
      axil_point();
      waited++;
    end
    data = s_axil_rdata;
    if (!s_axil_rvalid) begin
      error($sformatf("no response to the read of %h", address));
      data = '0;
    end else if (s_axil_rresp != 2'd0) begin
      error($sformatf("read of %h answered %0d", address, s_axil_rresp));
    end
    axil_point();
  endtask

  task automatic wait_core_ready(input string when);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    if (status[0]) error($sformatf("STATUS.CORE_RESET stays set %s", when));
  endtask

  initial begin
    #(2.0 * CLK_HALF_NS * WATCHDOG_CYCLES);
    $display("ERROR watchdog after %0d clk cycles", WATCHDOG_CYCLES);
    $display("BIST FAIL");
    $finish;
  end

  initial begin
    logic [31:0]     data;
    logic [31:0]     status;
    logic [31:0]     partition_status [4];
    logic [31:0]     expected_status;
    longint unsigned start_cycle;
    longint unsigned cycles;
    logic            fail_early;
    string           target;
    string           verdict;

    $timeformat(-9, 1, " ns", 0);

    // Fault from the plusargs
    if ($value$plusargs("fault=%s", target)) begin
      for (int t = 0; t < TARGETS; t++) begin
        if (target == TARGET_NAME[t]) fault_target = t;
      end
      if (fault_target == NO_FAULT) begin
        $display("ERROR unknown fault target %s", target);
        $display("BIST FAIL");
        $finish;
      end
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("fault: %s address %0d bit %0d stuck at %0d", target, fault_address, fault_bit, fault_value);
    end else begin
      $display("fault: none");
    end

    // Power-on reset. The resets fall after a nanosecond so that every flop sees an edge.
    #(1.0);
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    clocks_on = 1'b1;
    repeat (4) @(negedge clk);
    rxb_bist_monitor_pkg::monitors_on = 1'b1;
    if (mbist_done || mbist_fail) error($sformatf("mbist_done %b mbist_fail %b in reset", mbist_done, mbist_fail));
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    wait_core_ready("after reset");
    read_register(ADDR_ID, data);
    if (data != ID_VALUE) error($sformatf("ID reads %h", data));
    read_register(ADDR_STATUS, status);
    if (status[3:0] != 4'b0000) error($sformatf("STATUS %h before BIST", status));

    // BIST from the mbist_en port
    @(negedge clk);
    mbist_en = 1'b1;
    start_cycle = clk_cycles;
    fail_early = 1'b0;
    fork
      begin
        repeat (64) @(negedge clk);
        read_register(ADDR_STATUS, status);
        if (status[1:0] != 2'b11) error($sformatf("STATUS %h while BIST runs", status));
      end
    join_none
    while (!mbist_done && clk_cycles - start_cycle < longint'(BIST_MAX_CYCLES)) begin
      @(negedge clk);
      if (mbist_fail && !mbist_done) fail_early = 1'b1;
      if (m_axis_tvalid || irq) error($sformatf("tvalid %b irq %b during BIST", m_axis_tvalid, irq));
    end
    cycles = clk_cycles - start_cycle;
    if (!mbist_done) begin
      error($sformatf("mbist_done not set %0d cycles after mbist_en", cycles));
    end else begin
      $display("mbist_done after %0d clk cycles, mbist_fail %b", cycles, mbist_fail);
      if (cycles < BIST_MIN_CYCLES) error($sformatf("mbist_done after %0d cycles, too soon for March C-", cycles));
    end
    if (fail_early) error("mbist_fail before mbist_done");
    wait fork;

    repeat (8) @(negedge clk);
    read_register(ADDR_STATUS, status);
    if (status[3:0] != {mbist_fail, 3'b111}) error($sformatf("STATUS %h with mbist_fail %b at the end of BIST", status, mbist_fail));

    // The result holds after mbist_en falls and the core leaves its BIST reset
    mbist_en = 1'b0;
    wait_core_ready("after BIST");
    if (!mbist_done) error("mbist_done lost after mbist_en fell");
    read_register(ADDR_STATUS, status);
    if (status[3:0] != {mbist_fail, 3'b100}) error($sformatf("STATUS %h with mbist_fail %b after BIST", status, mbist_fail));

    // Each partition's own SRAM
    for (int p = 0; p < 4; p++) begin
      read_register(ADDR_PARTITION + 12'(p * 'h100) + 12'(REG_MBIST_STATUS * 4), partition_status[p]);
      expected_status = (fault_target == p) ? 32'd3 : 32'd1;
      verdict = "no result";
      if (partition_status[p] == 32'd1) verdict = "pass";
      if (partition_status[p] == 32'd3) verdict = "fail";
      $display("partition %0d MBIST_STATUS %h: %s", p, partition_status[p], verdict);
      if (partition_status[p] != expected_status) begin
        error($sformatf("MBIST_STATUS of partition %0d reads %h, expected %h", p, partition_status[p], expected_status));
      end
    end
    $display("top mbist_done %b mbist_fail %b", mbist_done, mbist_fail);

    // Every SRAM went to its BIST port and back, idle around each switch
    if (rxb_bist_monitor_pkg::switches.size() != TARGETS) begin
      error($sformatf("%0d SRAM models found, expected %0d", rxb_bist_monitor_pkg::switches.size(), TARGETS));
    end
    foreach (rxb_bist_monitor_pkg::switches[name]) begin
      $display("SRAM %s: A_BIST_EN changed %0d times", name.substr(MONITOR_PREFIX, name.len() - MONITOR_SUFFIX - 1),
               rxb_bist_monitor_pkg::switches[name]);
      if (rxb_bist_monitor_pkg::switches[name] != 2) error($sformatf("A_BIST_EN changed %0d times in %s", rxb_bist_monitor_pkg::switches[name], name));
    end
    if (rxb_bist_monitor_pkg::violations != 0) begin
      error($sformatf("%0d port switches next to an access", rxb_bist_monitor_pkg::violations));
    end

    if (errors != 0) begin
      $display("BIST FAIL");
    end else if (mbist_fail) begin
      $display("BIST FAULT DETECTED");
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end

endmodule
