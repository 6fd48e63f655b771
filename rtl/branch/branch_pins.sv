// Branch pin registers

module branch_pins (
  input  logic               clk,
  input  logic               rst_n,

  // inputs at the pins
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic               smp_valid,
  input  logic signed [23:0] ctl_freq,
  input  logic               ctl_enable,
  input  logic               ctl_slot,
  input  logic               ctl_win_start,
  input  logic        [1:0]  ctl_sym_kind,
  input  logic        [10:0] ctl_slope,
  input  logic signed [11:0] ctl_win_shift,
  input  logic        [3:0]  ctl_null_thr,
  input  logic               ctl_rd_start,
  input  logic               ctl_rd_en,
  input  logic               cir_rd_en,
  input  logic        [7:0]  cir_rd_addr,

  // inputs to the core
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output logic               sample_valid,
  output logic signed [23:0] freq,
  output logic               enable,
  output logic               slot,
  output logic               window_start,
  output logic        [1:0]  window_kind,
  output logic        [10:0] slope,
  output logic signed [11:0] window_shift,
  output logic        [3:0]  null_threshold,
  output logic               read_start,
  output logic               read_enable,
  output logic               history_read,
  output logic        [7:0]  history_address,

  // outputs of the core
  input  logic signed [15:0] carrier_re,
  input  logic signed [15:0] carrier_im,
  input  logic               carrier_valid,
  input  logic               carrier_first,
  input  logic        [10:0] peak_position,
  input  logic        [31:0] peak_power,
  input  logic        [10:0] first_path,
  input  logic signed [31:0] f2f_re,
  input  logic signed [31:0] f2f_im,
  input  logic               impulse_done,
  input  logic signed [31:0] guard_re,
  input  logic signed [31:0] guard_im,
  input  logic               guard_done,
  input  logic        [31:0] history_data,
  input  logic               history_valid,
  input  logic               null_end,
  input  logic               transform_done,
  input  logic               overrun,
  input  logic               missed,

  // outputs at the pins
  output logic signed [15:0] wc_re,
  output logic signed [15:0] wc_im,
  output logic               wc_valid,
  output logic               wc_first,
  output logic        [10:0] cir_peak_pos,
  output logic        [31:0] cir_peak_pwr,
  output logic        [10:0] cir_peak_first,
  output logic signed [31:0] cir_f2f_re,
  output logic signed [31:0] cir_f2f_im,
  output logic               cir_done,
  output logic signed [31:0] cir_gi_re,
  output logic signed [31:0] cir_gi_im,
  output logic               cir_gi_done,
  output logic        [31:0] cir_rd_data,
  output logic               sts_null_end,
  output logic               sts_xf_done,
  output logic               sts_overrun,
  output logic               sts_missed
);

  // Register inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i        <= '0;
      sample_q        <= '0;
      sample_valid    <= 1'b0;
      freq            <= '0;
      enable          <= 1'b0;
      slot            <= 1'b0;
      window_start    <= 1'b0;
      window_kind     <= '0;
      slope           <= '0;
      window_shift    <= '0;
      null_threshold  <= '0;
      read_start      <= 1'b0;
      read_enable     <= 1'b0;
      history_read    <= 1'b0;
      history_address <= '0;
    end else begin
      sample_i        <= smp_i;
      sample_q        <= smp_q;
      sample_valid    <= smp_valid;
      freq            <= ctl_freq;
      enable          <= ctl_enable;
      slot            <= ctl_slot;
      window_start    <= ctl_win_start;
      window_kind     <= ctl_sym_kind;
      slope           <= ctl_slope;
      window_shift    <= ctl_win_shift;
      null_threshold  <= ctl_null_thr;
      read_start      <= ctl_rd_start;
      read_enable     <= ctl_rd_en;
      history_read    <= cir_rd_en;
      history_address <= cir_rd_addr;
    end
  end

  // Register pulses and levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_valid     <= 1'b0;
      wc_first     <= 1'b0;
      cir_done     <= 1'b0;
      cir_gi_done  <= 1'b0;
      sts_null_end <= 1'b0;
      sts_xf_done  <= 1'b0;
      sts_overrun  <= 1'b0;
      sts_missed   <= 1'b0;
    end else begin
      wc_valid     <= carrier_valid;
      wc_first     <= carrier_first;
      cir_done     <= impulse_done;
      cir_gi_done  <= guard_done;
      sts_null_end <= null_end;
      sts_xf_done  <= transform_done;
      sts_overrun  <= overrun;
      sts_missed   <= missed;
    end
  end

  // Hold carriers and results until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_re          <= '0;
      wc_im          <= '0;
      cir_peak_pos   <= '0;
      cir_peak_pwr   <= '0;
      cir_peak_first <= '0;
      cir_f2f_re     <= '0;
      cir_f2f_im     <= '0;
      cir_gi_re      <= '0;
      cir_gi_im      <= '0;
      cir_rd_data    <= '0;
    end else begin
      if (carrier_valid) begin
        wc_re <= carrier_re;
        wc_im <= carrier_im;
      end
      if (impulse_done) begin
        cir_peak_pos   <= peak_position;
        cir_peak_pwr   <= peak_power;
        cir_peak_first <= first_path;
        cir_f2f_re     <= f2f_re;
        cir_f2f_im     <= f2f_im;
      end
      if (guard_done) begin
        cir_gi_re <= guard_re;
        cir_gi_im <= guard_im;
      end
      if (history_valid) begin
        cir_rd_data <= history_data;
      end
    end
  end

endmodule
