// DAB branch partition

module dab_branch #(
  parameter int BFLY_COUNT = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // samples from the top's port registers
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic               smp_valid,

  // control from the top's timebase and alignment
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

  // weighted carriers to the combiner
  output logic signed [15:0] wc_re,
  output logic signed [15:0] wc_im,
  output logic               wc_valid,
  output logic               wc_first,

  // impulse and guard-correlation results
  output logic        [10:0] cir_peak_pos,
  output logic        [31:0] cir_peak_pwr,
  output logic        [10:0] cir_peak_first,
  output logic signed [31:0] cir_f2f_re,
  output logic signed [31:0] cir_f2f_im,
  output logic               cir_done,
  output logic signed [31:0] cir_gi_re,
  output logic signed [31:0] cir_gi_im,
  output logic               cir_gi_done,
  input  logic               cir_rd_en,
  input  logic        [7:0]  cir_rd_addr,
  output logic        [31:0] cir_rd_data,

  // status
  output logic               sts_null_end,
  output logic               sts_xf_done,
  output logic               sts_overrun,
  output logic               sts_missed,

  // scan
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic        [1:0]  scan_in,
  output logic        [1:0]  scan_out
);

  // Pin side signals
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_valid;
  logic signed [23:0] freq;
  logic               enable;
  logic               slot;
  logic               window_start;
  logic        [1:0]  window_kind;
  logic        [10:0] slope;
  logic signed [11:0] window_shift;
  logic        [3:0]  null_threshold;
  logic               read_start;
  logic               read_enable;
  logic               history_read;
  logic        [7:0]  history_address;
  logic               history_valid;

  // Sample path
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
  logic               x_valid;
  logic               missed;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic               y_valid;
  logic signed [15:0] slope_cos1;
  logic signed [15:0] slope_sin1;
  logic signed [15:0] slope_cos2;
  logic signed [15:0] slope_sin2;
  logic               null_end;

  // Symbol writer
  logic               writer_allowed;
  logic               writer_request;
  logic               writer_write;
  logic               writer_select;
  logic        [8:0]  writer_address;
  logic        [63:0] writer_wdata;
  logic        [63:0] writer_wmask;
  logic               window_end;
  logic               window_end_prs;
  logic signed [31:0] guard_re;
  logic signed [31:0] guard_im;
  logic               guard_done;

  // Sequencing
  logic               control_engine_start;
  logic               engine_inverse;
  logic               readout_start;
  logic               readout_stop;
  logic               prs_start;
  logic               abort;
  logic               frame;
  logic               previous_valid;
  logic        [10:0] peak_previous;
  logic               transform_done;
  logic               overrun;

  // Transform engine
  logic               engine_clk;
  logic               engine_start;
  logic               engine_busy;
  logic               engine_done;
  logic        [1:0]  engine_cs;
  logic        [1:0]  engine_we;
  logic        [8:0]  engine_address [2];
  logic        [63:0] engine_wdata [2];
  logic        [10:0] engine_peak_position;
  logic        [31:0] engine_peak_power;

  // Phase-reference unit
  logic               prs_clk;
  logic               prs_busy;
  logic               prs_done;
  logic               prs_request;
  logic               prs_write;
  logic               prs_select;
  logic        [8:0]  prs_address;
  logic        [63:0] prs_wdata;
  logic        [63:0] prs_wmask;
  logic               weight_write;
  logic        [8:0]  weight_write_address;
  logic        [63:0] weight_wdata;
  logic        [63:0] weight_wmask;
  logic               impulse_request;
  logic               impulse_write;
  logic        [7:0]  impulse_address;
  logic        [31:0] impulse_wdata;
  logic               prs_engine_start;
  logic               prs_carrier_valid;
  logic               prs_carrier_first;
  logic signed [15:0] prs_x_re;
  logic signed [15:0] prs_x_im;
  logic signed [9:0]  prs_w_re;
  logic signed [9:0]  prs_w_im;
  logic        [10:0] peak_position;
  logic        [31:0] peak_power;
  logic        [10:0] first_path;
  logic signed [31:0] f2f_re;
  logic signed [31:0] f2f_im;

  // Weighting and readout
  logic               weighting_clk;
  logic               readout_busy;
  logic               readout_finished;
  logic               readout_request;
  logic               readout_select;
  logic        [8:0]  readout_address;
  logic               weight_read;
  logic        [8:0]  weight_read_address;
  logic signed [15:0] carrier_re;
  logic signed [15:0] carrier_im;
  logic               carrier_valid;
  logic               carrier_first;

  // Memories
  logic        [1:0]  bank_cs;
  logic        [1:0]  bank_we;
  logic        [8:0]  bank_address [2];
  logic        [63:0] bank_wdata [2];
  logic        [63:0] bank_wmask [2];
  logic        [63:0] bank_rdata [2];
  logic               weight_cs;
  logic               weight_we;
  logic        [8:0]  weight_address;
  logic        [63:0] weight_rdata;
  logic               impulse_cs;
  logic               impulse_we;
  logic        [7:0]  impulse_bank_address;
  logic        [31:0] impulse_rdata;

  // Pin registers
  branch_pins u_pins (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_valid       (smp_valid),
    .ctl_freq        (ctl_freq),
    .ctl_enable      (ctl_enable),
    .ctl_slot        (ctl_slot),
    .ctl_win_start   (ctl_win_start),
    .ctl_sym_kind    (ctl_sym_kind),
    .ctl_slope       (ctl_slope),
    .ctl_win_shift   (ctl_win_shift),
    .ctl_null_thr    (ctl_null_thr),
    .ctl_rd_start    (ctl_rd_start),
    .ctl_rd_en       (ctl_rd_en),
    .cir_rd_en       (cir_rd_en),
    .cir_rd_addr     (cir_rd_addr),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .freq            (freq),
    .enable          (enable),
    .slot            (slot),
    .window_start    (window_start),
    .window_kind     (window_kind),
    .slope           (slope),
    .window_shift    (window_shift),
    .null_threshold  (null_threshold),
    .read_start      (read_start),
    .read_enable     (read_enable),
    .history_read    (history_read),
    .history_address (history_address),
    .carrier_re      (carrier_re),
    .carrier_im      (carrier_im),
    .carrier_valid   (carrier_valid),
    .carrier_first   (carrier_first),
    .peak_position   (peak_position),
    .peak_power      (peak_power),
    .first_path      (first_path),
    .f2f_re          (f2f_re),
    .f2f_im          (f2f_im),
    .impulse_done    (prs_done),
    .guard_re        (guard_re),
    .guard_im        (guard_im),
    .guard_done      (guard_done),
    .history_data    (impulse_rdata),
    .history_valid   (history_valid),
    .null_end        (null_end),
    .transform_done  (transform_done),
    .overrun         (overrun),
    .missed          (missed),
    .wc_re           (wc_re),
    .wc_im           (wc_im),
    .wc_valid        (wc_valid),
    .wc_first        (wc_first),
    .cir_peak_pos    (cir_peak_pos),
    .cir_peak_pwr    (cir_peak_pwr),
    .cir_peak_first  (cir_peak_first),
    .cir_f2f_re      (cir_f2f_re),
    .cir_f2f_im      (cir_f2f_im),
    .cir_done        (cir_done),
    .cir_gi_re       (cir_gi_re),
    .cir_gi_im       (cir_gi_im),
    .cir_gi_done     (cir_gi_done),
    .cir_rd_data     (cir_rd_data),
    .sts_null_end    (sts_null_end),
    .sts_xf_done     (sts_xf_done),
    .sts_overrun     (sts_overrun),
    .sts_missed      (sts_missed)
  );

  // Rotator and null detector
  freq_rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .slot         (slot),
    .freq         (freq),
    .enable       (enable),
    .slope        (slope),
    .x_re         (x_re),
    .x_im         (x_im),
    .x_valid      (x_valid),
    .missed       (missed),
    .y_re         (y_re),
    .y_im         (y_im),
    .y_valid      (y_valid),
    .slope_cos1   (slope_cos1),
    .slope_sin1   (slope_sin1),
    .slope_cos2   (slope_cos2),
    .slope_sin2   (slope_sin2)
  );

  null_detector u_null (
    .clk       (clk),
    .rst_n     (rst_n),
    .x_re      (x_re),
    .x_im      (x_im),
    .x_valid   (x_valid),
    .threshold (null_threshold),
    .null_end  (null_end)
  );

  // Symbol writer
  symbol_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot           (slot),
    .window_start   (window_start),
    .window_kind    (window_kind),
    .enable         (enable),
    .allowed        (writer_allowed),
    .y_re           (y_re),
    .y_im           (y_im),
    .y_valid        (y_valid),
    .bank_request   (writer_request),
    .bank_write     (writer_write),
    .bank_select    (writer_select),
    .bank_address   (writer_address),
    .bank_wdata     (writer_wdata),
    .bank_wmask     (writer_wmask),
    .bank_rdata     (bank_rdata),
    .window_end     (window_end),
    .window_end_prs (window_end_prs),
    .guard_re       (guard_re),
    .guard_im       (guard_im),
    .guard_done     (guard_done)
  );

  // Sequencing
  branch_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .window_start     (window_start),
    .window_kind      (window_kind),
    .enable           (enable),
    .read_start       (read_start),
    .window_end       (window_end),
    .window_end_prs   (window_end_prs),
    .engine_done      (engine_done),
    .readout_finished (readout_finished),
    .prs_done         (prs_done),
    .prs_peak         (peak_position),
    .writer_allowed   (writer_allowed),
    .engine_start     (control_engine_start),
    .engine_inverse   (engine_inverse),
    .readout_start    (readout_start),
    .readout_stop     (readout_stop),
    .prs_start        (prs_start),
    .abort            (abort),
    .frame            (frame),
    .previous_valid   (previous_valid),
    .peak_previous    (peak_previous),
    .transform_done   (transform_done),
    .overrun          (overrun)
  );

  // Transform engine on its own gated clock. The clock also runs at an
  // abort, which may fall in the cycle of a done pulse that it cancels.
  assign engine_start = control_engine_start | prs_engine_start;

  clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (engine_start | engine_busy | engine_done | abort),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  fft_engine #(
    .BFLY_COUNT (BFLY_COUNT)
  ) u_engine (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .start      (engine_start),
    .inverse    (engine_inverse),
    .abort      (abort),
    .busy       (engine_busy),
    .done       (engine_done),
    .bank_cs    (engine_cs),
    .bank_we    (engine_we),
    .bank_addr  (engine_address),
    .bank_wdata (engine_wdata),
    .bank_rdata (bank_rdata),
    .peak_pos   (engine_peak_position),
    .peak_pwr   (engine_peak_power)
  );

  // Phase-reference unit on its own gated clock
  clock_gate u_gate_prs (
    .clk         (clk),
    .enable      (prs_start | prs_busy),
    .test_enable (scan_en),
    .gated_clk   (prs_clk)
  );

  prs_unit u_prs (
    .clk                  (prs_clk),
    .rst_n                (rst_n),
    .start                (prs_start),
    .abort                (abort),
    .busy                 (prs_busy),
    .done                 (prs_done),
    .frame                (frame),
    .previous_valid       (previous_valid),
    .peak_previous        (peak_previous),
    .window_shift         (window_shift),
    .slope_cos1           (slope_cos1),
    .slope_sin1           (slope_sin1),
    .slope_cos2           (slope_cos2),
    .slope_sin2           (slope_sin2),
    .bank_request         (prs_request),
    .bank_write           (prs_write),
    .bank_select          (prs_select),
    .bank_address         (prs_address),
    .bank_wdata           (prs_wdata),
    .bank_wmask           (prs_wmask),
    .bank_rdata           (bank_rdata),
    .weight_write         (weight_write),
    .weight_address       (weight_write_address),
    .weight_wdata         (weight_wdata),
    .weight_wmask         (weight_wmask),
    .impulse_request      (impulse_request),
    .impulse_write        (impulse_write),
    .impulse_address      (impulse_address),
    .impulse_wdata        (impulse_wdata),
    .impulse_rdata        (impulse_rdata),
    .engine_start         (prs_engine_start),
    .engine_done          (engine_done),
    .engine_peak_position (engine_peak_position),
    .engine_peak_power    (engine_peak_power),
    .carrier_valid        (prs_carrier_valid),
    .carrier_first        (prs_carrier_first),
    .carrier_x_re         (prs_x_re),
    .carrier_x_im         (prs_x_im),
    .carrier_w_re         (prs_w_re),
    .carrier_w_im         (prs_w_im),
    .peak_position        (peak_position),
    .peak_power           (peak_power),
    .first_path           (first_path),
    .f2f_re               (f2f_re),
    .f2f_im               (f2f_im)
  );

  // Weighting and readout on its own gated clock
  clock_gate u_gate_weighting (
    .clk         (clk),
    .enable      (readout_start | readout_busy | prs_carrier_valid),
    .test_enable (scan_en),
    .gated_clk   (weighting_clk)
  );

  carrier_readout u_readout (
    .clk            (weighting_clk),
    .rst_n          (rst_n),
    .start          (readout_start),
    .stop           (readout_stop),
    .read_enable    (read_enable),
    .finished       (readout_finished),
    .busy           (readout_busy),
    .bank_request   (readout_request),
    .bank_select    (readout_select),
    .bank_address   (readout_address),
    .bank_rdata     (bank_rdata),
    .weight_request (weight_read),
    .weight_address (weight_read_address),
    .weight_rdata   (weight_rdata),
    .prs_valid      (prs_carrier_valid),
    .prs_first      (prs_carrier_first),
    .prs_x_re       (prs_x_re),
    .prs_x_im       (prs_x_im),
    .prs_w_re       (prs_w_re),
    .prs_w_im       (prs_w_im),
    .carrier_re     (carrier_re),
    .carrier_im     (carrier_im),
    .carrier_valid  (carrier_valid),
    .carrier_first  (carrier_first)
  );

  // Memory access
  bank_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .engine_busy          (engine_busy),
    .engine_cs            (engine_cs),
    .engine_we            (engine_we),
    .engine_address       (engine_address),
    .engine_wdata         (engine_wdata),
    .prs_request          (prs_request),
    .prs_write            (prs_write),
    .prs_select           (prs_select),
    .prs_address          (prs_address),
    .prs_wdata            (prs_wdata),
    .prs_wmask            (prs_wmask),
    .readout_request      (readout_request),
    .readout_select       (readout_select),
    .readout_address      (readout_address),
    .writer_request       (writer_request),
    .writer_write         (writer_write),
    .writer_select        (writer_select),
    .writer_address       (writer_address),
    .writer_wdata         (writer_wdata),
    .writer_wmask         (writer_wmask),
    .bank_cs              (bank_cs),
    .bank_we              (bank_we),
    .bank_address         (bank_address),
    .bank_wdata           (bank_wdata),
    .bank_wmask           (bank_wmask),
    .weight_write         (weight_write),
    .weight_write_address (weight_write_address),
    .weight_read          (weight_read),
    .weight_read_address  (weight_read_address),
    .weight_cs            (weight_cs),
    .weight_we            (weight_we),
    .weight_address       (weight_address),
    .impulse_request      (impulse_request),
    .impulse_write        (impulse_write),
    .impulse_address      (impulse_address),
    .history_read         (history_read),
    .history_address      (history_address),
    .impulse_cs           (impulse_cs),
    .impulse_we           (impulse_we),
    .impulse_bank_address (impulse_bank_address),
    .history_valid        (history_valid)
  );

  sram_512x64 u_sym0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_cs[0]),
    .we      (bank_we[0]),
    .addr    (bank_address[0]),
    .wdata   (bank_wdata[0]),
    .wmask   (bank_wmask[0]),
    .rdata   (bank_rdata[0])
  );

  sram_512x64 u_sym1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_cs[1]),
    .we      (bank_we[1]),
    .addr    (bank_address[1]),
    .wdata   (bank_wdata[1]),
    .wmask   (bank_wmask[1]),
    .rdata   (bank_rdata[1])
  );

  sram_512x64 u_weights (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (weight_cs),
    .we      (weight_we),
    .addr    (weight_address),
    .wdata   (weight_wdata),
    .wmask   (weight_wmask),
    .rdata   (weight_rdata)
  );

  sram_256x32 u_impulse (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (impulse_cs),
    .we      (impulse_we),
    .addr    (impulse_bank_address),
    .wdata   (impulse_wdata),
    .wmask   ('1),
    .rdata   (impulse_rdata)
  );

  // Leave the chains to the flow
  assign scan_out = '0;

endmodule
