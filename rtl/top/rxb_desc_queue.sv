// Descriptor queue: one 64-bit descriptor per ring slot in the 64x64 SRAM
module rxb_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        write_valid,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_grant,
  input  logic        read_valid,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_write_data
);

  logic        port_enable;
  logic        port_write;
  logic        port_read;
  logic [5:0]  port_addr;
  logic [63:0] port_data;

  // A descriptor read and write in the same cycle: the read is served and the write
  // is asked again the next cycle. The write pointer moves only on a granted write,
  // so a descriptor is never fetched before it is written.
  assign write_grant = !read_valid;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_read   <= 1'b0;
      port_addr   <= '0;
      port_data   <= '0;
    end else begin
      port_enable <= read_valid || write_valid;
      port_write  <= !read_valid && write_valid;
      port_read   <= read_valid;
      port_addr   <= read_valid ? read_addr : write_addr;
      port_data   <= write_data;
    end
  end

  rxb_sram_64x64 u_sram (
    .clk               (clk),
    .rst_n             (memory_rst_n),
    .mem_enable        (port_enable),
    .write_enable      (port_write),
    .read_enable       (port_read),
    .addr              (port_addr),
    .write_data        (port_data),
    .read_data         (read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data)
  );

endmodule
