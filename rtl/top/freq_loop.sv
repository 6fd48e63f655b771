// Frequency loop

module freq_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic        [2:0]  state,
  input  logic        [3:0]  cfg_mask,
  input  logic               cfg_track,
  input  logic signed [23:0] cfg_freq,

  // guard estimate
  input  logic               guard_start,
  input  logic        [6:0]  window_symbol,
  input  logic        [3:0]  cir_gi_done,
  input  logic signed [31:0] cir_gi_re [4],
  input  logic signed [31:0] cir_gi_im [4],

  // peak-phase estimate
  input  logic               peak_start,
  input  logic signed [31:0] cir_f2f_re [4],
  input  logic signed [31:0] cir_f2f_im [4],

  // fourth-power estimate
  input  logic               z4_sample,
  input  logic        [6:0]  z4_symbol,
  input  logic signed [44:0] z4_re,
  input  logic signed [44:0] z4_im,

  // updates and state changes
  input  logic               symbol_first,
  input  logic        [6:0]  symbol_next,
  output logic               to_fine,
  output logic               track_ok,

  output logic signed [23:0] ctl_freq,
  output logic signed [23:0] loop_corr
);

  localparam logic [2:0] ACQ   = 3'd2;
  localparam logic [2:0] FINE  = 3'd3;
  localparam logic [2:0] TRACK = 3'd4;

  localparam logic [1:0] SOURCE_GUARD  = 2'd1;
  localparam logic [1:0] SOURCE_FOURTH = 2'd2;
  localparam logic [1:0] SOURCE_PEAK   = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    START,
    ANGLE,
    UPDATE
  } step_t;

  typedef struct packed {
    logic               valid;
    logic        [1:0]  source;
    logic        [6:0]  target;
    logic signed [15:0] delta;
    logic               settled;
    logic               excess;
  } update_t;

  step_t              step;
  logic        [1:0]  source;
  logic        [6:0]  estimate_symbol;
  logic        [2:0]  branch;
  logic signed [31:0] term_x_q;
  logic signed [31:0] term_y_q;
  logic signed [45:0] operand_x;
  logic signed [45:0] operand_y;
  logic signed [15:0] angle_q;
  logic signed [15:0] delta;
  update_t            pending [2];
  logic               guard_armed;
  logic        [3:0]  guard_seen;
  logic        [6:0]  guard_symbol;
  logic               guard_request;
  logic               peak_request;
  logic               have_fourth;
  logic               last_settled;

  logic               cordic_start;
  logic               cordic_done;
  logic signed [15:0] angle;
  logic        [3:0]  guard_now;
  logic               guard_complete;
  logic signed [31:0] term_x;
  logic signed [31:0] term_y;
  logic signed [27:0] product_fourth;
  logic signed [27:0] product_peak;
  logic        [16:0] angle_magnitude;
  update_t            apply;
  logic               apply_match;
  logic               apply_allowed;

  // Angle of the summed estimate
  cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (!running),
    .start (cordic_start),
    .x_in  (operand_x),
    .y_in  (operand_y),
    .done  (cordic_done),
    .angle (angle)
  );

  assign cordic_start = step == START && (operand_x != '0 || operand_y != '0);

  // Wait for every enabled branch's guard correlation
  assign guard_now      = (guard_seen | cir_gi_done) & cfg_mask;
  assign guard_complete = guard_armed && cfg_mask != 4'b0 && guard_now == cfg_mask;

  // Branch term of the sum
  always_comb begin
    term_x = '0;
    term_y = '0;
    if (cfg_mask[branch[1:0]]) begin
      if (source == SOURCE_GUARD) begin
        term_x = cir_gi_re[branch[1:0]];
        term_y = cir_gi_im[branch[1:0]];
      end else begin
        term_x = cir_f2f_re[branch[1:0]];
        term_y = cir_f2f_im[branch[1:0]];
      end
    end
  end

  // Scale the angle into an update of L
  assign product_fourth  = 28'(angle_q) * 28'sd822;
  assign product_peak    = 28'(angle_q) * 28'sd43;
  assign angle_magnitude = angle_q[15] ? 17'(-18'(angle_q)) : 17'(angle_q);

  always_comb begin
    case (source)
      SOURCE_GUARD:  delta = 16'((18'(angle_q) + 18'sd4) >>> 3);
      SOURCE_FOURTH: delta = 16'((product_fourth + 28'sd32768) >>> 16);
      default:       delta = 16'((product_peak + 28'sd32768) >>> 16);
    endcase
  end

  // Update due at this symbol start
  assign apply       = pending[symbol_next[0]];
  assign apply_match = apply.valid && apply.target == symbol_next;

  always_comb begin
    case (apply.source)
      SOURCE_GUARD:  apply_allowed = state == ACQ;
      SOURCE_FOURTH: apply_allowed = state == ACQ || state == FINE || (state == TRACK && apply.excess);
      SOURCE_PEAK:   apply_allowed = state == TRACK;
      default:       apply_allowed = 1'b0;
    endcase
  end

  // Leave TRACK on a fourth-power angle above 2612 in the slot where its
  // update lands, and apply that update as in FINE
  assign to_fine = symbol_first && apply_match && apply.source == SOURCE_FOURTH &&
                   apply.excess && state == TRACK;

  assign track_ok = have_fourth && last_settled;

  // Estimate sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= IDLE;
      source          <= '0;
      estimate_symbol <= '0;
      branch          <= '0;
      term_x_q        <= '0;
      term_y_q        <= '0;
      operand_x       <= '0;
      operand_y       <= '0;
      angle_q         <= '0;
      guard_armed     <= 1'b0;
      guard_seen      <= '0;
      guard_symbol    <= '0;
      guard_request   <= 1'b0;
      peak_request    <= 1'b0;
      pending[0]      <= '0;
      pending[1]      <= '0;
      have_fourth     <= 1'b0;
      last_settled      <= 1'b0;
      loop_corr       <= '0;
      ctl_freq        <= '0;
    end else begin
      ctl_freq <= cfg_freq + loop_corr;

      if (!running) begin
        step          <= IDLE;
        guard_armed   <= 1'b0;
        guard_request <= 1'b0;
        peak_request  <= 1'b0;
        pending[0]    <= '0;
        pending[1]    <= '0;
        have_fourth   <= 1'b0;
        loop_corr     <= '0;
      end else begin

        // Collect requests
        if (guard_start) begin
          guard_armed  <= 1'b1;
          guard_seen   <= '0;
          guard_symbol <= window_symbol;
        end else if (guard_complete) begin
          guard_armed   <= 1'b0;
          guard_request <= 1'b1;
        end else begin
          guard_seen <= guard_seen | cir_gi_done;
        end
        if (peak_start) begin
          peak_request <= 1'b1;
        end

        // Apply the update of symbol l at the first slot of symbol l + 2
        if (symbol_first) begin
          if (apply_match && apply_allowed) begin
            if (cfg_track) begin
              loop_corr <= loop_corr + 24'(apply.delta);
            end
            if (apply.source == SOURCE_FOURTH) begin
              have_fourth <= 1'b1;
              last_settled  <= apply.settled;
            end
          end
          pending[symbol_next[0]].valid <= 1'b0;
        end

        case (step)
          IDLE: begin
            // Negate z4 as its complement plus one, the one through the sum
            if (z4_sample) begin
              source          <= SOURCE_FOURTH;
              estimate_symbol <= z4_symbol;
              operand_x       <= ~46'(z4_re);
              operand_y       <= ~46'(z4_im);
              term_x_q        <= 32'sd1;
              term_y_q        <= 32'sd1;
              branch          <= 3'd4;
              step            <= SUM;
            end else if (guard_request) begin
              guard_request   <= 1'b0;
              source          <= SOURCE_GUARD;
              estimate_symbol <= guard_symbol;
              operand_x       <= '0;
              operand_y       <= '0;
              term_x_q        <= '0;
              term_y_q        <= '0;
              branch          <= '0;
              step            <= SUM;
            end else if (peak_request) begin
              peak_request    <= 1'b0;
              source          <= SOURCE_PEAK;
              estimate_symbol <= '0;
              operand_x       <= '0;
              operand_y       <= '0;
              term_x_q        <= '0;
              term_y_q        <= '0;
              branch          <= '0;
              step            <= SUM;
            end
          end

          // Add the enabled branches one a cycle, through a register that
          // keeps the long wires from the branches off the adder
          SUM: begin
            term_x_q  <= term_x;
            term_y_q  <= term_y;
            operand_x <= operand_x + 46'(term_x_q);
            operand_y <= operand_y + 46'(term_y_q);
            branch    <= branch + 3'd1;
            if (branch == 3'd4) begin
              step <= START;
            end
          end

          // Discard an all-zero sum, whose angle means nothing
          START: begin
            step <= (operand_x == '0 && operand_y == '0) ? IDLE : ANGLE;
          end

          ANGLE: begin
            if (cordic_done) begin
              angle_q <= angle;
              step    <= UPDATE;
            end
          end

          UPDATE: begin
            pending[estimate_symbol[0]] <= '{valid: 1'b1, source: source, target: estimate_symbol + 7'd2,
                                            delta: delta, settled: angle_magnitude <= 17'd653,
                                            excess: angle_magnitude > 17'd2612};
            step <= IDLE;
          end

          default: step <= IDLE;
        endcase
      end
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  fourth_power_while_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    z4_sample |-> step == IDLE);

endmodule
