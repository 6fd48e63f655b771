// Frame time, states and windows

module frame_control (
  input  logic               clk,
  input  logic               rst_n,

  // shadow configuration
  input  logic               cfg_run,
  input  logic        [3:0]  cfg_mask,
  input  logic               cfg_acq_gi,
  input  logic        [4:0]  cfg_soft_shift,
  output logic               shadow_load_ok,

  // slot timing
  input  logic               slot_late,
  input  logic               slot_end,

  // branch status
  input  logic        [3:0]  sts_null_end,
  input  logic        [3:0]  sts_xf_done,

  // window control to the branches
  output logic               ctl_win_start,
  output logic        [1:0]  ctl_sym_kind,
  output logic        [10:0] ctl_slope,
  output logic signed [11:0] ctl_win_shift,
  output logic               ctl_rd_start,
  output logic               rd_prs,
  output logic               rd_send,
  output logic        [3:0]  rd_mask,
  output logic        [4:0]  rd_shift,

  // shared peak
  input  logic               peak_result,
  input  logic signed [8:0]  peak_move,
  input  logic        [10:0] peak_slope,
  output logic               move_allowed,
  output logic               prs_end,
  output logic        [3:0]  window_mask,
  output logic               history_frame,

  // frequency loop
  input  logic               to_fine,
  input  logic               track_ok,
  output logic               running,
  output logic               guard_start,
  output logic        [6:0]  window_symbol,
  output logic               z4_sample,
  output logic        [6:0]  z4_symbol,
  output logic               symbol_first,
  output logic        [6:0]  symbol_next,

  // status
  output logic        [2:0]  state,
  output logic               frame_lock
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SEARCH = 3'd1;
  localparam logic [2:0] ACQ    = 3'd2;
  localparam logic [2:0] FINE   = 3'd3;
  localparam logic [2:0] TRACK  = 3'd4;

  localparam logic [1:0] KIND_PRS   = 2'd1;
  localparam logic [1:0] KIND_DATA  = 2'd2;
  localparam logic [1:0] KIND_GUARD = 2'd3;

  localparam logic signed [18:0] T_SYMBOL0   = 19'sd2656;
  localparam logic signed [18:0] T_DETECT    = 19'sd2688;
  localparam logic signed [18:0] T_MISS      = 19'sd4000;
  localparam logic signed [18:0] T_LAST      = 19'sd196607;
  localparam logic        [11:0] POS_WINDOW  = 12'd472;
  localparam logic        [11:0] POS_LAST    = 12'd2551;
  localparam logic        [11:0] POS_PRS_END = 12'd2519;

  logic signed [18:0] t;
  logic               in_null;
  logic        [6:0]  symbol;
  logic        [11:0] position;
  logic               confirmed;
  logic signed [18:0] null_expected;
  logic        [1:0]  misses;
  logic        [2:0]  state_next;
  logic signed [8:0]  move_pending;
  logic        [10:0] slope_pending;
  logic               move_valid;
  logic signed [8:0]  move;
  logic               transform_prs;
  logic               transform_send;
  logic        [6:0]  transform_symbol;
  logic        [4:0]  transform_shift;
  logic               readout_armed;
  logic               readout_window;
  logic        [4:0]  z4_count;

  logic        [3:0]  reference;
  logic               null_seen;
  logic               detect;
  logic               in_confirm;
  logic               frame_last;
  logic               frame_start;
  logic               acq_gi_frame;
  logic               at_useful;
  logic               window_prs;
  logic               window_data;
  logic               window_guard;
  logic               window_here;
  logic        [1:0]  window_kind;
  logic               z4_qualify;
  logic        [3:0]  xf_enabled;
  logic               xf_all;
  logic               xf_none;

  // Take the null end from the lowest enabled branch
  assign reference = cfg_mask & (~cfg_mask + 4'd1);
  assign null_seen = (sts_null_end & reference) != 4'b0;

  assign running     = state == ACQ || state == FINE || state == TRACK;
  assign detect      = state == SEARCH && null_seen;
  assign frame_last  = t == T_LAST;
  assign frame_start = running && slot_end && frame_last;
  assign move        = move_valid ? move_pending : 9'sd0;

  // Expect the null end where the last one was seen, moved with the windows.
  // A null end belongs to the slot before the current one, so the expected
  // time holds one more than its frame time.
  assign in_confirm = t >= null_expected - 19'sd64 && t <= null_expected + 19'sd64;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        state_next = SEARCH;
      end
      SEARCH: begin
        if (null_seen) begin
          state_next = ACQ;
        end
      end
      default: begin
        if (state == TRACK && to_fine) begin
          state_next = FINE;
        end
        if (frame_start) begin
          if (state == ACQ) begin
            state_next = FINE;
          end else if (state == FINE && track_ok) begin
            state_next = TRACK;
          end
        end
        if (slot_end && t == T_MISS && !confirmed && misses == 2'd2) begin
          state_next = SEARCH;
        end
      end
    endcase
    if (!cfg_run) begin
      state_next = IDLE;
    end
  end

  // Window starts of the current slot. An acquisition with the guard estimate
  // has one guard window, on symbol 2, because the phase-reference processing
  // still holds the symbol banks during symbol 1.
  assign acq_gi_frame = state == ACQ && cfg_acq_gi;
  assign at_useful    = !in_null && position == POS_WINDOW;
  assign window_prs   = running && at_useful && symbol == 7'd0;
  assign window_data  = running && at_useful && symbol != 7'd0 && !(acq_gi_frame && symbol <= 7'd3);
  assign window_guard = acq_gi_frame && !in_null && position == 12'd0 && symbol == 7'd2;
  assign window_here  = window_prs || window_data || window_guard;

  always_comb begin
    if (window_prs) begin
      window_kind = KIND_PRS;
    end else if (window_data) begin
      window_kind = KIND_DATA;
    end else begin
      window_kind = KIND_GUARD;
    end
  end

  // The data symbol read out before this window start gives a fourth-power
  // estimate. Guard windows run no transform, so they are not recorded here.
  assign z4_qualify = !transform_prs && rd_send && readout_window &&
                      transform_symbol >= 7'd1 && transform_symbol <= 7'd73;

  // Readout handshake with the branches that took the window. A load at a
  // frame start falls between the last window of a frame and its readout, so
  // the window's own branch_mask and soft_shift are kept until then.
  assign xf_enabled = sts_xf_done & window_mask;
  assign xf_all     = window_mask != 4'b0 && xf_enabled == window_mask;
  assign xf_none    = xf_enabled == 4'b0;

  // States and frame time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      frame_lock     <= 1'b0;
      shadow_load_ok <= 1'b1;
      t              <= '0;
      in_null        <= 1'b1;
      symbol         <= '0;
      position       <= '0;
      confirmed      <= 1'b0;
      null_expected  <= T_DETECT + 19'sd1;
      misses         <= '0;
    end else begin
      state          <= state_next;
      frame_lock     <= state_next == FINE || state_next == TRACK;
      shadow_load_ok <= state_next == IDLE || state_next == SEARCH ||
                        (running && slot_late && frame_last);

      // Set the frame time of a detection
      if (detect) begin
        t         <= slot_end ? T_DETECT + 19'sd2 : T_DETECT + 19'sd1;
        in_null   <= 1'b0;
        symbol    <= '0;
        position  <= slot_end ? 12'd34 : 12'd33;
        confirmed     <= 1'b1;
        null_expected <= T_DETECT + 19'sd1;
        misses        <= '0;
      end else if (running) begin

        // Step the frame time at each slot end
        if (slot_end) begin
          if (frame_last) begin
            t       <= -19'(move);
            in_null <= 1'b1;
          end else begin
            t <= t + 19'sd1;
            if (in_null) begin
              if (t == T_SYMBOL0 - 19'sd1) begin
                in_null  <= 1'b0;
                symbol   <= '0;
                position <= '0;
              end
            end else if (position == POS_LAST) begin
              symbol   <= symbol + 7'd1;
              position <= '0;
            end else begin
              position <= position + 12'd1;
            end
          end
        end

        // Confirm the frame and count misses
        if (frame_start) begin
          confirmed     <= 1'b0;
          null_expected <= null_expected - 19'(move);
        end else if (null_seen && in_confirm) begin
          confirmed     <= 1'b1;
          null_expected <= t;
        end
        if (slot_end && t == T_MISS) begin
          misses <= confirmed ? 2'd0 : misses + 2'd1;
        end
      end
    end
  end

  // Window move, slope and history frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_slope     <= 11'd32;
      ctl_win_shift <= '0;
      move_pending  <= '0;
      slope_pending <= '0;
      move_valid    <= 1'b0;
      history_frame <= 1'b1;
    end else begin
      if (detect) begin
        ctl_slope     <= 11'd32;
        ctl_win_shift <= '0;
        move_valid    <= 1'b0;
      end else if (running) begin
        if (peak_result) begin
          move_pending  <= peak_move;
          slope_pending <= peak_slope;
          move_valid    <= 1'b1;
        end
        if (frame_start) begin
          ctl_win_shift <= 12'(move);
          if (move_valid) begin
            ctl_slope <= slope_pending;
          end
          move_valid <= 1'b0;
        end
      end else begin
        move_valid <= 1'b0;
      end

      // The first PRS window after reset fills history frame 0
      if (slot_late && window_prs) begin
        history_frame <= ~history_frame;
      end
    end
  end

  // Windows, readout start and fourth-power sampling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_win_start  <= 1'b0;
      ctl_sym_kind   <= '0;
      window_symbol    <= '0;
      transform_prs    <= 1'b0;
      transform_send   <= 1'b0;
      transform_symbol <= '0;
      transform_shift  <= '0;
      window_mask      <= '0;
      ctl_rd_start   <= 1'b0;
      rd_prs         <= 1'b0;
      rd_send        <= 1'b0;
      rd_mask        <= '0;
      rd_shift       <= '0;
      readout_armed  <= 1'b1;
      readout_window <= 1'b0;
      z4_count       <= '0;
      z4_symbol      <= '0;
    end else begin
      ctl_rd_start <= 1'b0;
      if (readout_armed && xf_all) begin
        ctl_rd_start   <= 1'b1;
        readout_armed  <= 1'b0;
        rd_prs         <= transform_prs;
        rd_send        <= !transform_prs && transform_send && running;
        rd_mask        <= window_mask;
        rd_shift       <= transform_shift;
        readout_window <= 1'b1;
      end else if (!readout_armed && xf_none) begin
        readout_armed <= 1'b1;
      end

      ctl_win_start <= slot_late && window_here;
      if (slot_late && window_here) begin
        ctl_sym_kind   <= window_kind;
        window_symbol  <= symbol;
        readout_window <= 1'b0;
      end
      if (slot_late && (window_prs || window_data)) begin
        transform_prs    <= window_prs;
        transform_send   <= window_data && !acq_gi_frame;
        transform_symbol <= symbol;
        transform_shift  <= cfg_soft_shift;
        window_mask      <= cfg_mask;
      end

      // Sample z4 in the 16th cycle after the next window start
      if (!running) begin
        readout_window <= 1'b0;
        z4_count       <= '0;
      end else if (slot_late && window_here && z4_qualify) begin
        z4_count  <= 5'd17;
        z4_symbol <= transform_symbol;
      end else if (z4_count != 5'd0) begin
        z4_count <= z4_count - 5'd1;
      end
    end
  end

  assign z4_sample    = z4_count == 5'd1;
  assign guard_start  = ctl_win_start && ctl_sym_kind == KIND_GUARD;
  assign prs_end      = running && slot_end && !in_null && symbol == 7'd0 && position == POS_PRS_END;
  assign symbol_first = running && slot_end && !in_null && position == POS_LAST && symbol != 7'd75;
  assign symbol_next  = symbol + 7'd1;
  assign move_allowed = state == ACQ || confirmed;

  // Check that the window grid moves only at a frame start
  logic [17:0] grid_slots;
  logic        grid_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_slots  <= '0;
      grid_broken <= 1'b1;
    end else begin
      if (ctl_win_start && (ctl_sym_kind == KIND_PRS || ctl_sym_kind == KIND_DATA)) begin
        grid_slots  <= '0;
        grid_broken <= 1'b0;
      end else if (slot_end) begin
        grid_slots <= grid_slots + 18'd1;
      end
      if (frame_start || !running) begin
        grid_broken <= 1'b1;
      end
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  window_grid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    (ctl_win_start && (ctl_sym_kind == KIND_PRS || ctl_sym_kind == KIND_DATA) && !grid_broken)
      |-> ((grid_slots + 18'd1) % 18'd2552 == 18'd0));

  shift_at_frame_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    (ctl_win_shift != $past(ctl_win_shift)) |-> $past(frame_start || detect));

endmodule
