// Bin-to-channel distribution of the channelizer
//
// Each FFT bin is rounded and saturated to 12 bits, mapped to its channel index g (bin b
// holds g = (b + 8) mod 16) and sent to partition g / 4 as local channel g % 4. The
// bit-reversed bin order visits the partitions in turn, so a partition gets at most one
// sample in four cycles and a single output register per partition is enough. The
// restart flag (the ADC FIFO holding its read side) goes to every partition through an
// output register of its own.
module rxb_chan_dist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [3:0]            in_bin,
  input  logic signed [15:0]    in_re,
  input  logic signed [15:0]    in_im,
  input  logic                  enable,
  input  logic [15:0]           channel_enable,
  input  logic                  restart,
  output logic [3:0]            smp_valid,
  output logic [3:0][1:0]       smp_chan,
  output logic [3:0][11:0]      smp_i,
  output logic [3:0][11:0]      smp_q,
  output logic [3:0]            smp_restart
);

  logic [3:0]         channel;
  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;
  logic signed [11:0] limited_re;
  logic signed [11:0] limited_im;

  assign channel = {~in_bin[3], in_bin[2:0]};

  // Round half up, then saturate
  assign rounded_re = (17'(in_re) + 17'sd1) >>> 1;
  assign rounded_im = (17'(in_im) + 17'sd1) >>> 1;

  always_comb begin
    if (rounded_re > 17'sd2047) begin
      limited_re = 12'sd2047;
    end else if (rounded_re < -17'sd2048) begin
      limited_re = -12'sd2048;
    end else begin
      limited_re = rounded_re[11:0];
    end
  end

  always_comb begin
    if (rounded_im > 17'sd2047) begin
      limited_im = 12'sd2047;
    end else if (rounded_im < -17'sd2048) begin
      limited_im = -12'sd2048;
    end else begin
      limited_im = rounded_im[11:0];
    end
  end

  // Scaled sample
  logic               sample_valid;
  logic [3:0]         sample_channel;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_channel <= '0;
      sample_re <= '0;
      sample_im <= '0;
    end else begin
      sample_valid <= in_valid & enable & channel_enable[channel];
      sample_channel <= channel;
      sample_re <= limited_re;
      sample_im <= limited_im;
    end
  end

  // Partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
      smp_chan <= '0;
      smp_i <= '0;
      smp_q <= '0;
      smp_restart <= '0;
    end else begin
      smp_restart <= {4{restart}};
      for (int p = 0; p < 4; p++) begin
        smp_valid[p] <= sample_valid && sample_channel[3:2] == 2'(p);
        if (sample_valid && sample_channel[3:2] == 2'(p)) begin
          smp_chan[p] <= sample_channel[1:0];
          smp_i[p] <= sample_re;
          smp_q[p] <= sample_im;
        end
      end
    end
  end

endmodule
