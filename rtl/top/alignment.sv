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
  input  logic        [4:0]  cfg_soft_shift,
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
  input  logic        [10:0] cir_peak_first [4],
  input  logic signed [31:0] cir_f2f_re   [4],
  input  logic signed [31:0] cir_f2f_im   [4],
  input  logic signed [31:0] cir_gi_re    [4],
  input  logic signed [31:0] cir_gi_im    [4],
  output logic        [3:0]  cir_rd_en,
  output logic        [7:0]  cir_rd_addr,
  input  logic        [31:0] cir_rd_data  [4],

  // readout in progress, to the combiner and demodulator
  output logic               rd_prs,
  output logic               rd_send,
  output logic        [3:0]  rd_mask,
  output logic        [4:0]  rd_shift,

  // fourth-power sum of the last data symbol, from the demodulator
  input  logic signed [44:0] z4_re,
  input  logic signed [44:0] z4_im,

  // status
  output logic        [2:0]  state,
  output logic               frame_lock,
  output logic        [3:0]  peak_count,
  output logic        [10:0] shared_peak,
  output logic signed [8:0]  win_move,
  output logic        [3:0]  peak_taken,
  output logic signed [23:0] loop_corr,
  output logic        [15:0] prs_cycles
);

  logic               slot_late;
  logic               running;
  logic               move_allowed;
  logic               prs_end;
  logic        [3:0]  window_mask;
  logic               history_frame;
  logic               peak_start;
  logic               peak_result;
  logic signed [8:0]  peak_move;
  logic        [10:0] peak_slope;
  logic               to_fine;
  logic               track_ok;
  logic               guard_start;
  logic        [6:0]  window_symbol;
  logic               z4_sample;
  logic        [6:0]  z4_symbol;
  logic               symbol_first;
  logic        [6:0]  symbol_next;

  timebase u_timebase (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_mask  (cfg_mask),
    .smp_valid (smp_valid),
    .slot_late (slot_late),
    .slot_end  (ctl_slot)
  );

  frame_control u_frame_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_run        (cfg_run),
    .cfg_mask       (cfg_mask),
    .cfg_acq_gi     (cfg_acq_gi),
    .cfg_soft_shift (cfg_soft_shift),
    .shadow_load_ok (shadow_load_ok),
    .slot_late      (slot_late),
    .slot_end       (ctl_slot),
    .sts_null_end   (sts_null_end),
    .sts_xf_done    (sts_xf_done),
    .ctl_win_start  (ctl_win_start),
    .ctl_sym_kind   (ctl_sym_kind),
    .ctl_slope      (ctl_slope),
    .ctl_win_shift  (ctl_win_shift),
    .ctl_rd_start   (ctl_rd_start),
    .rd_prs         (rd_prs),
    .rd_send        (rd_send),
    .rd_mask        (rd_mask),
    .rd_shift       (rd_shift),
    .peak_result    (peak_result),
    .peak_move      (peak_move),
    .peak_slope     (peak_slope),
    .move_allowed   (move_allowed),
    .prs_end        (prs_end),
    .window_mask    (window_mask),
    .history_frame  (history_frame),
    .to_fine        (to_fine),
    .track_ok       (track_ok),
    .running        (running),
    .guard_start    (guard_start),
    .window_symbol  (window_symbol),
    .z4_sample      (z4_sample),
    .z4_symbol      (z4_symbol),
    .symbol_first   (symbol_first),
    .symbol_next    (symbol_next),
    .state          (state),
    .frame_lock     (frame_lock)
  );

  shared_peak u_shared_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .running       (running),
    .prs_end       (prs_end),
    .window_mask   (window_mask),
    .history_frame (history_frame),
    .move_allowed  (move_allowed),
    .start         (peak_start),
    .result        (peak_result),
    .move          (peak_move),
    .slope         (peak_slope),
    .cir_done      (cir_done),
    .cir_peak_pos  (cir_peak_pos),
    .cir_peak_pwr  (cir_peak_pwr),
    .cir_peak_first (cir_peak_first),
    .taken         (peak_taken),
    .cir_rd_en     (cir_rd_en),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data),
    .shared_tap    (shared_peak),
    .peak_count    (peak_count),
    .prs_cycles    (prs_cycles)
  );

  assign win_move = peak_move;

  freq_loop u_freq_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .running       (running),
    .state         (state),
    .cfg_mask      (cfg_mask),
    .cfg_track     (cfg_track),
    .cfg_freq      (cfg_freq),
    .guard_start   (guard_start),
    .window_symbol (window_symbol),
    .cir_gi_done   (cir_gi_done),
    .cir_gi_re     (cir_gi_re),
    .cir_gi_im     (cir_gi_im),
    .peak_start    (peak_start),
    .cir_f2f_re    (cir_f2f_re),
    .cir_f2f_im    (cir_f2f_im),
    .z4_sample     (z4_sample),
    .z4_symbol     (z4_symbol),
    .z4_re         (z4_re),
    .z4_im         (z4_im),
    .symbol_first  (symbol_first),
    .symbol_next   (symbol_next),
    .to_fine       (to_fine),
    .track_ok      (track_ok),
    .ctl_freq      (ctl_freq),
    .loop_corr     (loop_corr)
  );

endmodule
