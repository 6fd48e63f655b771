// Shared impulse peak and window move

module shared_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,

  // frame control
  input  logic               prs_end,
  input  logic        [3:0]  window_mask,
  input  logic               history_frame,
  input  logic               move_allowed,
  output logic               start,
  output logic               result,
  output logic signed [8:0]  move,
  output logic        [10:0] slope,

  // impulse results and history of the branches
  input  logic        [3:0]  cir_done,
  input  logic        [10:0] cir_peak_pos [4],
  input  logic        [31:0] cir_peak_pwr [4],
  input  logic        [10:0] cir_peak_first [4],
  output logic        [3:0]  taken,
  output logic        [3:0]  cir_rd_en,
  output logic        [7:0]  cir_rd_addr,
  input  logic        [31:0] cir_rd_data  [4],

  // status
  output logic        [10:0] shared_tap,
  output logic        [3:0]  peak_count,
  output logic        [15:0] prs_cycles
);

  // Cycles from a request at the outputs to its data at the inputs
  localparam int READ_LATENCY = 4;

  typedef enum logic [2:0] {
    WAIT,
    SELECT,
    READ,
    DRAIN,
    FINISH
  } step_t;

  typedef struct packed {
    logic       active;
    logic       valid;
    logic       second;
    logic [1:0] branch;
    logic [6:0] offset;
  } tag_t;

  step_t              step;
  logic               armed;
  logic        [3:0]  seen;
  logic        [3:0]  peak_mask;
  logic        [15:0] cycle_count;
  logic        [1:0]  branch;
  logic               found;
  logic        [31:0] best_power;
  logic        [10:0] reference_tap;
  logic        [10:0] reference_first;
  logic        [9:0]  issue;

  tag_t               tag_issue;
  tag_t               tag_delay [READ_LATENCY];
  logic        [31:0] tap_data;
  tag_t               tag_data;
  logic        [14:0] part_high;
  logic signed [16:0] part_cross;
  logic        [15:0] part_low;
  tag_t               tag_part;
  logic        [30:0] square;
  tag_t               tag_square;
  logic        [30:0] square_first;
  logic        [31:0] tap_power;
  tag_t               tag_power;
  logic        [33:0] partial;
  logic        [33:0] total;
  logic               total_valid;
  logic        [6:0]  total_offset;
  logic        [33:0] best_total;
  logic        [6:0]  best_offset;
  logic               last_compared;

  logic        [3:0]  done_now;
  logic               complete;
  logic               issue_second;
  logic        [1:0]  issue_branch;
  logic        [6:0]  issue_offset;
  logic        [10:0] issue_tap;
  logic               issue_valid;
  logic        [10:0] peak_tap;
  logic        [10:0] first_gap;
  logic signed [12:0] timing_tap;
  logic signed [12:0] peak_offset;
  logic signed [8:0]  move_next;
  logic        [33:0] total_next;
  logic signed [15:0] square_in;
  logic signed [7:0]  square_high;
  logic        [7:0]  square_low;
  logic signed [16:0] high_product;
  logic signed [16:0] cross_product;
  logic signed [32:0] square_sum;

  // Wait for the impulse result of every branch that took the PRS window.
  // Arming at the window's end leaves out a result of an older window that
  // was dropped at a return to SEARCH.
  assign taken    = armed ? cir_done & peak_mask & ~seen : 4'b0;
  assign done_now = seen | taken;
  assign complete = armed && peak_mask != 4'b0 && done_now == peak_mask;

  // History address of tap R + u in the branch being read. A read is issued
  // every other cycle, so that one squarer takes both parts.
  assign issue_second = issue[0];
  assign issue_branch = issue[2:1];
  assign issue_offset = issue[9:3];
  assign issue_tap    = reference_tap - cir_peak_pos[issue_branch] + 11'(issue_offset);
  assign issue_valid  = peak_mask[issue_branch] && issue_tap[10:7] == 4'b0;

  // Shared peak, and the reference branch's first path where it lies earlier
  assign peak_tap    = reference_tap + 11'(best_offset) - 11'd64;
  assign first_gap   = reference_first - peak_tap;
  assign timing_tap  = first_gap[10] ? 13'(signed'(peak_tap)) + 13'(signed'(first_gap))
                                     : 13'(signed'(peak_tap));
  assign peak_offset = timing_tap - 13'sd32;

  // Window move
  always_comb begin
    if (!move_allowed) begin
      move_next = '0;
    end else if (peak_offset > 13'sd255) begin
      move_next = 9'sd255;
    end else if (peak_offset < -13'sd256) begin
      move_next = -9'sd256;
    end else begin
      move_next = 9'(peak_offset);
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= WAIT;
      armed         <= 1'b0;
      seen          <= '0;
      peak_mask     <= '0;
      cycle_count   <= '0;
      branch        <= '0;
      found         <= 1'b0;
      best_power    <= '0;
      reference_tap <= '0;
      reference_first <= '0;
      issue         <= '0;
      cir_rd_en     <= '0;
      cir_rd_addr   <= '0;
      tag_issue     <= '0;
      start         <= 1'b0;
      result        <= 1'b0;
      move          <= '0;
      slope         <= '0;
      shared_tap    <= '0;
      peak_count    <= '0;
      prs_cycles    <= '0;
    end else begin
      start       <= 1'b0;
      result      <= 1'b0;
      cir_rd_en   <= '0;
      tag_issue   <= '0;

      // Count cycles from the end of the PRS window
      if (prs_end) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (prs_end) begin
        armed     <= 1'b1;
        seen      <= '0;
        peak_mask <= window_mask;
      end else begin
        seen <= done_now;
      end

      if (!running) begin
        step  <= WAIT;
        armed <= 1'b0;
      end else begin
        case (step)
          WAIT: begin
            if (complete && !prs_end) begin
              armed      <= 1'b0;
              start      <= 1'b1;
              prs_cycles <= cycle_count;
              branch     <= '0;
              found      <= 1'b0;
              step       <= SELECT;
            end
          end

          // Take the strongest enabled branch as reference, lowest index on a tie
          SELECT: begin
            if (peak_mask[branch] && (!found || cir_peak_pwr[branch] > best_power)) begin
              found           <= 1'b1;
              best_power      <= cir_peak_pwr[branch];
              reference_tap   <= cir_peak_pos[branch];
              reference_first <= cir_peak_first[branch];
            end
            branch <= branch + 2'd1;
            if (branch == 2'd3) begin
              issue <= '0;
              step  <= READ;
            end
          end

          // Read four branches for each offset u = -64..63
          READ: begin
            cir_rd_en[issue_branch] <= issue_valid && !issue_second;
            cir_rd_addr             <= {history_frame, issue_tap[6:0]};
            tag_issue               <= '{active: 1'b1, valid: issue_valid, second: issue_second,
                                         branch: issue_branch, offset: issue_offset};
            issue                   <= issue + 10'd1;
            if (issue == 10'd1023) begin
              step <= DRAIN;
            end
          end

          DRAIN: begin
            if (last_compared) begin
              step <= FINISH;
            end
          end

          FINISH: begin
            result      <= 1'b1;
            move        <= move_next;
            slope       <= peak_tap - 11'(move_next);
            shared_tap  <= peak_tap;
            peak_count  <= peak_count + 4'd1;
            step        <= WAIT;
          end

          default: step <= WAIT;
        endcase
      end
    end
  end

  // Delay the request tags to the returning data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        tag_delay[i] <= '0;
      end
      tap_data <= '0;
      tag_data <= '0;
    end else begin
      tag_delay[0] <= tag_issue;
      for (int i = 1; i < READ_LATENCY; i++) begin
        tag_delay[i] <= tag_delay[i - 1];
      end
      if (!tag_delay[READ_LATENCY - 1].second) begin
        tap_data <= cir_rd_data[tag_delay[READ_LATENCY - 1].branch];
      end
      tag_data <= tag_delay[READ_LATENCY - 1];
    end
  end

  // Square the real part, then the imaginary part, from three partial
  // products of the byte halves
  assign square_in     = tag_data.second ? signed'(tap_data[31:16]) : signed'(tap_data[15:0]);
  assign square_high   = square_in[15:8];
  assign square_low    = square_in[7:0];
  assign high_product  = square_high * square_high;
  assign cross_product = square_high * signed'({1'b0, square_low});
  assign square_sum    = (33'(signed'({1'b0, part_high})) <<< 16) + (33'(part_cross) <<< 9) +
                         33'(signed'({1'b0, part_low}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_high  <= '0;
      part_cross <= '0;
      part_low   <= '0;
      tag_part   <= '0;
      square     <= '0;
      tag_square <= '0;
    end else begin
      part_high  <= 15'(high_product);
      part_cross <= cross_product;
      part_low   <= square_low * square_low;
      tag_part   <= tag_data;
      square     <= 31'(square_sum);
      tag_square <= tag_part;
    end
  end

  // Add the two squares, then the powers of the four branches at one offset
  assign total_next = partial + 34'(tap_power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_first <= '0;
      tap_power    <= '0;
      tag_power    <= '0;
      partial      <= '0;
      total        <= '0;
      total_valid  <= 1'b0;
      total_offset <= '0;
    end else begin
      square_first <= square;
      tap_power    <= tag_square.valid ? 32'(square_first) + 32'(square) : 32'd0;
      tag_power    <= tag_square;
      total_valid  <= 1'b0;
      if (tag_power.active && tag_power.second) begin
        if (tag_power.branch == 2'd0) begin
          partial <= 34'(tap_power);
        end else begin
          partial <= total_next;
        end
        if (tag_power.branch == 2'd3) begin
          total        <= total_next;
          total_valid  <= 1'b1;
          total_offset <= tag_power.offset;
        end
      end
    end
  end

  // Keep the largest sum, lowest offset on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_total    <= '0;
      best_offset   <= '0;
      last_compared <= 1'b0;
    end else begin
      last_compared <= 1'b0;
      if (total_valid) begin
        if (total_offset == 7'd0 || total > best_total) begin
          best_total  <= total;
          best_offset <= total_offset;
        end
        last_compared <= total_offset == 7'd127;
      end
    end
  end

endmodule
