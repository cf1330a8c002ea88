// Channelizer: polyphase filter, FFT and distribution to the four partitions
module rxb_channelizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [9:0]       in_i,
  input  logic [9:0]       in_q,
  input  logic             enable,
  input  logic [15:0]      channel_enable,
  input  logic             restart,
  output logic [3:0]       smp_valid,
  output logic [3:0][1:0]  smp_chan,
  output logic [3:0][11:0] smp_i,
  output logic [3:0][11:0] smp_q,
  output logic [3:0]       smp_restart
);

  logic               filtered_valid;
  logic signed [11:0] filtered_i;
  logic signed [11:0] filtered_q;
  logic               bin_valid;
  logic [3:0]         bin;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;

  rxb_pfb u_pfb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (filtered_valid),
    .out_i     (filtered_i),
    .out_q     (filtered_q)
  );

  rxb_fft16 u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (filtered_valid),
    .in_re     (filtered_i),
    .in_im     (filtered_q),
    .out_valid (bin_valid),
    .out_bin   (bin),
    .out_re    (bin_re),
    .out_im    (bin_im)
  );

  rxb_chan_dist u_dist (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (bin_valid),
    .in_bin         (bin),
    .in_re          (bin_re),
    .in_im          (bin_im),
    .enable         (enable),
    .channel_enable (channel_enable),
    .restart        (restart),
    .smp_valid      (smp_valid),
    .smp_chan       (smp_chan),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_restart    (smp_restart)
  );

endmodule
