// Timebase, alignment and frequency loop

module alignment (
  input  logic               clk,
  input  logic               rst_n,

  // shadow configuration
  input  logic               cfg_run,
  input  logic        [3:0]  cfg_mask,
  input  logic               cfg_acq_gi,
  input  logic               cfg_track,
  input  logic signed [23:0] cfg_freq,
  output logic               shadow_load_ok,

  // sample strobes at the stage that feeds the partition pins
  input  logic        [3:0]  smp_valid,

  // broadcast control to the branches
  output logic signed [23:0] ctl_freq,
  output logic               ctl_slot,
  output logic               ctl_win_start,
  output logic        [1:0]  ctl_sym_kind,
  output logic        [10:0] ctl_slope,
  output logic signed [11:0] ctl_win_shift,
  output logic               ctl_rd_start,

  // results from the branches
  input  logic        [3:0]  sts_null_end,
  input  logic        [3:0]  sts_xf_done,
  input  logic        [3:0]  cir_done,
  input  logic        [3:0]  cir_gi_done,
  input  logic        [10:0] cir_peak_pos [4],
  input  logic        [31:0] cir_peak_pwr [4],
  input  logic signed [31:0] cir_f2f_re   [4],
  input  logic signed [31:0] cir_f2f_im   [4],
  input  logic signed [31:0] cir_gi_re    [4],
  input  logic signed [31:0] cir_gi_im    [4],
  output logic        [3:0]  cir_rd_en,
  output logic        [7:0]  cir_rd_addr,
  input  logic        [31:0] cir_rd_data  [4],

  // readout in progress, to the demodulator
  output logic               rd_prs,
  output logic               rd_send,

  // fourth-power sum of the last data symbol, from the demodulator
  input  logic signed [44:0] z4_re,
  input  logic signed [44:0] z4_im,

  // status
  output logic        [2:0]  state,
  output logic               frame_lock,
  output logic        [3:0]  peak_count,
  output logic        [10:0] shared_peak,
  output logic signed [8:0]  win_move,
  output logic signed [23:0] loop_corr,
  output logic        [15:0] prs_cycles
);

endmodule
