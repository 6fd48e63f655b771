// DAB diversity synchronizer

module dab_sync (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  // antenna branches, west edge
  input  logic [11:0] smp0_i,
  input  logic [11:0] smp0_q,
  input  logic        smp0_valid,
  input  logic [11:0] smp1_i,
  input  logic [11:0] smp1_q,
  input  logic        smp1_valid,
  input  logic [11:0] smp2_i,
  input  logic [11:0] smp2_q,
  input  logic        smp2_valid,
  input  logic [11:0] smp3_i,
  input  logic [11:0] smp3_q,
  input  logic        smp3_valid,

  // soft-bit stream, east edge
  output logic [15:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sym_strobe,

  // AXI4-Lite slave, south edge
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // scan, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock and reset roots
  logic core_clock;
  logic axi_clock;
  logic core_reset_n;
  logic axi_reset_n;

  // samples toward the partitions
  logic [11:0] pin_i [4];
  logic [11:0] pin_q [4];
  logic [3:0]  pin_valid;
  logic [11:0] smp_i [4];
  logic [11:0] smp_q [4];
  logic [3:0]  smp_valid;

  // shadow configuration
  logic               shadow_load_ok;
  logic               cfg_run;
  logic [3:0]         cfg_mask;
  logic               cfg_acq_gi;
  logic               cfg_track;
  logic signed [23:0] cfg_freq;
  logic [4:0]         cfg_soft_shift;
  logic [3:0]         cfg_null_thr;

  // control to every partition
  logic signed [23:0] ctl_freq;
  logic               ctl_slot;
  logic               ctl_win_start;
  logic [1:0]         ctl_sym_kind;
  logic [10:0]        ctl_slope;
  logic signed [11:0] ctl_win_shift;
  logic               ctl_rd_start;
  logic               ctl_rd_en;

  // partition results
  logic signed [15:0] wc_re [4];
  logic signed [15:0] wc_im [4];
  logic [3:0]         wc_valid;
  logic [3:0]         wc_first;
  logic [10:0]        cir_peak_pos [4];
  logic [31:0]        cir_peak_pwr [4];
  logic [10:0]        cir_peak_first [4];
  logic signed [31:0] cir_f2f_re [4];
  logic signed [31:0] cir_f2f_im [4];
  logic [3:0]         cir_done;
  logic signed [31:0] cir_gi_re [4];
  logic signed [31:0] cir_gi_im [4];
  logic [3:0]         cir_gi_done;
  logic [3:0]         cir_rd_en;
  logic [7:0]         cir_rd_addr;
  logic [31:0]        cir_rd_data [4];
  logic [3:0]         sts_null_end;
  logic [3:0]         sts_xf_done;
  logic [3:0]         sts_overrun;
  logic [3:0]         sts_missed;
  logic [1:0]         branch_scan_out [4];

  // datapath
  logic               early_valid;
  logic               early_first;
  logic               sum_valid;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic               rd_prs;
  logic               rd_send;
  logic [3:0]         rd_mask;
  logic [4:0]         rd_shift;
  logic [3:0]         peak_taken;
  logic               soft_valid;
  logic               soft_first;
  logic               soft_send;
  logic signed [7:0]  soft_re;
  logic signed [7:0]  soft_im;
  logic signed [44:0] z4_re;
  logic signed [44:0] z4_im;

  // status
  logic [2:0]         state;
  logic               frame_lock;
  logic [3:0]         peak_count;
  logic [10:0]        shared_peak;
  logic signed [8:0]  win_move;
  logic signed [23:0] loop_corr;
  logic [15:0]        prs_cycles;
  logic               overrun;
  logic [3:0]         missed;
  logic [31:0]        peak_pwr [4];
  logic [10:0]        carriers;
  logic [3:0]         clip_strobe;
  logic [15:0]        clip_count [4];

  // register access
  logic        write_enable;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic [5:0]  read_word;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        clear_toggle;
  logic [4:0]  clear_bits;

  clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .clk_axi      (clk_axi),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),
    .core_clock   (core_clock),
    .axi_clock    (axi_clock),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n)
  );

  // sample ports
  assign pin_i     = '{smp0_i, smp1_i, smp2_i, smp3_i};
  assign pin_q     = '{smp0_q, smp1_q, smp2_q, smp3_q};
  assign pin_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};

  sample_ports u_sample_ports (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .pin_i       (pin_i),
    .pin_q       (pin_q),
    .pin_valid   (pin_valid),
    .clip_strobe (clip_strobe),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid)
  );

  // branch partitions
  dab_branch u_branch0 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .smp_i         (smp_i[0]),
    .smp_q         (smp_q[0]),
    .smp_valid     (smp_valid[0]),
    .ctl_freq      (ctl_freq),
    .ctl_enable    (cfg_mask[0]),
    .ctl_slot      (ctl_slot),
    .ctl_win_start (ctl_win_start),
    .ctl_sym_kind  (ctl_sym_kind),
    .ctl_slope     (ctl_slope),
    .ctl_win_shift (ctl_win_shift),
    .ctl_null_thr  (cfg_null_thr),
    .ctl_rd_start  (ctl_rd_start),
    .ctl_rd_en     (ctl_rd_en),
    .wc_re         (wc_re[0]),
    .wc_im         (wc_im[0]),
    .wc_valid      (wc_valid[0]),
    .wc_first      (wc_first[0]),
    .cir_peak_pos  (cir_peak_pos[0]),
    .cir_peak_pwr  (cir_peak_pwr[0]),
    .cir_peak_first (cir_peak_first[0]),
    .cir_f2f_re    (cir_f2f_re[0]),
    .cir_f2f_im    (cir_f2f_im[0]),
    .cir_done      (cir_done[0]),
    .cir_gi_re     (cir_gi_re[0]),
    .cir_gi_im     (cir_gi_im[0]),
    .cir_gi_done   (cir_gi_done[0]),
    .cir_rd_en     (cir_rd_en[0]),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data[0]),
    .sts_null_end  (sts_null_end[0]),
    .sts_xf_done   (sts_xf_done[0]),
    .sts_overrun   (sts_overrun[0]),
    .sts_missed    (sts_missed[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (2'b00),
    .scan_out      (branch_scan_out[0])
  );

  dab_branch u_branch1 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .smp_i         (smp_i[1]),
    .smp_q         (smp_q[1]),
    .smp_valid     (smp_valid[1]),
    .ctl_freq      (ctl_freq),
    .ctl_enable    (cfg_mask[1]),
    .ctl_slot      (ctl_slot),
    .ctl_win_start (ctl_win_start),
    .ctl_sym_kind  (ctl_sym_kind),
    .ctl_slope     (ctl_slope),
    .ctl_win_shift (ctl_win_shift),
    .ctl_null_thr  (cfg_null_thr),
    .ctl_rd_start  (ctl_rd_start),
    .ctl_rd_en     (ctl_rd_en),
    .wc_re         (wc_re[1]),
    .wc_im         (wc_im[1]),
    .wc_valid      (wc_valid[1]),
    .wc_first      (wc_first[1]),
    .cir_peak_pos  (cir_peak_pos[1]),
    .cir_peak_pwr  (cir_peak_pwr[1]),
    .cir_peak_first (cir_peak_first[1]),
    .cir_f2f_re    (cir_f2f_re[1]),
    .cir_f2f_im    (cir_f2f_im[1]),
    .cir_done      (cir_done[1]),
    .cir_gi_re     (cir_gi_re[1]),
    .cir_gi_im     (cir_gi_im[1]),
    .cir_gi_done   (cir_gi_done[1]),
    .cir_rd_en     (cir_rd_en[1]),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data[1]),
    .sts_null_end  (sts_null_end[1]),
    .sts_xf_done   (sts_xf_done[1]),
    .sts_overrun   (sts_overrun[1]),
    .sts_missed    (sts_missed[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (2'b00),
    .scan_out      (branch_scan_out[1])
  );

  dab_branch u_branch2 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .smp_i         (smp_i[2]),
    .smp_q         (smp_q[2]),
    .smp_valid     (smp_valid[2]),
    .ctl_freq      (ctl_freq),
    .ctl_enable    (cfg_mask[2]),
    .ctl_slot      (ctl_slot),
    .ctl_win_start (ctl_win_start),
    .ctl_sym_kind  (ctl_sym_kind),
    .ctl_slope     (ctl_slope),
    .ctl_win_shift (ctl_win_shift),
    .ctl_null_thr  (cfg_null_thr),
    .ctl_rd_start  (ctl_rd_start),
    .ctl_rd_en     (ctl_rd_en),
    .wc_re         (wc_re[2]),
    .wc_im         (wc_im[2]),
    .wc_valid      (wc_valid[2]),
    .wc_first      (wc_first[2]),
    .cir_peak_pos  (cir_peak_pos[2]),
    .cir_peak_pwr  (cir_peak_pwr[2]),
    .cir_peak_first (cir_peak_first[2]),
    .cir_f2f_re    (cir_f2f_re[2]),
    .cir_f2f_im    (cir_f2f_im[2]),
    .cir_done      (cir_done[2]),
    .cir_gi_re     (cir_gi_re[2]),
    .cir_gi_im     (cir_gi_im[2]),
    .cir_gi_done   (cir_gi_done[2]),
    .cir_rd_en     (cir_rd_en[2]),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data[2]),
    .sts_null_end  (sts_null_end[2]),
    .sts_xf_done   (sts_xf_done[2]),
    .sts_overrun   (sts_overrun[2]),
    .sts_missed    (sts_missed[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (2'b00),
    .scan_out      (branch_scan_out[2])
  );

  dab_branch u_branch3 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .smp_i         (smp_i[3]),
    .smp_q         (smp_q[3]),
    .smp_valid     (smp_valid[3]),
    .ctl_freq      (ctl_freq),
    .ctl_enable    (cfg_mask[3]),
    .ctl_slot      (ctl_slot),
    .ctl_win_start (ctl_win_start),
    .ctl_sym_kind  (ctl_sym_kind),
    .ctl_slope     (ctl_slope),
    .ctl_win_shift (ctl_win_shift),
    .ctl_null_thr  (cfg_null_thr),
    .ctl_rd_start  (ctl_rd_start),
    .ctl_rd_en     (ctl_rd_en),
    .wc_re         (wc_re[3]),
    .wc_im         (wc_im[3]),
    .wc_valid      (wc_valid[3]),
    .wc_first      (wc_first[3]),
    .cir_peak_pos  (cir_peak_pos[3]),
    .cir_peak_pwr  (cir_peak_pwr[3]),
    .cir_peak_first (cir_peak_first[3]),
    .cir_f2f_re    (cir_f2f_re[3]),
    .cir_f2f_im    (cir_f2f_im[3]),
    .cir_done      (cir_done[3]),
    .cir_gi_re     (cir_gi_re[3]),
    .cir_gi_im     (cir_gi_im[3]),
    .cir_gi_done   (cir_gi_done[3]),
    .cir_rd_en     (cir_rd_en[3]),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data[3]),
    .sts_null_end  (sts_null_end[3]),
    .sts_xf_done   (sts_xf_done[3]),
    .sts_overrun   (sts_overrun[3]),
    .sts_missed    (sts_missed[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (2'b00),
    .scan_out      (branch_scan_out[3])
  );

  // alignment and timebase
  alignment u_alignment (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .cfg_run        (cfg_run),
    .cfg_mask       (cfg_mask),
    .cfg_acq_gi     (cfg_acq_gi),
    .cfg_track      (cfg_track),
    .cfg_freq       (cfg_freq),
    .cfg_soft_shift (cfg_soft_shift),
    .shadow_load_ok (shadow_load_ok),
    .smp_valid      (smp_valid),
    .ctl_freq       (ctl_freq),
    .ctl_slot       (ctl_slot),
    .ctl_win_start  (ctl_win_start),
    .ctl_sym_kind   (ctl_sym_kind),
    .ctl_slope      (ctl_slope),
    .ctl_win_shift  (ctl_win_shift),
    .ctl_rd_start   (ctl_rd_start),
    .sts_null_end   (sts_null_end),
    .sts_xf_done    (sts_xf_done),
    .cir_done       (cir_done),
    .cir_gi_done    (cir_gi_done),
    .cir_peak_pos   (cir_peak_pos),
    .cir_peak_pwr   (cir_peak_pwr),
    .cir_peak_first (cir_peak_first),
    .cir_f2f_re     (cir_f2f_re),
    .cir_f2f_im     (cir_f2f_im),
    .cir_gi_re      (cir_gi_re),
    .cir_gi_im      (cir_gi_im),
    .cir_rd_en      (cir_rd_en),
    .cir_rd_addr    (cir_rd_addr),
    .cir_rd_data    (cir_rd_data),
    .rd_prs         (rd_prs),
    .rd_send        (rd_send),
    .rd_mask        (rd_mask),
    .rd_shift       (rd_shift),
    .z4_re          (z4_re),
    .z4_im          (z4_im),
    .state          (state),
    .frame_lock     (frame_lock),
    .peak_count     (peak_count),
    .shared_peak    (shared_peak),
    .win_move       (win_move),
    .peak_taken     (peak_taken),
    .loop_corr      (loop_corr),
    .prs_cycles     (prs_cycles)
  );

  // combiner, demodulator and output
  combiner u_combiner (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .enable      (rd_mask),
    .wc_re       (wc_re),
    .wc_im       (wc_im),
    .wc_valid    (wc_valid),
    .wc_first    (wc_first),
    .early_valid (early_valid),
    .early_first (early_first),
    .sum_valid   (sum_valid),
    .sum_re      (sum_re),
    .sum_im      (sum_im)
  );

  demodulator u_demodulator (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .early_first (early_first),
    .sum_valid   (sum_valid),
    .sum_re      (sum_re),
    .sum_im      (sum_im),
    .rd_start    (ctl_rd_start),
    .rd_prs      (rd_prs),
    .rd_send     (rd_send),
    .soft_shift  (rd_shift),
    .soft_valid  (soft_valid),
    .soft_first  (soft_first),
    .soft_send   (soft_send),
    .soft_re     (soft_re),
    .soft_im     (soft_im)
  );

  fourth_power u_fourth_power (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .clear      (ctl_rd_start & ~rd_prs),
    .soft_valid (soft_valid),
    .soft_send  (soft_send),
    .soft_re    (soft_re),
    .soft_im    (soft_im),
    .z4_re      (z4_re),
    .z4_im      (z4_im)
  );

  output_stage u_output_stage (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .beat_valid  (soft_valid & soft_send),
    .beat_strobe (soft_first),
    .beat_data   ({soft_re, soft_im}),
    .sb_data     (sb_data),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sym_strobe  (sym_strobe),
    .rd_en       (ctl_rd_en),
    .carriers    (carriers)
  );

  // host registers
  axi_slave u_axi_slave (
    .clk           (axi_clock),
    .rst_n         (axi_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_mapped  (write_mapped),
    .read_word     (read_word),
    .read_data     (read_data),
    .read_mapped   (read_mapped)
  );

  config_regs u_config_regs (
    .axi_clk        (axi_clock),
    .axi_rst_n      (axi_reset_n),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .write_enable   (write_enable),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_mapped   (write_mapped),
    .read_word      (read_word),
    .read_data      (read_data),
    .read_mapped    (read_mapped),
    .frame_lock     (frame_lock),
    .state          (state),
    .peak_count     (peak_count),
    .overrun        (overrun),
    .missed         (missed),
    .loop_corr      (loop_corr),
    .shared_peak    (shared_peak),
    .win_move       (win_move),
    .prs_cycles     (prs_cycles),
    .peak_pwr       (peak_pwr),
    .carriers       (carriers),
    .clip_count     (clip_count),
    .clear_toggle   (clear_toggle),
    .clear_bits     (clear_bits),
    .shadow_load_ok (shadow_load_ok),
    .cfg_run        (cfg_run),
    .cfg_mask       (cfg_mask),
    .cfg_acq_gi     (cfg_acq_gi),
    .cfg_track      (cfg_track),
    .cfg_freq       (cfg_freq),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_null_thr   (cfg_null_thr)
  );

  status_regs u_status_regs (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .axi_rst_n    (axi_reset_n),
    .sts_overrun  (sts_overrun),
    .sts_missed   (sts_missed),
    .cir_peak_pwr (cir_peak_pwr),
    .peak_taken   (peak_taken),
    .enable       (cfg_mask),
    .clear_toggle (clear_toggle),
    .clear_bits   (clear_bits),
    .overrun      (overrun),
    .missed       (missed),
    .peak_pwr     (peak_pwr)
  );

  // count clipped samples per branch
  clip_counts u_clip_counts (
    .clk    (core_clock),
    .rst_n  (core_reset_n),
    .strobe (clip_strobe),
    .count  (clip_count)
  );

  // Chains are stitched after placement, so the scan output is tied low here.
  assign scan_out = '0;

endmodule
