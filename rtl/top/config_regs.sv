// Host registers and shadow configuration

module config_regs (
  input  logic               axi_clk,
  input  logic               axi_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,

  // access from the slave
  input  logic               write_enable,
  input  logic [5:0]         write_word,
  input  logic [31:0]        write_data,
  input  logic [3:0]         write_strobe,
  output logic               write_mapped,
  input  logic [5:0]         read_word,
  output logic [31:0]        read_data,
  output logic               read_mapped,

  // core-owned status
  input  logic               frame_lock,
  input  logic [2:0]         state,
  input  logic [3:0]         peak_count,
  input  logic               overrun,
  input  logic [3:0]         missed,
  input  logic signed [23:0] loop_corr,
  input  logic [10:0]        shared_peak,
  input  logic signed [8:0]  win_move,
  input  logic [15:0]        prs_cycles,
  input  logic [31:0]        peak_pwr [4],
  input  logic [10:0]        carriers,
  input  logic [15:0]        clip_count [4],

  // status clear request to the core
  output logic               clear_toggle,
  output logic [4:0]         clear_bits,

  // shadow configuration
  input  logic               shadow_load_ok,
  output logic               cfg_run,
  output logic [3:0]         cfg_mask,
  output logic               cfg_acq_gi,
  output logic               cfg_track,
  output logic signed [23:0] cfg_freq,
  output logic [4:0]         cfg_soft_shift,
  output logic [3:0]         cfg_null_thr
);

  localparam logic [5:0] WORD_ID         = 6'd0;
  localparam logic [5:0] WORD_CTRL       = 6'd1;
  localparam logic [5:0] WORD_FREQ       = 6'd2;
  localparam logic [5:0] WORD_SOFT       = 6'd3;
  localparam logic [5:0] WORD_NULL       = 6'd4;
  localparam logic [5:0] WORD_COMMIT     = 6'd5;
  localparam logic [5:0] WORD_STATUS     = 6'd6;
  localparam logic [5:0] WORD_LOOP       = 6'd7;
  localparam logic [5:0] WORD_PEAK       = 6'd8;
  localparam logic [5:0] WORD_PRS_CYCLES = 6'd9;
  localparam logic [5:0] WORD_PEAK_PWR0  = 6'd10;
  localparam logic [5:0] WORD_PEAK_PWR1  = 6'd11;
  localparam logic [5:0] WORD_PEAK_PWR2  = 6'd12;
  localparam logic [5:0] WORD_PEAK_PWR3  = 6'd13;
  localparam logic [5:0] WORD_CARRIERS   = 6'd14;
  localparam logic [5:0] WORD_CLIP01     = 6'd15;
  localparam logic [5:0] WORD_CLIP23     = 6'd16;

  localparam logic [23:0] BLOCK_CODE = 24'hDAB500;
  localparam logic [7:0]  REVISION   = 8'h02;

  // reset values of the configuration fields
  localparam logic        RESET_RUN    = 1'b0;
  localparam logic [3:0]  RESET_MASK   = 4'hF;
  localparam logic        RESET_ACQ_GI = 1'b0;
  localparam logic        RESET_TRACK  = 1'b0;
  localparam logic [23:0] RESET_FREQ   = 24'd0;
  localparam logic [4:0]  RESET_SHIFT  = 5'd8;
  localparam logic [3:0]  RESET_NULL   = 4'd4;

  // host registers
  logic        host_run;
  logic [3:0]  host_mask;
  logic        host_acq_gi;
  logic        host_track;
  logic [23:0] host_freq;
  logic [4:0]  host_shift;
  logic [3:0]  host_null;

  // committed set
  logic        commit_run;
  logic [3:0]  commit_mask;
  logic        commit_acq_gi;
  logic        commit_track;
  logic [23:0] commit_freq;
  logic [4:0]  commit_shift;
  logic [3:0]  commit_null;
  logic        commit_toggle;

  logic        commit_write;
  logic        status_write;
  logic [4:0]  status_clear;

  // core side of the commit
  logic        commit_seen;
  logic        commit_arrived;
  logic        load_pending;
  logic        pending_now;
  logic        shadow_load;

  assign write_mapped = write_word <= WORD_CLIP23;
  assign read_mapped  = read_word <= WORD_CLIP23;

  assign commit_write = write_enable & (write_word == WORD_COMMIT) & write_strobe[0] & write_data[0];
  assign status_write = write_enable & (write_word == WORD_STATUS);

  // pick the W1C bits under their byte strobes
  assign status_clear[0]   = write_strobe[0] & write_data[5];
  assign status_clear[2:1] = {2{write_strobe[0]}} & write_data[7:6];
  assign status_clear[4:3] = {2{write_strobe[1]}} & write_data[9:8];

  // host register writes
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      host_run    <= RESET_RUN;
      host_mask   <= RESET_MASK;
      host_acq_gi <= RESET_ACQ_GI;
      host_track  <= RESET_TRACK;
      host_freq   <= RESET_FREQ;
      host_shift  <= RESET_SHIFT;
      host_null   <= RESET_NULL;
    end else if (write_enable) begin
      case (write_word)
        WORD_CTRL: begin
          if (write_strobe[0]) begin
            host_run  <= write_data[0];
            host_mask <= write_data[7:4];
          end
          if (write_strobe[1]) begin
            host_acq_gi <= write_data[8];
            host_track  <= write_data[9];
          end
        end
        WORD_FREQ: begin
          if (write_strobe[0]) host_freq[7:0]   <= write_data[7:0];
          if (write_strobe[1]) host_freq[15:8]  <= write_data[15:8];
          if (write_strobe[2]) host_freq[23:16] <= write_data[23:16];
        end
        WORD_SOFT: begin
          if (write_strobe[0]) host_shift <= write_data[4:0];
        end
        WORD_NULL: begin
          if (write_strobe[0]) host_null <= write_data[3:0];
        end
        default: ;
      endcase
    end
  end

  // copy every field in one edge on commit
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      commit_run    <= RESET_RUN;
      commit_mask   <= RESET_MASK;
      commit_acq_gi <= RESET_ACQ_GI;
      commit_track  <= RESET_TRACK;
      commit_freq   <= RESET_FREQ;
      commit_shift  <= RESET_SHIFT;
      commit_null   <= RESET_NULL;
      commit_toggle <= 1'b0;
    end else if (commit_write) begin
      commit_run    <= host_run;
      commit_mask   <= host_mask;
      commit_acq_gi <= host_acq_gi;
      commit_track  <= host_track;
      commit_freq   <= host_freq;
      commit_shift  <= host_shift;
      commit_null   <= host_null;
      commit_toggle <= ~commit_toggle;
    end
  end

  // pass W1C requests to the core as a toggle and a mask
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      clear_toggle <= 1'b0;
      clear_bits   <= '0;
    end else if (status_write) begin
      clear_toggle <= ~clear_toggle;
      clear_bits   <= status_clear;
    end
  end

  // Detect the commit in the core cycle after the AXI edge that made it.
  // The clocks are synchronous, so the toggle is sampled without a
  // synchronizer, and an AXI reset masks the toggle's return to 0.
  assign commit_arrived = (commit_toggle ^ commit_seen) & axi_rst_n;
  assign pending_now    = load_pending | commit_arrived;
  assign shadow_load    = pending_now & shadow_load_ok & axi_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_seen  <= 1'b0;
      load_pending <= 1'b1;
    end else begin
      commit_seen  <= commit_toggle;
      load_pending <= pending_now & ~shadow_load & axi_rst_n;
    end
  end

  // load the shadow copies
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_run        <= RESET_RUN;
      cfg_mask       <= RESET_MASK;
      cfg_acq_gi     <= RESET_ACQ_GI;
      cfg_track      <= RESET_TRACK;
      cfg_freq       <= RESET_FREQ;
      cfg_soft_shift <= RESET_SHIFT;
      cfg_null_thr   <= RESET_NULL;
    end else if (shadow_load) begin
      cfg_run        <= commit_run;
      cfg_mask       <= commit_mask;
      cfg_acq_gi     <= commit_acq_gi;
      cfg_track      <= commit_track;
      cfg_freq       <= commit_freq;
      cfg_soft_shift <= commit_shift;
      cfg_null_thr   <= commit_null;
    end
  end

  // Read mux. The core's values come straight from its flops because both
  // clocks share one source. The pending flag is set in core reset but must
  // read 0 there like the rest of STATUS.
  always_comb begin
    read_data = '0;
    case (read_word)
      WORD_ID:         read_data = {BLOCK_CODE, REVISION};
      WORD_CTRL:       read_data = {22'd0, host_track, host_acq_gi, host_mask, 3'd0, host_run};
      WORD_FREQ:       read_data = {8'd0, host_freq};
      WORD_SOFT:       read_data = {27'd0, host_shift};
      WORD_NULL:       read_data = {28'd0, host_null};
      WORD_STATUS:     read_data = {16'd0, peak_count, 2'd0, missed, overrun,
                                    load_pending & core_rst_n, state, frame_lock};
      WORD_LOOP:       read_data = {8'd0, loop_corr};
      WORD_PEAK:       read_data = {7'd0, win_move, 5'd0, shared_peak};
      WORD_PRS_CYCLES: read_data = {16'd0, prs_cycles};
      WORD_PEAK_PWR0:  read_data = peak_pwr[0];
      WORD_PEAK_PWR1:  read_data = peak_pwr[1];
      WORD_PEAK_PWR2:  read_data = peak_pwr[2];
      WORD_PEAK_PWR3:  read_data = peak_pwr[3];
      WORD_CARRIERS:   read_data = {21'd0, carriers};
      WORD_CLIP01:     read_data = {clip_count[1], clip_count[0]};
      WORD_CLIP23:     read_data = {clip_count[3], clip_count[2]};
      default:         read_data = '0;
    endcase
  end

endmodule
