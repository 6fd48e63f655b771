// DAB branch partition

module dab_branch #(
  parameter int BFLY_COUNT = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // samples from the top's port registers
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic               smp_valid,

  // control from the top's timebase and alignment
  input  logic signed [23:0] ctl_freq,
  input  logic               ctl_enable,
  input  logic               ctl_slot,
  input  logic               ctl_win_start,
  input  logic        [1:0]  ctl_sym_kind,
  input  logic        [10:0] ctl_slope,
  input  logic signed [11:0] ctl_win_shift,
  input  logic        [3:0]  ctl_null_thr,
  input  logic               ctl_rd_start,
  input  logic               ctl_rd_en,

  // weighted carriers to the combiner
  output logic signed [15:0] wc_re,
  output logic signed [15:0] wc_im,
  output logic               wc_valid,
  output logic               wc_first,

  // impulse and guard-correlation results
  output logic        [10:0] cir_peak_pos,
  output logic        [31:0] cir_peak_pwr,
  output logic signed [31:0] cir_f2f_re,
  output logic signed [31:0] cir_f2f_im,
  output logic               cir_done,
  output logic signed [31:0] cir_gi_re,
  output logic signed [31:0] cir_gi_im,
  output logic               cir_gi_done,
  input  logic               cir_rd_en,
  input  logic        [7:0]  cir_rd_addr,
  output logic        [31:0] cir_rd_data,

  // status
  output logic               sts_null_end,
  output logic               sts_xf_done,
  output logic               sts_overrun,
  output logic               sts_missed,

  // scan
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic        [1:0]  scan_in,
  output logic        [1:0]  scan_out
);

endmodule
