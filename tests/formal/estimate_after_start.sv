// Estimates after the loop starts running

module estimate_after_start (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_run,
  input  logic        [3:0]  cfg_mask,
  input  logic               cfg_acq_gi,
  input  logic               cfg_track,
  input  logic signed [23:0] cfg_freq,
  input  logic        [4:0]  cfg_soft_shift,
  input  logic        [3:0]  smp_valid,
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
  input  logic        [31:0] cir_rd_data  [4],
  input  logic signed [44:0] z4_re,
  input  logic signed [44:0] z4_im
);

  // Bound of the check, one more than the CORDIC's pass of 19 cycles
  localparam int QUIET_CYCLES = 20;

  logic        initial_cycle = 1'b1;
  logic [15:0] running_cycles = '0;

  alignment dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_run        (cfg_run),
    .cfg_mask       (cfg_mask),
    .cfg_acq_gi     (cfg_acq_gi),
    .cfg_track      (cfg_track),
    .cfg_freq       (cfg_freq),
    .cfg_soft_shift (cfg_soft_shift),
    .shadow_load_ok (),
    .smp_valid      (smp_valid),
    .ctl_freq       (),
    .ctl_slot       (),
    .ctl_win_start  (),
    .ctl_sym_kind   (),
    .ctl_slope      (),
    .ctl_win_shift  (),
    .ctl_rd_start   (),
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
    .cir_rd_en      (),
    .cir_rd_addr    (),
    .cir_rd_data    (cir_rd_data),
    .rd_prs         (),
    .rd_send        (),
    .rd_mask        (),
    .rd_shift       (),
    .z4_re          (z4_re),
    .z4_im          (z4_im),
    .state          (),
    .frame_lock     (),
    .peak_count     (),
    .shared_peak    (),
    .win_move       (),
    .peak_taken     (),
    .loop_corr      (),
    .prs_cycles     ()
  );

  // Start from a core reset
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // Count the edges since the loop started running
  always_ff @(posedge clk) begin
    if (!dut.running) begin
      running_cycles <= '0;
    end else if (running_cycles != 16'hffff) begin
      running_cycles <= running_cycles + 16'd1;
    end
  end

  // Check that the estimate sequencer stays idle while a CORDIC pass begun
  // as the loop starts could still be running. Only then does the CORDIC's
  // state on a stop matter.
  always_comb begin
    if (!initial_cycle && rst_n && dut.running && running_cycles <= 16'(QUIET_CYCLES)) begin
      assert (dut.u_freq_loop.step == 3'd0);
    end
  end

  // Show that the loop starts running and stays so past the bound
  always_comb begin
    if (!initial_cycle && rst_n) begin
      cover (dut.running && running_cycles == 16'(QUIET_CYCLES + 1));
    end
  end

endmodule
