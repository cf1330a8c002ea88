// Demodulator partition: four local channels from samples to uploaded frames.
// The datapath runs from the input stage through the carrier and timing loops and
// the correlator bank to the SFD search, and the frame side stores each frame in
// its channel's SRAM slot until it is uploaded. Memory BIST holds everything but
// the timestamp counter in reset while it runs.
module rxb_demod
  import rxb_demod_pkg::*;
#(
  // Four correlators bring the partition nearest its planned 16,000 cells
  parameter int CORRELATORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_restart,
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic        frm_last,
  output logic [31:0] frm_data,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic                          functional_rst_n;
  logic [31:0]                   timestamp;

  logic [15:0]                   carrier_gain;
  logic [15:0]                   timing_gain;
  logic [15:0]                   sync_threshold;
  logic [3:0]                    acquire;
  logic [3:0]                    refine;
  logic [3:0]                    track;
  logic [19:0]                   chip_count;
  logic [3:0]                    preamble_mask;

  logic                          sample_valid;
  logic [1:0]                    sample_chan;
  logic [SAMPLE_WIDTH-1:0]       sample_i;
  logic [SAMPLE_WIDTH-1:0]       sample_q;
  logic                          derotated_valid;
  logic [1:0]                    derotated_chan;
  logic [DEROTATED_WIDTH-1:0]    derotated_i;
  logic [DEROTATED_WIDTH-1:0]    derotated_q;
  logic                          strobe_valid;
  logic [1:0]                    strobe_chan;
  logic                          strobe_rail;
  logic [INTERPOLANT_WIDTH-1:0]  strobe_i;
  logic [INTERPOLANT_WIDTH-1:0]  strobe_q;
  logic                          chip_valid;
  logic [1:0]                    chip_chan;
  logic [SOFT_WIDTH-1:0]         chip_value;

  logic                          despread_start;
  logic [1:0]                    despread_chan;
  logic [WINDOW_WIDTH-1:0]       despread_window;
  logic                          despread_ready;
  logic                          result_valid;
  logic [1:0]                    result_chan;
  logic [3:0]                    result_symbol;
  logic                          result_negative;
  logic [MAGNITUDE_WIDTH-1:0]    result_magnitude;

  logic                          sfd_valid;
  logic [1:0]                    sfd_chan;
  logic                          sym_valid;
  logic [1:0]                    sym_chan;
  logic [3:0]                    sym_value;
  logic [7:0]                    sym_quality;
  logic                          frame_done_valid;
  logic [1:0]                    frame_done_chan;

  logic                          write_valid;
  logic [7:0]                    write_addr;
  logic [31:0]                   write_data;
  logic                          read_valid;
  logic [7:0]                    read_addr;
  logic                          read_grant;
  logic [31:0]                   read_data;
  logic                          stamp_valid;
  logic [2:0]                    stamp_slot;
  logic [31:0]                   stamp_time;
  logic                          finish_valid;
  logic [2:0]                    finish_slot;
  logic [6:0]                    finish_length;
  logic [7:0]                    finish_lqi;
  logic                          finish_fcs_good;
  logic                          complete_valid;
  logic [2:0]                    complete_slot;
  logic                          free_valid;
  logic [2:0]                    free_slot;
  logic [2:0]                    start_slot;
  logic [6:0]                    start_length;
  logic [2:0]                    header_slot;
  logic [6:0]                    header_length;
  logic [7:0]                    header_lqi;
  logic                          header_fcs_good;
  logic [31:0]                   header_time;
  logic [3:0]                    count_ok;
  logic [3:0]                    count_bad;
  logic [3:0]                    count_dropped;
  logic [3:0]                    count_short;
  logic                          restart;

  logic                          bist_enable;
  logic                          bist_mem_enable;
  logic                          bist_write_enable;
  logic                          bist_read_enable;
  logic [7:0]                    bist_addr;
  logic [31:0]                   bist_write_data;

  // Scan chains are stitched after placement, which also connects scan_in
  assign scan_out = '0;

  // BIST and functional reset
  rxb_demod_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .functional_rst_n  (functional_rst_n),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (read_data)
  );

  // The timestamp runs on rst_n alone, as the top's does, so that both counters
  // agree in every cycle, through BIST too.
  rxb_timestamp u_timestamp (
    .clk   (clk),
    .rst_n (rst_n),
    .count (timestamp)
  );

  // datapath
  rxb_demod_in u_in (
    .clk          (clk),
    .rst_n        (functional_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_restart  (smp_restart),
    .restart      (restart),
    .sample_valid (sample_valid),
    .sample_chan  (sample_chan),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  rxb_carrier u_carrier (
    .clk             (clk),
    .rst_n           (functional_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .carrier_gain    (carrier_gain),
    .acquire         (acquire),
    .refine          (refine),
    .track           (track),
    .chip_count      (chip_count),
    .preamble_mask   (preamble_mask),
    .sample_valid    (sample_valid),
    .sample_chan     (sample_chan),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .strobe_valid    (strobe_valid),
    .strobe_chan     (strobe_chan),
    .strobe_rail     (strobe_rail),
    .strobe_i        (strobe_i),
    .strobe_q        (strobe_q),
    .derotated_valid (derotated_valid),
    .derotated_chan  (derotated_chan),
    .derotated_i     (derotated_i),
    .derotated_q     (derotated_q)
  );

  rxb_timing u_timing (
    .clk             (clk),
    .rst_n           (functional_rst_n),
    .scan_en         (scan_en),
    .timing_gain     (timing_gain),
    .track           (track),
    .derotated_valid (derotated_valid),
    .derotated_chan  (derotated_chan),
    .derotated_i     (derotated_i),
    .derotated_q     (derotated_q),
    .strobe_valid    (strobe_valid),
    .strobe_chan     (strobe_chan),
    .strobe_rail     (strobe_rail),
    .strobe_i        (strobe_i),
    .strobe_q        (strobe_q),
    .chip_valid      (chip_valid),
    .chip_chan       (chip_chan),
    .chip_rail       (),
    .chip_value      (chip_value)
  );

  rxb_corr_bank #(
    .CORRELATORS (CORRELATORS)
  ) u_corr_bank (
    .clk              (clk),
    .rst_n            (functional_rst_n),
    .start            (despread_start),
    .start_chan       (despread_chan),
    .window           (despread_window),
    .ready            (despread_ready),
    .result_valid     (result_valid),
    .result_chan      (result_chan),
    .result_symbol    (result_symbol),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude)
  );

  rxb_sync u_sync (
    .clk              (clk),
    .rst_n            (functional_rst_n),
    .scan_en          (scan_en),
    .sync_threshold   (sync_threshold),
    .restart          (restart),
    .chip_valid       (chip_valid),
    .chip_chan        (chip_chan),
    .chip_value       (chip_value),
    .despread_start   (despread_start),
    .despread_chan    (despread_chan),
    .despread_window  (despread_window),
    .despread_ready   (despread_ready),
    .result_valid     (result_valid),
    .result_chan      (result_chan),
    .result_symbol    (result_symbol),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude),
    .frame_done_valid (frame_done_valid),
    .frame_done_chan  (frame_done_chan),
    .sfd_valid        (sfd_valid),
    .sfd_chan         (sfd_chan),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_value        (sym_value),
    .sym_quality      (sym_quality),
    .acquire          (acquire),
    .refine           (refine),
    .track            (track),
    .chip_count       (chip_count),
    .preamble_mask    (preamble_mask)
  );

  // frame side
  rxb_frame_asm u_frame_asm (
    .clk              (clk),
    .rst_n            (functional_rst_n),
    .scan_en          (scan_en),
    .timestamp        (timestamp),
    .restart          (restart),
    .sfd_valid        (sfd_valid),
    .sfd_chan         (sfd_chan),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_value        (sym_value),
    .sym_quality      (sym_quality),
    .frame_done_valid (frame_done_valid),
    .frame_done_chan  (frame_done_chan),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .stamp_valid      (stamp_valid),
    .stamp_slot       (stamp_slot),
    .stamp_time       (stamp_time),
    .finish_valid     (finish_valid),
    .finish_slot      (finish_slot),
    .finish_length    (finish_length),
    .finish_lqi       (finish_lqi),
    .finish_fcs_good  (finish_fcs_good),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .count_ok         (count_ok),
    .count_bad        (count_bad),
    .count_dropped    (count_dropped),
    .count_short      (count_short)
  );

  // The SRAM's read register stays on rst_n because BIST reads through it
  rxb_psdu_store u_store (
    .clk               (clk),
    .rst_n             (functional_rst_n),
    .memory_rst_n      (rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .stamp_valid       (stamp_valid),
    .stamp_slot        (stamp_slot),
    .stamp_time        (stamp_time),
    .finish_valid      (finish_valid),
    .finish_slot       (finish_slot),
    .finish_length     (finish_length),
    .finish_lqi        (finish_lqi),
    .finish_fcs_good   (finish_fcs_good),
    .start_slot        (start_slot),
    .start_length      (start_length),
    .header_slot       (header_slot),
    .header_length     (header_length),
    .header_lqi        (header_lqi),
    .header_fcs_good   (header_fcs_good),
    .header_time       (header_time),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data)
  );

  rxb_frame_up u_frame_up (
    .clk             (clk),
    .rst_n           (functional_rst_n),
    .frm_ready       (frm_ready),
    .frm_valid       (frm_valid),
    .frm_last        (frm_last),
    .frm_data        (frm_data),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .start_slot      (start_slot),
    .start_length    (start_length),
    .header_slot     (header_slot),
    .header_length   (header_length),
    .header_lqi      (header_lqi),
    .header_fcs_good (header_fcs_good),
    .header_time     (header_time)
  );

  rxb_demod_regs u_regs (
    .clk            (clk),
    .rst_n          (functional_rst_n),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .carrier_gain   (carrier_gain),
    .timing_gain    (timing_gain),
    .sync_threshold (sync_threshold),
    .count_ok       (count_ok),
    .count_bad      (count_bad),
    .count_dropped  (count_dropped),
    .count_short    (count_short),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .timestamp      (timestamp)
  );

endmodule
