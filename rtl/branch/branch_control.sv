// Branch sequencing

module branch_control (
  input  logic        clk,
  input  logic        rst_n,

  // window control at the pins
  input  logic        slot,
  input  logic        window_start,
  input  logic [1:0]  window_kind,
  input  logic        enable,
  input  logic        read_start,

  // unit events
  input  logic        window_end,
  input  logic        window_end_prs,
  input  logic        engine_done,
  input  logic        readout_finished,
  input  logic        prs_done,
  input  logic [10:0] prs_peak,

  // unit commands
  output logic        writer_allowed,
  output logic        engine_start,
  output logic        engine_inverse,
  output logic        readout_start,
  output logic        readout_stop,
  output logic        prs_start,
  output logic        abort,

  // impulse history halves
  output logic        frame,
  output logic        previous_valid,
  output logic [10:0] peak_previous,

  // status
  output logic        transform_done,
  output logic        overrun
);

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    WAIT,
    READOUT,
    PHASE
  } state_t;

  localparam logic [1:0] KIND_PRS   = 2'd1;
  localparam logic [1:0] KIND_GUARD = 2'd3;

  state_t     state;
  logic       symbol_prs;
  logic       start_event;
  logic       symbol_start;
  logic       abort_wait;
  logic       abort_read;
  logic       frame_start;
  logic [1:0] half_full;
  logic       copy_frame;

  assign start_event  = slot & window_start & enable & (window_kind != 2'd0);
  assign symbol_start = start_event & (window_kind != KIND_GUARD);
  assign frame_start  = slot & window_start & (window_kind == KIND_PRS);

  // End any work at a PRS or data window start. A guard window start ends
  // only a data symbol's wait or readout, and never the phase reference.
  assign abort_wait = start_event && (state == WAIT) && (!symbol_prs || window_kind != KIND_GUARD);
  assign abort_read = start_event && (state == READOUT);
  assign abort      = symbol_start;

  assign writer_allowed = (state == IDLE);
  assign engine_inverse = (state == PHASE);
  assign readout_stop   = abort_read;
  assign transform_done = (state == WAIT);

  // Run one window at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      symbol_prs     <= 1'b0;
      engine_start   <= 1'b0;
      readout_start  <= 1'b0;
      prs_start      <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      engine_start  <= 1'b0;
      readout_start <= 1'b0;
      prs_start     <= 1'b0;
      overrun       <= abort_wait | (abort_read & ~readout_finished);

      case (state)
        IDLE: begin
          if (window_end) begin
            state        <= FORWARD;
            symbol_prs   <= window_end_prs;
            engine_start <= 1'b1;
          end
        end
        FORWARD: begin
          if (engine_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (abort_wait) begin
            state <= IDLE;
          end else if (read_start) begin
            if (symbol_prs) begin
              state     <= PHASE;
              prs_start <= 1'b1;
            end else begin
              state         <= READOUT;
              readout_start <= 1'b1;
            end
          end
        end
        READOUT: begin
          if (abort_read || readout_finished) begin
            state <= IDLE;
          end
        end
        PHASE: begin
          if (prs_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Store the new window from its first sample
      if (symbol_start) begin
        state        <= IDLE;
        engine_start <= 1'b0;
      end
    end
  end

  // Toggle the history half at every PRS window start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame         <= 1'b1;
      half_full     <= '0;
      copy_frame    <= 1'b0;
      peak_previous <= '0;
    end else begin
      if (frame_start) begin
        frame             <= ~frame;
        half_full[~frame] <= 1'b0;
      end
      if (prs_start) begin
        copy_frame <= frame;
      end
      if (prs_done) begin
        half_full[copy_frame] <= 1'b1;
        peak_previous         <= prs_peak;
      end
    end
  end

  assign previous_valid = half_full[~frame];

endmodule
