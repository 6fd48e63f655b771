// Four-state reset testbench of the partition at its ports
//
// Runs guard windows on one dab_branch and asserts rst_n at chosen cycles
// around the window's result. Checked at the ports, every cycle:
// - in reset, every output is 0;
// - out of reset, every output other than cir_gi_re, cir_gi_im and
//   cir_gi_done is 0, because no PRS or data window runs and every slot has
//   its strobe;
// - cir_gi_done pulses once a window, at the same cycle after each reset
//   release, and never for a window that a reset cut short;
// - cir_gi_re and cir_gi_im are 0 from reset to that pulse and then hold
//   the first window's correlation, which is not zero.
// The stimulus of every window is the same, counted from the reset release,
// so a window's result falls at the same cycle each time. A reset asserted
// one cycle before that cycle meets the result on its way to the pins.

`timescale 1ns / 1ps

module branch_reset_tb #(
  parameter int BFLY_COUNT = 1
);

  localparam real HALF_NS       = 4.283;
  localparam int  SLOT_CYCLES   = 57;
  localparam int  STROBE_CYCLE  = 10;
  localparam int  IDLE_SLOTS    = 3;
  localparam int  WINDOW_SLOTS  = 2552;
  localparam int  RESET_CYCLES  = 4;
  localparam int  AFTER_CYCLES  = 2 * SLOT_CYCLES;
  // a result later than this after the release is a failure
  localparam int  RESULT_LIMIT  = (IDLE_SLOTS + WINDOW_SLOTS + 4) * SLOT_CYCLES;
  localparam logic signed [23:0] FREQ_WORD = 24'sd3000;

  // Trials: 0 and the last run whole; the others are cut by a reset at
  // their offset from the cycle before the result (0: the cycle in which
  // the result is one register short of the pins)
  localparam int TRIALS = 7;
  localparam int OFFSETS [TRIALS] = '{0, -14400, -2, -1, 0, 1, 0};
  localparam bit WHOLE   [TRIALS] = '{1, 0, 0, 0, 0, 0, 1};

  logic               clk;
  logic               rst_n;
  logic signed [11:0] smp_i;
  logic signed [11:0] smp_q;
  logic               smp_valid;
  logic signed [23:0] ctl_freq;
  logic               ctl_enable;
  logic               ctl_slot;
  logic               ctl_win_start;
  logic        [1:0]  ctl_sym_kind;
  logic        [10:0] ctl_slope;
  logic signed [11:0] ctl_win_shift;
  logic        [3:0]  ctl_null_thr;
  logic               ctl_rd_start;
  logic               ctl_rd_en;
  logic signed [15:0] wc_re;
  logic signed [15:0] wc_im;
  logic               wc_valid;
  logic               wc_first;
  logic        [10:0] cir_peak_pos;
  logic        [31:0] cir_peak_pwr;
  logic        [10:0] cir_peak_first;
  logic signed [31:0] cir_f2f_re;
  logic signed [31:0] cir_f2f_im;
  logic               cir_done;
  logic signed [31:0] cir_gi_re;
  logic signed [31:0] cir_gi_im;
  logic               cir_gi_done;
  logic               cir_rd_en;
  logic        [7:0]  cir_rd_addr;
  logic        [31:0] cir_rd_data;
  logic               sts_null_end;
  logic               sts_xf_done;
  logic               sts_overrun;
  logic               sts_missed;
  logic               scan_en;
  logic               scan_mode;
  logic        [1:0]  scan_in;
  logic        [1:0]  scan_out;

  dab_branch #(
    .BFLY_COUNT (BFLY_COUNT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .ctl_freq       (ctl_freq),
    .ctl_enable     (ctl_enable),
    .ctl_slot       (ctl_slot),
    .ctl_win_start  (ctl_win_start),
    .ctl_sym_kind   (ctl_sym_kind),
    .ctl_slope      (ctl_slope),
    .ctl_win_shift  (ctl_win_shift),
    .ctl_null_thr   (ctl_null_thr),
    .ctl_rd_start   (ctl_rd_start),
    .ctl_rd_en      (ctl_rd_en),
    .wc_re          (wc_re),
    .wc_im          (wc_im),
    .wc_valid       (wc_valid),
    .wc_first       (wc_first),
    .cir_peak_pos   (cir_peak_pos),
    .cir_peak_pwr   (cir_peak_pwr),
    .cir_peak_first (cir_peak_first),
    .cir_f2f_re     (cir_f2f_re),
    .cir_f2f_im     (cir_f2f_im),
    .cir_done       (cir_done),
    .cir_gi_re      (cir_gi_re),
    .cir_gi_im      (cir_gi_im),
    .cir_gi_done    (cir_gi_done),
    .cir_rd_en      (cir_rd_en),
    .cir_rd_addr    (cir_rd_addr),
    .cir_rd_data    (cir_rd_data),
    .sts_null_end   (sts_null_end),
    .sts_xf_done    (sts_xf_done),
    .sts_overrun    (sts_overrun),
    .sts_missed     (sts_missed),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
    end
  end

  // Every output but the guard correlation, in one vector
  logic [190:0] quiet_outputs;
  assign quiet_outputs = {wc_re, wc_im, wc_valid, wc_first, cir_peak_pos, cir_peak_pwr, cir_peak_first,
                          cir_f2f_re, cir_f2f_im, cir_done, cir_rd_data, sts_null_end, sts_xf_done,
                          sts_overrun, sts_missed, scan_out};

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("ERROR: BFLY_COUNT=%0d at %0.3f ns: %s", BFLY_COUNT, $realtime, what);
    end
  endtask

  // Sample part of slot s, counted from the window's first slot. The slots
  // from 2048 repeat those 2048 earlier, as a guard interval does.
  function automatic logic signed [11:0] sample_part(input int s, input int part);
    logic [31:0] h;
    int n;
    n = s < 0 ? s + 8192 : (s >= 2048 && s < WINDOW_SLOTS ? s - 2048 : s);
    h = 32'(n) * 32'h9E3779B1 + 32'(part) * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return $signed(h[11:0]) >>> 1;
  endfunction

  // Drive the inputs of cycle c after the release: a strobe in each slot
  // and the window's start at the end of slot IDLE_SLOTS
  task automatic drive(input int c);
    int slot_index;
    int phase;
    slot_index = c / SLOT_CYCLES;
    phase      = c % SLOT_CYCLES;
    smp_valid     = phase == STROBE_CYCLE;
    smp_i         = sample_part(slot_index - IDLE_SLOTS, 0);
    smp_q         = sample_part(slot_index - IDLE_SLOTS, 1);
    ctl_slot      = phase == SLOT_CYCLES - 1;
    ctl_win_start = phase == SLOT_CYCLES - 1 && slot_index == IDLE_SLOTS;
  endtask

  task automatic drive_idle();
    smp_valid     = 1'b0;
    smp_i         = '0;
    smp_q         = '0;
    ctl_slot      = 1'b0;
    ctl_win_start = 1'b0;
  endtask

  // In reset every output is 0
  task automatic check_reset(input int trial);
    if (quiet_outputs !== '0 || cir_gi_done !== 1'b0 || cir_gi_re !== '0 || cir_gi_im !== '0) begin
      fail($sformatf("trial %0d in reset: an output is not 0 (cir_gi_done %b, cir_gi_re %h, cir_gi_im %h, others %h)",
                     trial, cir_gi_done, cir_gi_re, cir_gi_im, quiet_outputs));
    end
  endtask

  int                 result_cycle = -1;
  logic signed [31:0] result_re;
  logic signed [31:0] result_im;

  // Out of reset, cycle c after the release
  task automatic check_running(input int trial, input int c, inout int pulses);
    bit   due;
    logic signed [31:0] want_re;
    logic signed [31:0] want_im;
    if (quiet_outputs !== '0) begin
      fail($sformatf("trial %0d cycle %0d: an output other than the guard correlation is not 0 (%h)",
                     trial, c, quiet_outputs));
    end
    if ($isunknown(cir_gi_done)) begin
      fail($sformatf("trial %0d cycle %0d: cir_gi_done is unknown", trial, c));
      return;
    end
    if (result_cycle < 0 && cir_gi_done === 1'b1) begin
      result_cycle = c;
      result_re    = cir_gi_re;
      result_im    = cir_gi_im;
      $display("BFLY_COUNT=%0d trial %0d: guard correlation %0d %0d at cycle %0d after the release",
               BFLY_COUNT, trial, cir_gi_re, cir_gi_im, c);
      if (cir_gi_re == '0 && cir_gi_im == '0) begin
        fail("the first window's guard correlation is zero");
      end
    end
    due = result_cycle >= 0 && c == result_cycle;
    if (cir_gi_done !== due) begin
      fail($sformatf("trial %0d cycle %0d: cir_gi_done is %b, expected %b (result at cycle %0d)",
                     trial, c, cir_gi_done, due, result_cycle));
    end
    if (cir_gi_done === 1'b1) begin
      pulses++;
    end
    want_re = result_cycle >= 0 && c >= result_cycle ? result_re : '0;
    want_im = result_cycle >= 0 && c >= result_cycle ? result_im : '0;
    if (cir_gi_re !== want_re || cir_gi_im !== want_im) begin
      fail($sformatf("trial %0d cycle %0d: guard correlation %h %h, expected %h %h",
                     trial, c, cir_gi_re, cir_gi_im, want_re, want_im));
    end
  endtask

  initial begin
    int stop;
    int pulses;
    rst_n         = 1'b0;
    ctl_freq      = FREQ_WORD;
    ctl_enable    = 1'b1;
    ctl_sym_kind  = 2'd3;
    ctl_slope     = '0;
    ctl_win_shift = '0;
    ctl_null_thr  = 4'd4;
    ctl_rd_start  = 1'b0;
    ctl_rd_en     = 1'b0;
    cir_rd_en     = 1'b0;
    cir_rd_addr   = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    drive_idle();

    for (int trial = 0; trial < TRIALS; trial++) begin
      // reset, asserted and released 1 ns after an edge as from the
      // top's synchronizer
      rst_n = 1'b0;
      drive_idle();
      #0.001;
      check_reset(trial);
      repeat (RESET_CYCLES) begin
        @(posedge clk);
        #1;
        check_reset(trial);
      end
      rst_n = 1'b1;
      drive(0);

      if (WHOLE[trial]) begin
        stop = (result_cycle >= 0 ? result_cycle : RESULT_LIMIT) + AFTER_CYCLES;
      end else begin
        stop = result_cycle - 1 + OFFSETS[trial];
      end
      pulses = 0;
      for (int c = 1; c <= stop; c++) begin
        @(posedge clk);
        #1;
        check_running(trial, c, pulses);
        drive(c);
        if (WHOLE[trial] && result_cycle < 0 && c == RESULT_LIMIT) begin
          fail($sformatf("trial %0d: no guard correlation within %0d cycles", trial, RESULT_LIMIT));
          stop = c;
        end
      end
      if (WHOLE[trial] && pulses != 1) begin
        fail($sformatf("trial %0d: %0d cir_gi_done pulses in a whole window", trial, pulses));
      end
      $display("BFLY_COUNT=%0d trial %0d: %s after %0d cycles, %0d pulses",
               BFLY_COUNT, trial, WHOLE[trial] ? "whole window" : "reset", stop, pulses);
      if (result_cycle < 0) begin
        break;
      end
    end

    if (failures == 0) begin
      $display("BFLY_COUNT=%0d: %0d trials, outputs as specified in and after each reset", BFLY_COUNT, TRIALS);
      $display("BENCH PASS");
    end else begin
      $display("BFLY_COUNT=%0d: %0d failures", BFLY_COUNT, failures);
      $display("BENCH FAIL");
      $error("partition outputs wrong around a reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((TRIALS + 1) * (RESULT_LIMIT + 1000) * 2 * HALF_NS);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
