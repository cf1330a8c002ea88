// Busiaro-RXB top level: ADC crossing, channelizer, four demodulator partitions,
// frame buffer with AXI4-Stream output, AXI4-Lite registers and memory BIST.
module rxb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [9:0]  adc_data_i,
  input  logic [9:0]  adc_data_q,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk_top,
  input  logic        scan_clk_p0,
  input  logic        scan_clk_p1,
  input  logic        scan_clk_p2,
  input  logic        scan_clk_p3,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic             clk_top;
  logic             adc_clk_top;
  logic             axil_clk_top;
  logic [3:0]       clk_partition;

  logic             core_rst_n;
  logic             functional_rst_n;
  logic             adc_sync_rst_n;
  logic             axil_sync_rst_n;

  logic             fifo_write_valid;
  logic [19:0]      fifo_write_data;
  logic             fifo_full;
  logic             adc_write_clear;
  logic             adc_read_cleared;
  logic [31:0]      adc_overflow_gray;
  logic             sample_valid;
  logic [19:0]      sample_data;

  logic             enable;
  logic             keep_bad_fcs;
  logic [15:0]      channel_enable;
  logic [3:0]       smp_valid;
  logic [3:0][1:0]  smp_chan;
  logic [3:0][11:0] smp_i;
  logic [3:0][11:0] smp_q;
  logic [3:0]       smp_restart;
  logic             sample_restart;

  logic [3:0]       frm_valid;
  logic [3:0]       frm_ready;
  logic [3:0]       frm_last;
  logic [3:0][31:0] frm_data;
  logic [3:0]       reg_valid;
  logic             reg_write;
  logic [5:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [3:0][15:0] reg_rdata;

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

  logic             partition_mbist_en;
  logic [3:0]       partition_done;
  logic [3:0]       partition_fail;
  logic             mbist_running;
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

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // clocks
  rxb_clock_hub u_clock_hub (
    .clk                (clk),
    .adc_clk            (adc_clk),
    .axil_clk           (axil_clk),
    .scan_en            (scan_en),
    .scan_clk_top       (scan_clk_top),
    .scan_clk_partition ({scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0}),
    .clk_top            (clk_top),
    .adc_clk_top        (adc_clk_top),
    .axil_clk_top       (axil_clk_top),
    .clk_partition      (clk_partition)
  );

  // resets
  rxb_reset_sync u_core_reset_sync (
    .clk       (clk_top),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rxb_reset_sync u_adc_reset_sync (
    .clk       (adc_clk_top),
    .rst_n_in  (adc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_sync_rst_n)
  );

  rxb_reset_sync u_axil_reset_sync (
    .clk       (axil_clk_top),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axil_sync_rst_n)
  );

  // ADC crossing
  rxb_adc_capture u_adc_capture (
    .clk           (adc_clk_top),
    .rst_n         (adc_sync_rst_n),
    .read_cleared  (adc_read_cleared),
    .adc_data_i    (adc_data_i),
    .adc_data_q    (adc_data_q),
    .fifo_full     (fifo_full),
    .write_valid   (fifo_write_valid),
    .write_data    (fifo_write_data),
    .write_clear   (adc_write_clear),
    .overflow_gray (adc_overflow_gray)
  );

  rxb_adc_fifo u_adc_fifo (
    .write_clk     (adc_clk_top),
    .write_clear   (adc_write_clear),
    .write_valid   (fifo_write_valid),
    .write_data    (fifo_write_data),
    .full          (fifo_full),
    .read_clk      (clk_top),
    .read_rst_n    (functional_rst_n),
    .scan_en       (scan_en),
    .read_valid    (sample_valid),
    .read_data     (sample_data),
    .read_hold     (sample_restart),
    .read_cleared  (adc_read_cleared)
  );

  // channelizer
  rxb_channelizer u_channelizer (
    .clk            (clk_top),
    .rst_n          (functional_rst_n),
    .scan_en        (scan_en),
    .in_valid       (sample_valid),
    .in_i           (sample_data[9:0]),
    .in_q           (sample_data[19:10]),
    .enable         (enable),
    .channel_enable (channel_enable),
    .restart        (sample_restart),
    .smp_valid      (smp_valid),
    .smp_chan       (smp_chan),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_restart    (smp_restart)
  );

  // partitions
  rxb_demod u_demod0 (
    .clk        (clk_partition[0]),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[0]),
    .smp_chan   (smp_chan[0]),
    .smp_i      (smp_i[0]),
    .smp_q      (smp_q[0]),
    .smp_restart (smp_restart[0]),
    .frm_valid  (frm_valid[0]),
    .frm_ready  (frm_ready[0]),
    .frm_last   (frm_last[0]),
    .frm_data   (frm_data[0]),
    .reg_valid  (reg_valid[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .mbist_en   (partition_mbist_en),
    .mbist_done (partition_done[0]),
    .mbist_fail (partition_fail[0])
  );

  rxb_demod u_demod1 (
    .clk        (clk_partition[1]),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[1]),
    .smp_chan   (smp_chan[1]),
    .smp_i      (smp_i[1]),
    .smp_q      (smp_q[1]),
    .smp_restart (smp_restart[1]),
    .frm_valid  (frm_valid[1]),
    .frm_ready  (frm_ready[1]),
    .frm_last   (frm_last[1]),
    .frm_data   (frm_data[1]),
    .reg_valid  (reg_valid[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .mbist_en   (partition_mbist_en),
    .mbist_done (partition_done[1]),
    .mbist_fail (partition_fail[1])
  );

  rxb_demod u_demod2 (
    .clk        (clk_partition[2]),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[2]),
    .smp_chan   (smp_chan[2]),
    .smp_i      (smp_i[2]),
    .smp_q      (smp_q[2]),
    .smp_restart (smp_restart[2]),
    .frm_valid  (frm_valid[2]),
    .frm_ready  (frm_ready[2]),
    .frm_last   (frm_last[2]),
    .frm_data   (frm_data[2]),
    .reg_valid  (reg_valid[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .mbist_en   (partition_mbist_en),
    .mbist_done (partition_done[2]),
    .mbist_fail (partition_fail[2])
  );

  rxb_demod u_demod3 (
    .clk        (clk_partition[3]),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[3]),
    .smp_chan   (smp_chan[3]),
    .smp_i      (smp_i[3]),
    .smp_q      (smp_q[3]),
    .smp_restart (smp_restart[3]),
    .frm_valid  (frm_valid[3]),
    .frm_ready  (frm_ready[3]),
    .frm_last   (frm_last[3]),
    .frm_data   (frm_data[3]),
    .reg_valid  (reg_valid[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .mbist_en   (partition_mbist_en),
    .mbist_done (partition_done[3]),
    .mbist_fail (partition_fail[3])
  );

  // frame store and stream
  rxb_arbiter u_arbiter (
    .clk                    (clk_top),
    .rst_n                  (functional_rst_n),
    .scan_en                (scan_en),
    .keep_bad_fcs           (keep_bad_fcs),
    .frm_valid              (frm_valid),
    .frm_last               (frm_last),
    .frm_data               (frm_data),
    .frm_ready              (frm_ready),
    .release_pointer        (release_pointer),
    .write_pointer          (write_pointer),
    .buffer_write_valid     (buffer_write_valid),
    .buffer_write_bank      (buffer_write_bank),
    .buffer_write_addr      (buffer_write_addr),
    .buffer_write_data      (buffer_write_data),
    .buffer_write_grant     (buffer_write_grant),
    .descriptor_write_valid (descriptor_write_valid),
    .descriptor_write_addr  (descriptor_write_addr),
    .descriptor_write_data  (descriptor_write_data),
    .descriptor_write_grant (descriptor_write_grant),
    .frame_stored           (frame_stored),
    .fcs_error              (fcs_error)
  );

  rxb_frame_buf u_frame_buf (
    .clk               (clk_top),
    .rst_n             (functional_rst_n),
    .memory_rst_n      (core_rst_n),
    .write_valid       (buffer_write_valid),
    .write_bank        (buffer_write_bank),
    .write_addr        (buffer_write_addr),
    .write_data        (buffer_write_data),
    .write_grant       (buffer_write_grant),
    .read_valid        (buffer_read_valid),
    .read_bank         (buffer_read_bank),
    .read_addr         (buffer_read_addr),
    .read_data         (buffer_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bank_mem_enable),
    .bist_write_enable (bank_write_enable),
    .bist_read_enable  (bank_read_enable),
    .bist_addr         (bank_addr),
    .bist_write_data   (bank_write_data)
  );

  rxb_desc_queue u_desc_queue (
    .clk               (clk_top),
    .rst_n             (functional_rst_n),
    .memory_rst_n      (core_rst_n),
    .write_valid       (descriptor_write_valid),
    .write_addr        (descriptor_write_addr),
    .write_data        (descriptor_write_data),
    .write_grant       (descriptor_write_grant),
    .read_valid        (descriptor_read_valid),
    .read_addr         (descriptor_read_addr),
    .read_data         (descriptor_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (queue_mem_enable),
    .bist_write_enable (queue_write_enable),
    .bist_read_enable  (queue_read_enable),
    .bist_addr         (queue_addr),
    .bist_write_data   (queue_write_data)
  );

  rxb_axis_out u_axis_out (
    .clk                   (clk_top),
    .rst_n                 (functional_rst_n),
    .scan_en               (scan_en),
    .write_pointer         (write_pointer),
    .release_pointer       (release_pointer),
    .descriptor_read_valid (descriptor_read_valid),
    .descriptor_read_addr  (descriptor_read_addr),
    .descriptor_read_data  (descriptor_read_data),
    .buffer_read_valid     (buffer_read_valid),
    .buffer_read_bank      (buffer_read_bank),
    .buffer_read_addr      (buffer_read_addr),
    .buffer_read_data      (buffer_read_data),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tkeep          (m_axis_tkeep),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready),
    .frame_delivered       (frame_delivered)
  );

  // Timestamps run from the synchronized core reset, like the partitions' own
  // counters, so BIST does not stop them and all five stay in step.
  rxb_timestamp u_timestamp (
    .clk   (clk_top),
    .rst_n (core_rst_n),
    .count (timestamp)
  );

  // registers
  rxb_axil_regs u_axil_regs (
    .clk               (clk_top),
    .rst_n             (functional_rst_n),
    .core_rst_n        (core_rst_n),
    .adc_rst_n         (adc_sync_rst_n),
    .scan_en           (scan_en),
    .axil_clk          (axil_clk_top),
    .axil_rst_n        (axil_sync_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .adc_overflow_gray (adc_overflow_gray),
    .timestamp         (timestamp),
    .write_pointer     (write_pointer),
    .release_pointer   (release_pointer),
    .frame_stored      (frame_stored),
    .fcs_error         (fcs_error),
    .frame_delivered   (frame_delivered),
    .enable            (enable),
    .keep_bad_fcs      (keep_bad_fcs),
    .channel_enable    (channel_enable),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // memory BIST
  rxb_top_mbist u_mbist (
    .clk                (clk_top),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .mbist_en           (mbist_en),
    .functional_rst_n   (functional_rst_n),
    .partition_mbist_en (partition_mbist_en),
    .partition_done     (partition_done),
    .partition_fail     (partition_fail),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .bist_enable        (bist_enable),
    .bank_mem_enable    (bank_mem_enable),
    .bank_write_enable  (bank_write_enable),
    .bank_read_enable   (bank_read_enable),
    .bank_addr          (bank_addr),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (buffer_read_data),
    .queue_mem_enable   (queue_mem_enable),
    .queue_write_enable (queue_write_enable),
    .queue_read_enable  (queue_read_enable),
    .queue_addr         (queue_addr),
    .queue_write_data   (queue_write_data),
    .queue_read_data    (descriptor_read_data)
  );

endmodule
