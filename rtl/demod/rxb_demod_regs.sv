// Partition registers on the register bus
module rxb_demod_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic [15:0] carrier_gain,
  output logic [15:0] timing_gain,
  output logic [15:0] sync_threshold,
  input  logic [3:0]  count_ok,
  input  logic [3:0]  count_bad,
  input  logic [3:0]  count_dropped,
  input  logic [3:0]  count_short,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [31:0] timestamp
);

  localparam logic [15:0] DEMOD_ID = 16'hD154;

  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [15:0] request_data;
  logic [15:0] counter[16];
  logic [15:0] read_value;
  logic [15:0] timestamp_high;
  logic [15:0] counter_event;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else begin
      request_valid <= reg_valid;
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_data  <= reg_wdata;
    end
  end

  // loop settings
  for (genvar index = 0; index < 3; index++) begin : g_setting
    logic setting_clk;
    logic [15:0] setting;

    rxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid && request_write && request_addr == 6'(index + 1)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
      if (!rst_n) begin
        case (index)
          0: setting <= rxb_demod_pkg::CARRIER_GAIN_RESET;
          1: setting <= rxb_demod_pkg::TIMING_GAIN_RESET;
          default: setting <= rxb_demod_pkg::SYNC_THRESHOLD_RESET;
        endcase
      end else begin
        setting <= request_data;
      end
    end
  end

  assign carrier_gain   = g_setting[0].setting;
  assign timing_gain    = g_setting[1].setting;
  assign sync_threshold = g_setting[2].setting;

  // frame counters, 0x10 to 0x1F
  assign counter_event = {count_bad, count_short, count_dropped, count_ok};

  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    rxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[index]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[index] = count;
  end

  // read data
  always_comb begin
    read_value = '0;
    if (request_addr[5:4] == 2'b01) begin
      read_value = counter[request_addr[3:0]];
    end else begin
      case (request_addr)
        6'h00: read_value = DEMOD_ID;
        6'h01: read_value = carrier_gain;
        6'h02: read_value = timing_gain;
        6'h03: read_value = sync_threshold;
        6'h20: read_value = {14'd0, mbist_fail, mbist_done};
        6'h21: read_value = timestamp[15:0];
        6'h22: read_value = timestamp_high;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata      <= '0;
      timestamp_high <= '0;
    end else if (request_valid) begin
      reg_rdata <= read_value;
      if (!request_write && request_addr == 6'h21) begin
        timestamp_high <= timestamp[31:16];
      end
    end
  end

endmodule
