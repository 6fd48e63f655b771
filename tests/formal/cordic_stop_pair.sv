// Frequency loop with and without the CORDIC stop fault

module cordic_stop_pair #(
  parameter int QUIET_CYCLES = 20
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic        [2:0]  state,
  input  logic        [3:0]  cfg_mask,
  input  logic               cfg_track,
  input  logic signed [23:0] cfg_freq,
  input  logic               guard_start,
  input  logic        [6:0]  window_symbol,
  input  logic        [3:0]  cir_gi_done,
  input  logic signed [31:0] cir_gi_re [4],
  input  logic signed [31:0] cir_gi_im [4],
  input  logic               peak_start,
  input  logic signed [31:0] cir_f2f_re [4],
  input  logic signed [31:0] cir_f2f_im [4],
  input  logic               z4_sample,
  input  logic        [6:0]  z4_symbol,
  input  logic signed [44:0] z4_re,
  input  logic signed [44:0] z4_im,
  input  logic               symbol_first,
  input  logic        [6:0]  symbol_next
);

  localparam int PASS_CYCLES = 19;

  logic               initial_cycle = 1'b1;
  logic        [15:0] running_cycles = '0;
  logic               good_to_fine, bad_to_fine;
  logic               good_track_ok, bad_track_ok;
  logic signed [23:0] good_ctl_freq, bad_ctl_freq;
  logic signed [23:0] good_loop_corr, bad_loop_corr;

  freq_loop u_good (
    .clk, .rst_n, .running, .state, .cfg_mask, .cfg_track, .cfg_freq, .guard_start, .window_symbol,
    .cir_gi_done, .cir_gi_re, .cir_gi_im, .peak_start, .cir_f2f_re, .cir_f2f_im, .z4_sample, .z4_symbol,
    .z4_re, .z4_im, .symbol_first, .symbol_next,
    .to_fine (good_to_fine), .track_ok (good_track_ok), .ctl_freq (good_ctl_freq), .loop_corr (good_loop_corr)
  );

  freq_loop_scale_on_stop u_bad (
    .clk, .rst_n, .running, .state, .cfg_mask, .cfg_track, .cfg_freq, .guard_start, .window_symbol,
    .cir_gi_done, .cir_gi_re, .cir_gi_im, .peak_start, .cir_f2f_re, .cir_f2f_im, .z4_sample, .z4_symbol,
    .z4_re, .z4_im, .symbol_first, .symbol_next,
    .to_fine (bad_to_fine), .track_ok (bad_track_ok), .ctl_freq (bad_ctl_freq), .loop_corr (bad_loop_corr)
  );

  // Count the edges since the loop started running
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!running) begin
      running_cycles <= '0;
    end else if (running_cycles != 16'hffff) begin
      running_cycles <= running_cycles + 16'd1;
    end
  end

  // Start from a core reset, and take the idle sequencer after a start as
  // proved on the alignment block
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
      if (rst_n && running && running_cycles <= 16'(QUIET_CYCLES)) begin
        assume (u_good.step == 3'd0);
      end
      assert (good_to_fine == bad_to_fine);
      assert (good_track_ok == bad_track_ok);
      assert (good_ctl_freq == bad_ctl_freq);
      assert (good_loop_corr == bad_loop_corr);
    end
  end

  // Hold the induction with the two loops' registers and the CORDICs' steps
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assert (u_good.step == u_bad.step);
      assert (u_good.source == u_bad.source);
      assert (u_good.estimate_symbol == u_bad.estimate_symbol);
      assert (u_good.branch == u_bad.branch);
      assert (u_good.term_x_q == u_bad.term_x_q);
      assert (u_good.term_y_q == u_bad.term_y_q);
      assert (u_good.operand_x == u_bad.operand_x);
      assert (u_good.operand_y == u_bad.operand_y);
      assert (u_good.angle_q == u_bad.angle_q);
      assert (u_good.pending[0] == u_bad.pending[0]);
      assert (u_good.pending[1] == u_bad.pending[1]);
      assert (u_good.guard_armed == u_bad.guard_armed);
      assert (u_good.guard_seen == u_bad.guard_seen);
      assert (u_good.guard_symbol == u_bad.guard_symbol);
      assert (u_good.guard_request == u_bad.guard_request);
      assert (u_good.peak_request == u_bad.peak_request);
      assert (u_good.have_fourth == u_bad.have_fourth);
      assert (u_good.last_settled == u_bad.last_settled);
    end
  end

  // Keep the faulty CORDIC one step of its pass a cycle after a stop, and
  // both equal once that pass is over
  always_comb begin
    if (!initial_cycle && rst_n && running) begin
      if (running_cycles <= 16'(PASS_CYCLES + 1)) begin
        assert (u_good.u_cordic.step == 3'd0 && !u_good.u_cordic.done);
      end
      if (running_cycles == 16'd0) begin
        assert (u_bad.u_cordic.step == 3'd0 || u_bad.u_cordic.step == 3'd1);
      end else if (running_cycles == 16'd1) begin
        assert (u_bad.u_cordic.step == 3'd0 || u_bad.u_cordic.step == 3'd2);
      end else if (running_cycles == 16'd2) begin
        assert (u_bad.u_cordic.step == 3'd0 || u_bad.u_cordic.step == 3'd3);
      end else if (running_cycles <= 16'd18) begin
        assert (u_bad.u_cordic.step == 3'd0 ||
                (u_bad.u_cordic.step == 3'd4 && 16'(u_bad.u_cordic.iteration) == running_cycles - 16'd3));
      end else if (running_cycles == 16'd19) begin
        assert (u_bad.u_cordic.step == 3'd0);
      end
      if (running_cycles <= 16'd18) begin
        assert (!u_bad.u_cordic.done);
      end
      if (running_cycles > 16'(PASS_CYCLES + 1)) begin
        assert (u_good.u_cordic.step == u_bad.u_cordic.step);
        assert (u_good.u_cordic.done == u_bad.u_cordic.done);
        if (u_good.u_cordic.step == 3'd2) begin
          assert (u_good.u_cordic.scale == u_bad.u_cordic.scale);
        end
        if (u_good.u_cordic.step == 3'd3) begin
          assert (u_good.u_cordic.scale == u_bad.u_cordic.scale);
          assert (u_good.u_cordic.x == u_bad.u_cordic.x && u_good.u_cordic.y == u_bad.u_cordic.y);
        end
        if (u_good.u_cordic.step == 3'd4) begin
          assert (u_good.u_cordic.x == u_bad.u_cordic.x && u_good.u_cordic.y == u_bad.u_cordic.y);
          assert (u_good.u_cordic.z == u_bad.u_cordic.z && u_good.u_cordic.iteration == u_bad.u_cordic.iteration);
        end
        if (u_good.u_cordic.step == 3'd0 && u_good.u_cordic.done) begin
          assert (u_good.u_cordic.z == u_bad.u_cordic.z);
        end
      end
    end
  end
`endif

endmodule
