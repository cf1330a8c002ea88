// Four-state reset check of rxb_top (Icarus)
`timescale 1ns/1ps

module rxb_top_x_tb;

  localparam int X_CYCLES     = 6;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 1000;
  localparam int READ_TIMEOUT = 200;

  // clk at 8.510 ns, axil_clk at exactly twice that with aligned rising edges,
  // adc_clk at 12.5 ns with its own phase. Scan clocks are held low.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic adc_clk = 1'b0;

  always #4.255 clk = !clk;
  always #8.510 axil_clk = !axil_clk;

  initial begin
    #1.3;
    forever #6.25 adc_clk = !adc_clk;
  end

  logic        rst_n = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic [9:0]  adc_data_i;
  logic [9:0]  adc_data_q;
  logic        m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        mbist_en;

  wire  [31:0] m_axis_tdata;
  wire  [3:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire  [7:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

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
    .scan_clk_top   (1'b0),
    .scan_clk_p0    (1'b0),
    .scan_clk_p1    (1'b0),
    .scan_clk_p2    (1'b0),
    .scan_clk_p3    (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Output checks, each with its first failure and a count. The partition ports
  // are checked as well because the arbiter's if and case statements turn an X
  // from a partition into a known value at the top's ports.
  localparam int TOP_CHECKS       = 23;
  localparam int PARTITION_CHECKS = 11;
  localparam int CHECKS           = TOP_CHECKS + 4 * PARTITION_CHECKS;

  string top_names [TOP_CHECKS] = '{
    "m_axis_tdata known", "m_axis_tkeep known", "m_axis_tlast known", "m_axis_tvalid known",
    "s_axil_awready known", "s_axil_wready known", "s_axil_bresp known", "s_axil_bvalid known",
    "s_axil_arready known", "s_axil_rdata known", "s_axil_rresp known", "s_axil_rvalid known",
    "irq known", "scan_out known", "mbist_done known", "mbist_fail known",
    "m_axis_tdata, tkeep and tlast zero while m_axis_tvalid low",
    "s_axil_rdata and rresp zero while s_axil_rvalid low",
    "s_axil_bresp zero while s_axil_bvalid low",
    "m_axis_tvalid, irq, mbist_done and mbist_fail low in core reset",
    "AXI4-Lite readies and valids low in axil_rst_n reset",
    "AXI4-Lite read answered",
    "ID and DEMOD_ID read back"
  };

  string partition_names [PARTITION_CHECKS] = '{
    "frm_valid known", "frm_last known", "frm_data known", "reg_rdata known",
    "mbist_done known", "mbist_fail known", "smp_valid known", "frm_ready known",
    "reg_valid known", "mbist_en known", "frm_last and frm_data zero while frm_valid low"
  };

  string names [CHECKS];

  initial begin
    for (int k = 0; k < TOP_CHECKS; k++) begin
      names[k] = top_names[k];
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < PARTITION_CHECKS; k++) begin
        names[TOP_CHECKS + p * PARTITION_CHECKS + k] = $sformatf("u_demod%0d %s", p, partition_names[k]);
      end
    end
  end

  string phase = "before reset";
  bit    checking = 1'b0;
  int    cycle = 0;
  int    checks = 0;
  int    failures = 0;
  int    reads = 0;
  int    failed [CHECKS];
  int    first_cycle [CHECKS];
  string first_phase [CHECKS];
  string first_value [CHECKS];

  task automatic expect_true(input int index, input bit condition, input string value);
    checks++;
    if (!condition) begin
      failures++;
      if (failed[index] == 0) begin
        first_cycle[index] = cycle;
        first_phase[index] = phase;
        first_value[index] = value;
      end
      failed[index]++;
    end
  endtask

  // Outputs change on rising edges of clk or axil_clk, which coincide, so they
  // are sampled on falling edges of clk
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      expect_true(0, !$isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
      expect_true(1, !$isunknown(m_axis_tkeep), $sformatf("%h", m_axis_tkeep));
      expect_true(2, !$isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      expect_true(3, !$isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      expect_true(4, !$isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
      expect_true(5, !$isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
      expect_true(6, !$isunknown(s_axil_bresp), $sformatf("%b", s_axil_bresp));
      expect_true(7, !$isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
      expect_true(8, !$isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
      expect_true(9, !$isunknown(s_axil_rdata), $sformatf("%h", s_axil_rdata));
      expect_true(10, !$isunknown(s_axil_rresp), $sformatf("%b", s_axil_rresp));
      expect_true(11, !$isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
      expect_true(12, !$isunknown(irq), $sformatf("%b", irq));
      expect_true(13, !$isunknown(scan_out), $sformatf("%h", scan_out));
      expect_true(14, !$isunknown(mbist_done), $sformatf("%b", mbist_done));
      expect_true(15, !$isunknown(mbist_fail), $sformatf("%b", mbist_fail));
      expect_true(16, m_axis_tvalid === 1'b1
                      || (m_axis_tdata === '0 && m_axis_tkeep === '0 && m_axis_tlast === 1'b0),
                  $sformatf("tvalid %b tdata %h tkeep %h tlast %b",
                            m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      expect_true(17, s_axil_rvalid === 1'b1 || (s_axil_rdata === '0 && s_axil_rresp === '0),
                  $sformatf("rvalid %b rdata %h rresp %b", s_axil_rvalid, s_axil_rdata, s_axil_rresp));
      expect_true(18, s_axil_bvalid === 1'b1 || s_axil_bresp === '0,
                  $sformatf("bvalid %b bresp %b", s_axil_bvalid, s_axil_bresp));
      expect_true(19, rst_n || (m_axis_tvalid === 1'b0 && irq === 1'b0
                                && mbist_done === 1'b0 && mbist_fail === 1'b0),
                  $sformatf("tvalid %b irq %b mbist_done %b mbist_fail %b",
                            m_axis_tvalid, irq, mbist_done, mbist_fail));
      expect_true(20, axil_rst_n || (s_axil_awready === 1'b0 && s_axil_wready === 1'b0
                                     && s_axil_arready === 1'b0 && s_axil_bvalid === 1'b0
                                     && s_axil_rvalid === 1'b0),
                  $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b",
                            s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                            s_axil_rvalid));
    end
  end

  task automatic check_partition(
    input int          p,
    input logic        frm_valid,
    input logic        frm_last,
    input logic [31:0] frm_data,
    input logic [15:0] reg_rdata,
    input logic        mbist_done,
    input logic        mbist_fail,
    input logic        smp_valid,
    input logic        frm_ready,
    input logic        reg_valid,
    input logic        mbist_en
  );
    int base;
    base = TOP_CHECKS + p * PARTITION_CHECKS;
    expect_true(base, !$isunknown(frm_valid), $sformatf("%b", frm_valid));
    expect_true(base + 1, !$isunknown(frm_last), $sformatf("%b", frm_last));
    expect_true(base + 2, !$isunknown(frm_data), $sformatf("%h", frm_data));
    expect_true(base + 3, !$isunknown(reg_rdata), $sformatf("%h", reg_rdata));
    expect_true(base + 4, !$isunknown(mbist_done), $sformatf("%b", mbist_done));
    expect_true(base + 5, !$isunknown(mbist_fail), $sformatf("%b", mbist_fail));
    expect_true(base + 6, !$isunknown(smp_valid), $sformatf("%b", smp_valid));
    expect_true(base + 7, !$isunknown(frm_ready), $sformatf("%b", frm_ready));
    expect_true(base + 8, !$isunknown(reg_valid), $sformatf("%b", reg_valid));
    expect_true(base + 9, !$isunknown(mbist_en), $sformatf("%b", mbist_en));
    expect_true(base + 10, frm_valid === 1'b1 || (frm_last === 1'b0 && frm_data === '0),
                $sformatf("frm_valid %b frm_last %b frm_data %h", frm_valid, frm_last, frm_data));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_partition(0, dut.u_demod0.frm_valid, dut.u_demod0.frm_last, dut.u_demod0.frm_data,
                      dut.u_demod0.reg_rdata, dut.u_demod0.mbist_done, dut.u_demod0.mbist_fail,
                      dut.u_demod0.smp_valid, dut.u_demod0.frm_ready, dut.u_demod0.reg_valid,
                      dut.u_demod0.mbist_en);
      check_partition(1, dut.u_demod1.frm_valid, dut.u_demod1.frm_last, dut.u_demod1.frm_data,
                      dut.u_demod1.reg_rdata, dut.u_demod1.mbist_done, dut.u_demod1.mbist_fail,
                      dut.u_demod1.smp_valid, dut.u_demod1.frm_ready, dut.u_demod1.reg_valid,
                      dut.u_demod1.mbist_en);
      check_partition(2, dut.u_demod2.frm_valid, dut.u_demod2.frm_last, dut.u_demod2.frm_data,
                      dut.u_demod2.reg_rdata, dut.u_demod2.mbist_done, dut.u_demod2.mbist_fail,
                      dut.u_demod2.smp_valid, dut.u_demod2.frm_ready, dut.u_demod2.reg_valid,
                      dut.u_demod2.mbist_en);
      check_partition(3, dut.u_demod3.frm_valid, dut.u_demod3.frm_last, dut.u_demod3.frm_data,
                      dut.u_demod3.reg_rdata, dut.u_demod3.mbist_done, dut.u_demod3.mbist_fail,
                      dut.u_demod3.smp_valid, dut.u_demod3.frm_ready, dut.u_demod3.reg_valid,
                      dut.u_demod3.mbist_en);
    end
  end

  task automatic report();
    for (int k = 0; k < CHECKS; k++) begin
      if (failed[k] > 0) begin
        $display("ERROR %s: failed %0d times, first at cycle %0d %s (%s)",
                 names[k], failed[k], first_cycle[k], first_phase[k], first_value[k]);
      end
    end
  endtask

  task automatic idle_inputs();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    m_axis_tready  = 1'b1;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    mbist_en       = 1'b0;
  endtask

  task automatic defined_data();
    adc_data_i    = '0;
    adc_data_q    = '0;
    s_axil_awaddr = '0;
    s_axil_wdata  = '0;
    s_axil_wstrb  = '0;
    s_axil_araddr = '0;
    scan_in       = '0;
  endtask

  // A read is presented after a rising axil_clk edge and transfers on the first
  // rising edge that finds s_axil_arready high. The answer is taken with rready high.
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge axil_clk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < READ_TIMEOUT);
    @(posedge axil_clk);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    while (s_axil_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge axil_clk);
      waited++;
    end
    expect_true(21, waited < READ_TIMEOUT, $sformatf("address %h", address));
    data = s_axil_rdata;
    @(posedge axil_clk);
    reads++;
  endtask

  initial begin
    logic [31:0] data;

    // Every input but the clocks and resets is X
    repeat (X_CYCLES) @(posedge axil_clk);

    // All three resets fall together, data inputs still X
    #1;
    rst_n      = 1'b0;
    adc_rst_n  = 1'b0;
    axil_rst_n = 1'b0;
    idle_inputs();
    @(posedge clk);
    #1;
    phase = "in reset";
    checking = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #1;
    defined_data();
    repeat (2) @(posedge axil_clk);
    #1;
    rst_n      = 1'b1;
    adc_rst_n  = 1'b1;
    axil_rst_n = 1'b1;
    phase = "after reset";

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Read the top registers, then every partition register by broadcast and by partition
    phase = "register reads";
    for (int a = 'h000; a < 'h030; a += 4) begin
      axil_read(12'(a), data);
      if (a == 'h000) begin
        expect_true(22, data === 32'h52584231, $sformatf("ID %h", data));
      end
    end
    for (int a = 'h100; a < 'h200; a += 4) begin
      axil_read(12'(a), data);
    end
    for (int a = 'h400; a < 'h800; a += 4) begin
      axil_read(12'(a), data);
      if (a[7:0] == 8'h00) begin
        expect_true(22, data === 32'h0000D154, $sformatf("DEMOD_ID at %h %h", a, data));
      end
    end
    repeat (8) @(posedge clk);

    if (failures == 0 && checks > 0) begin
      $display("XCHECK PASS rxb_top: %0d checks over %0d cycles, %0d register reads",
               checks, cycle, reads);
      $finish;
    end
    report();
    $display("XCHECK FAIL rxb_top: %0d of %0d checks failed", failures, checks);
    $fatal(1, "unknown or wrong outputs after reset");
  end

endmodule
