// Channelizer unit test: model-generated ADC samples with random gaps, every output compared
`timescale 1ps / 1ps

module rxb_chan_tb;

  localparam int MAX_INPUT = 65536;
  localparam int MAX_OUTPUT = 65536;
  localparam int MIN_SPACING = 16;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic [9:0]       in_i;
  logic [9:0]       in_q;
  logic             enable;
  logic [15:0]      channel_enable;
  logic [3:0]       smp_valid;
  logic [3:0][1:0]  smp_chan;
  logic [3:0][11:0] smp_i;
  logic [3:0][11:0] smp_q;

  rxb_channelizer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .enable         (enable),
    .channel_enable (channel_enable),
    .restart        (1'b0),
    .smp_valid      (smp_valid),
    .smp_chan       (smp_chan),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_restart    ()
  );

  initial clk = 1'b0;
  always #4255 clk = ~clk;

  // Vectors
  logic [19:0] adc [MAX_INPUT];
  logic [27:0] expected [MAX_OUTPUT + 1];
  int          expected_count;
  int          input_count;
  int          queue [4][$];
  string       adc_file;
  string       expect_file;
  int unsigned mask;

  // Checking state
  int     errors;
  int     received;
  int     enable_off;
  logic   ignore_output;
  logic   stop_feed;
  longint cycle;
  longint last_cycle [16];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n && smp_valid != 4'b0) begin
      errors++;
      $display("ERROR cycle %0d: smp_valid %b during reset", cycle, smp_valid);
    end
    if (rst_n && !ignore_output) begin
      for (int p = 0; p < 4; p++) begin
        if (smp_valid[p]) begin
          check_sample(p, smp_chan[p], smp_i[p], smp_q[p]);
        end
      end
    end
  end

  task automatic check_sample(input int p, input logic [1:0] chan, input logic [11:0] i, input logic [11:0] q);
    logic [27:0] got;
    int          index;
    int          g;
    got = {2'(p), chan, i, q};
    g = 4 * p + int'(chan);
    received++;
    if (enable_off != 0) begin
      errors++;
      $display("ERROR cycle %0d: partition %0d sent a sample while disabled", cycle, p);
    end else if (queue[p].size() == 0) begin
      errors++;
      $display("ERROR cycle %0d: partition %0d sent an extra sample %07h", cycle, p, got);
    end else begin
      index = queue[p].pop_front();
      if (got !== expected[index]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR cycle %0d: output %0d of partition %0d is %07h, model %07h", cycle, index, p, got, expected[index]);
        end
      end
    end
    if (last_cycle[g] >= 0 && cycle - last_cycle[g] < MIN_SPACING) begin
      errors++;
      $display("ERROR cycle %0d: channel %0d samples only %0d cycles apart", cycle, g, cycle - last_cycle[g]);
    end
    last_cycle[g] = cycle;
  endtask

  task automatic check_complete(input int count);
    for (int p = 0; p < 4; p++) begin
      if (queue[p].size() != 0) begin
        errors++;
        $display("ERROR: partition %0d is missing %0d samples", p, queue[p].size());
      end
    end
    if (received != count) begin
      errors++;
    end
    $display("%0d samples received", received);
  endtask

  // Gap pattern: stretches of full rate, ADC rate and sparse input
  function automatic logic next_valid(input int sample);
    int unsigned roll;
    roll = $urandom_range(0, 999);
    case ((sample / 1500) % 3)
      0: return 1'b1;
      1: return roll < 681;
      default: return roll < 300;
    endcase
  endfunction

  task automatic feed(input int first, input int last);
    int sample;
    sample = first;
    while (sample < last && !stop_feed) begin
      @(posedge clk);
      if (next_valid(sample)) begin
        in_valid <= 1'b1;
        in_i <= adc[sample][19:10];
        in_q <= adc[sample][9:0];
        sample++;
      end else begin
        in_valid <= 1'b0;
        in_i <= 10'($urandom);
        in_q <= 10'($urandom);
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  initial begin
    int file;
    int code;
    int word;
    if (!$value$plusargs("adc=%s", adc_file)) adc_file = "tests/cases/chan_adc.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "tests/cases/chan_expect_all.hex";
    if (!$value$plusargs("mask=%h", mask)) mask = 32'hFFFF;

    // count the ADC lines
    input_count = 0;
    file = $fopen(adc_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", adc_file);
    while (!$feof(file)) begin
      code = $fscanf(file, "%h\n", word);
      if (code == 1) begin
        adc[input_count] = 20'(word);
        input_count++;
      end
    end
    $fclose(file);
    $readmemh(expect_file, expected);
    expected_count = int'(expected[0]);
    for (int k = 1; k <= expected_count; k++) begin
      queue[expected[k][27:26]].push_back(k);
    end
    $display("%0d ADC samples, %0d expected outputs, channel_enable %04h", input_count, expected_count, mask[15:0]);

    errors = 0;
    received = 0;
    enable_off = 0;
    ignore_output = 1'b0;
    stop_feed = 1'b0;
    cycle = 0;
    for (int g = 0; g < 16; g++) last_cycle[g] = -1;
    // reset low from time zero, with no falling edge
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    enable = 1'b1;
    channel_enable = mask[15:0];
    // release away from the rising edge, to avoid a race between the testbench and the
    // gated clocks in simulation
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    feed(0, input_count);
    repeat (100) @(posedge clk);

    // with the global enable low, further input must produce nothing
    enable <= 1'b0;
    @(posedge clk);
    enable_off = 1;
    feed(0, 256);
    repeat (50) @(posedge clk);
    check_complete(expected_count);

    // reset in mid-traffic, then the whole vector again from the first cycle after reset
    ignore_output = 1'b1;
    enable_off = 0;
    enable <= 1'b1;
    fork
      feed(0, input_count);
      begin
        repeat (1500) @(posedge clk);
        #1234;
        rst_n = 1'b0;
        stop_feed = 1'b1;
      end
    join
    in_valid <= 1'b0;
    repeat (3) @(posedge clk);
    for (int k = 1; k <= expected_count; k++) begin
      queue[expected[k][27:26]].push_back(k);
    end
    for (int g = 0; g < 16; g++) last_cycle[g] = -1;
    received = 0;
    ignore_output = 1'b0;
    stop_feed = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    feed(0, input_count);
    repeat (100) @(posedge clk);
    check_complete(expected_count);

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS rxb_chan_tb");
    end else begin
      $display("FAIL rxb_chan_tb");
    end
    $finish;
  end

endmodule
