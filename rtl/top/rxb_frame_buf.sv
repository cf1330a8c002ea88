// Frame buffer: four 512x32 banks, slot s in bank s/16 at word (s%16)*32 + w
module rxb_frame_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             memory_rst_n,
  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic [8:0]       write_addr,
  input  logic [31:0]      write_data,
  output logic             write_grant,
  input  logic             read_valid,
  input  logic [1:0]       read_bank,
  input  logic [8:0]       read_addr,
  output logic [3:0][31:0] read_data,
  input  logic             bist_enable,
  input  logic [3:0]       bist_mem_enable,
  input  logic [3:0]       bist_write_enable,
  input  logic [3:0]       bist_read_enable,
  input  logic [3:0][8:0]  bist_addr,
  input  logic [3:0][31:0] bist_write_data
);

  logic [3:0]      port_enable;
  logic [3:0]      port_write;
  logic [3:0]      port_read;
  logic [3:0][8:0] port_addr;
  logic [31:0]     port_data;

  // Collisions, one port per bank:
  // - read and write of the same bank in one cycle: the read is served and the write
  //   refused; the arbiter keeps the word at the head of its skid buffer and asks
  //   again the next cycle, so no word is lost and the stream is never delayed.
  // - read and write of different banks: both are served.
  // - read and write of the same slot: cannot happen, since the arbiter only writes
  //   the slot under the write pointer, which the ring has released.
  assign write_grant = !(read_valid && read_bank == write_bank);

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= '0;
      port_read   <= '0;
      port_addr   <= '0;
      port_data   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_valid && read_bank == 2'(b)) begin
          port_enable[b] <= 1'b1;
          port_write[b]  <= 1'b0;
          port_read[b]   <= 1'b1;
          port_addr[b]   <= read_addr;
        end else if (write_valid && write_bank == 2'(b)) begin
          port_enable[b] <= 1'b1;
          port_write[b]  <= 1'b1;
          port_read[b]   <= 1'b0;
          port_addr[b]   <= write_addr;
        end else begin
          port_enable[b] <= 1'b0;
          port_write[b]  <= 1'b0;
          port_read[b]   <= 1'b0;
        end
      end
      port_data <= write_data;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rxb_sram_512x32 u_bank (
      .clk               (clk),
      .rst_n             (memory_rst_n),
      .mem_enable        (port_enable[b]),
      .write_enable      (port_write[b]),
      .read_enable       (port_read[b]),
      .addr              (port_addr[b]),
      .write_data        (port_data),
      .read_data         (read_data[b]),
      .bist_enable       (bist_enable),
      .bist_mem_enable   (bist_mem_enable[b]),
      .bist_write_enable (bist_write_enable[b]),
      .bist_read_enable  (bist_read_enable[b]),
      .bist_addr         (bist_addr[b]),
      .bist_write_data   (bist_write_data[b])
    );
  end

endmodule
