// Four-state reset check of the demodulator partition (Icarus)
`timescale 1ns/1ps

module rxb_demod_x_tb;

  localparam int X_CYCLES     = 6;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 600;
  localparam int REGISTERS    = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid;
  logic [1:0]  smp_chan;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        frm_ready;
  logic        reg_valid;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        mbist_en;

  wire         frm_valid;
  wire         frm_last;
  wire  [31:0] frm_data;
  wire  [15:0] reg_rdata;
  wire  [7:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  // Half period in whole picoseconds
  always #4.255 clk = !clk;

  rxb_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_chan   (smp_chan),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_restart (1'b0),
    .frm_valid  (frm_valid),
    .frm_ready  (frm_ready),
    .frm_last   (frm_last),
    .frm_data   (frm_data),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // Output checks, each with its first failure and a count
  localparam int CHECKS = 10;

  string names [CHECKS] = '{
    "frm_valid known", "frm_last known", "frm_data known", "reg_rdata known",
    "scan_out known", "mbist_done known", "mbist_fail known",
    "frm_last and frm_data zero while frm_valid low",
    "frm_valid, mbist_done and mbist_fail low in reset",
    "DEMOD_ID read back"
  };

  string phase = "before reset";
  bit    checking = 1'b0;
  int    cycle = 0;
  int    checks = 0;
  int    failures = 0;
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

  // Outputs change on rising edges only, so they are sampled on falling edges
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      expect_true(0, !$isunknown(frm_valid), $sformatf("%b", frm_valid));
      expect_true(1, !$isunknown(frm_last), $sformatf("%b", frm_last));
      expect_true(2, !$isunknown(frm_data), $sformatf("%h", frm_data));
      expect_true(3, !$isunknown(reg_rdata), $sformatf("%h", reg_rdata));
      expect_true(4, !$isunknown(scan_out), $sformatf("%h", scan_out));
      expect_true(5, !$isunknown(mbist_done), $sformatf("%b", mbist_done));
      expect_true(6, !$isunknown(mbist_fail), $sformatf("%b", mbist_fail));
      expect_true(7, frm_valid === 1'b1 || (frm_last === 1'b0 && frm_data === '0),
                  $sformatf("frm_valid %b frm_last %b frm_data %h", frm_valid, frm_last, frm_data));
      expect_true(8, rst_n || (frm_valid === 1'b0 && mbist_done === 1'b0 && mbist_fail === 1'b0),
                  $sformatf("frm_valid %b mbist_done %b mbist_fail %b", frm_valid, mbist_done, mbist_fail));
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
    smp_valid = 1'b0;
    frm_ready = 1'b1;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    mbist_en  = 1'b0;
  endtask

  task automatic defined_data();
    smp_chan  = '0;
    smp_i     = '0;
    smp_q     = '0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_in   = '0;
  endtask

  initial begin
    // Every input but clk and rst_n is X
    repeat (X_CYCLES) @(posedge clk);

    // Reset with a falling edge, data inputs still X
    #1;
    rst_n = 1'b0;
    idle_inputs();
    @(posedge clk);
    #1;
    phase = "in reset";
    checking = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #1;
    defined_data();
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    phase = "after reset";

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Read every register address, four cycles apart
    phase = "register reads";
    for (int r = 0; r < REGISTERS; r++) begin
      #1;
      reg_valid = 1'b1;
      reg_addr  = 6'(r);
      @(posedge clk);
      #1;
      reg_valid = 1'b0;
      repeat (3) @(posedge clk);
      if (r == 0) begin
        expect_true(9, reg_rdata === 16'hD154, $sformatf("%h", reg_rdata));
      end
    end
    repeat (8) @(posedge clk);

    if (failures == 0 && checks > 0) begin
      $display("XCHECK PASS rxb_demod: %0d checks over %0d cycles", checks, cycle);
      $finish;
    end
    report();
    $display("XCHECK FAIL rxb_demod: %0d of %0d checks failed", failures, checks);
    $fatal(1, "unknown or wrong outputs after reset");
  end

endmodule
