// PSDU store: 256x32 SRAM in 32-word slots, with each slot's header in flops
module rxb_psdu_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_addr,
  output logic        read_grant,
  output logic [31:0] read_data,
  input  logic        stamp_valid,
  input  logic [2:0]  stamp_slot,
  input  logic [31:0] stamp_time,
  input  logic        finish_valid,
  input  logic [2:0]  finish_slot,
  input  logic [6:0]  finish_length,
  input  logic [7:0]  finish_lqi,
  input  logic        finish_fcs_good,
  input  logic [2:0]  start_slot,
  output logic [6:0]  start_length,
  input  logic [2:0]  header_slot,
  output logic [6:0]  header_length,
  output logic [7:0]  header_lqi,
  output logic        header_fcs_good,
  output logic [31:0] header_time,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_write_data
);

  logic [7:0][31:0] slot_time;
  logic [7:0][6:0]  slot_length;
  logic [7:0][7:0]  slot_lqi;
  logic [7:0]       slot_fcs_good;

  // Writes win the single port. A refused read is held by the reader and asked
  // again, and a write is never delayed, so no word is lost.
  assign read_grant = !write_valid;

  rxb_sram_256x32 u_sram (
    .clk               (clk),
    .rst_n             (memory_rst_n),
    .mem_enable        (write_valid || read_valid),
    .write_enable      (write_valid),
    .read_enable       (read_valid && !write_valid),
    .addr              (write_valid ? write_addr : read_addr),
    .write_data        (write_data),
    .read_data         (read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data)
  );

  // slot headers
  for (genvar index = 0; index < 8; index++) begin : g_header
    logic        stamp_clk;
    logic        finish_clk;
    logic [31:0] time_value;
    logic [6:0]  length;
    logic [7:0]  lqi;
    logic        fcs_good;

    rxb_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_valid && stamp_slot == 3'(index)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (stamp_clk)
    );

    rxb_clock_gate u_finish_gate (
      .clk         (clk),
      .enable      (finish_valid && finish_slot == 3'(index)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (finish_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_value <= '0;
      end else begin
        time_value <= stamp_time;
      end
    end

    always_ff @(posedge finish_clk or negedge rst_n) begin
      if (!rst_n) begin
        length   <= '0;
        lqi      <= '0;
        fcs_good <= 1'b0;
      end else begin
        length   <= finish_length;
        lqi      <= finish_lqi;
        fcs_good <= finish_fcs_good;
      end
    end

    assign slot_time[index]     = time_value;
    assign slot_length[index]   = length;
    assign slot_lqi[index]      = lqi;
    assign slot_fcs_good[index] = fcs_good;
  end

  assign start_length    = slot_length[start_slot];
  assign header_length   = slot_length[header_slot];
  assign header_lqi      = slot_lqi[header_slot];
  assign header_fcs_good = slot_fcs_good[header_slot];
  assign header_time     = slot_time[header_slot];

endmodule
