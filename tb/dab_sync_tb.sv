// DAB synchronizer top-level testbench

`timescale 1ns / 1ps

module dab_sync_tb;

  /* verilator lint_off PROCASSINIT */

  // frame and slot numbers
  localparam int SLOT_CYCLES = 57;
  localparam int CARRIERS = 1536;
  localparam longint SYMBOL_CYCLES = 145464;
  localparam int NULL_END_T = 2688;
  localparam int PRS_LAST_T = 3128 + 2047;
  localparam int WINDOW_T = 3128;
  localparam int SYMBOL_SLOTS = 2552;
  localparam int GUARD_CYCLES = 28728;

  // memory depths and limits
  localparam int SAMPLE_DEPTH = 1 << 20;
  localparam int SOFT_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 64;
  localparam int SYMBOL_DEPTH = 1024;
  localparam int TIMED_DEPTH = 64;
  localparam int CLIP_HISTORY = 256;
  localparam int PRINTED_MISMATCHES = 10;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_FREQ = 8'h08;
  localparam logic [7:0] REG_SOFT = 8'h0C;
  localparam logic [7:0] REG_NULL = 8'h10;
  localparam logic [7:0] REG_COMMIT = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_LOOP = 8'h1C;
  localparam logic [7:0] REG_PEAK = 8'h20;
  localparam logic [7:0] REG_PRS_CYCLES = 8'h24;
  localparam logic [7:0] REG_PEAK_PWR0 = 8'h28;
  localparam logic [7:0] REG_CARRIERS = 8'h38;
  localparam logic [7:0] REG_CLIP01 = 8'h3C;
  localparam logic [7:0] REG_CLIP23 = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'hDAB50002;

  // STATUS fields
  localparam int STATUS_LOAD_PENDING = 4;
  localparam int STATUS_OVERRUN = 5;

  // timed writes and polls of the long cases
  localparam int WRITE_OFFSET_CYCLES = 28;
  localparam int POLL_SLOTS = 400;
  localparam int PRS_CYCLES_LIMIT = 28728;

  // sink modes
  localparam int SINK_HIGH = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic [11:0] smp0_i;
  logic [11:0] smp0_q;
  logic        smp0_valid = 1'b0;
  logic [11:0] smp1_i;
  logic [11:0] smp1_q;
  logic        smp1_valid = 1'b0;
  logic [11:0] smp2_i;
  logic [11:0] smp2_q;
  logic        smp2_valid = 1'b0;
  logic [11:0] smp3_i;
  logic [11:0] smp3_q;
  logic        smp3_valid = 1'b0;
  logic [15:0] sb_data;
  logic        sb_valid;
  logic        sb_ready = 1'b0;
  logic        sym_strobe;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dab_sync dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .smp0_i        (smp0_i),
    .smp0_q        (smp0_q),
    .smp0_valid    (smp0_valid),
    .smp1_i        (smp1_i),
    .smp1_q        (smp1_q),
    .smp1_valid    (smp1_valid),
    .smp2_i        (smp2_i),
    .smp2_q        (smp2_q),
    .smp2_valid    (smp2_valid),
    .smp3_i        (smp3_i),
    .smp3_q        (smp3_q),
    .smp3_valid    (smp3_valid),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sym_strobe    (sym_strobe),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control state is set where it is declared, because a random start
  // fills every variable without an initial value.

  // run settings
  string test_name;
  string case_name;
  string case_dir;
  string case_root;
  string restart_case;
  int unsigned seed;
  int unsigned random_state;
  real period_ns;
  int errors = 0;
  int error_limit = 40;
  int beat_mismatches = 0;
  longint cycle = 0;
  longint watchdog_limit = 64'h7FFFFFFFFFFFFFFF;

  // case data
  logic [100:0] sample_mem [0:SAMPLE_DEPTH-1];
  logic [20:0] soft_mem [0:SOFT_DEPTH-1];
  logic [40:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [32:0] mask_mem [0:EXPECT_DEPTH-1];
  logic [32:0] config_mem [0:3];
  int sample_count;
  int soft_count;
  int expect_count;
  int case_symbols;
  logic [31:0] config_ctrl;
  logic [31:0] config_freq;
  logic [31:0] config_soft;
  logic [31:0] config_null;
  int reference_branch;
  logic [72:0] write_mem [0:TIMED_DEPTH-1];
  logic [104:0] check_mem [0:TIMED_DEPTH-1];
  logic [4:0] hard_mem [0:SOFT_DEPTH-1];
  int write_count;
  int check_count;
  int hard_count;

  // sample stream
  bit stream_on = 1'b0;
  bit stream_tail;
  longint stream_base;
  longint stream_next_edge;
  int stream_line;
  logic [99:0] tail_line;
  int drop_branch = -1;
  int drop_slot;
  int clip_from [4] = '{-1, -1, -1, -1};
  logic [99:0] clip_lines [int];
  longint burst_from = 0;
  longint burst_to = -1;
  logic [99:0] burst_line;

  // sink and scoreboard
  int sink_mode;
  bit sink_checks = 1'b0;
  bit sink_hold = 1'b0;
  longint sink_hold_until = 0;
  int short_stall_symbols;
  int random_ready_symbols;
  int stall_count;
  int stall_symbol [0:7];
  int stall_position [0:7];
  int stall_length [0:7];
  bit offered_last = 1'b0;
  logic [16:0] offered_value;
  int expect_index;
  int beat_total;
  int symbol_seen;
  int beat_position;
  longint strobe_edge [0:SYMBOL_DEPTH-1];
  longint last_beat_edge [0:SYMBOL_DEPTH-1];
  int symbol_beats [0:SYMBOL_DEPTH-1];
  bit overrun_allowed;
  bit overrun_seen;
  int overrun_cut;
  int zero_symbol;
  longint sb_quiet_from = 64'h7FFFFFFFFFFFFFFF;
  longint sb_quiet_to = 0;
  longint axi_quiet_from = 64'h7FFFFFFFFFFFFFFF;
  longint axi_quiet_to = 0;
  longint core_reset_from = 64'h7FFFFFFFFFFFFFFF;
  longint core_reset_to = 0;

  // figures of each symbol and the states seen by polling
  longint symbol_magnitude [0:SYMBOL_DEPTH-1];
  int symbol_limits [0:SYMBOL_DEPTH-1];
  int symbol_decisions [0:SYMBOL_DEPTH-1];
  int symbol_agree [0:SYMBOL_DEPTH-1];
  string state_history;
  string state_letter;
  bit overrun_polled;
  int check_groups;
  logic [31:0] check_group_values [0:TIMED_DEPTH-1][0:6];

  // shift clock, 25 MHz
  localparam real SCAN_PERIOD_NS = 40.0;
  bit scan_run = 1'b0;

  // AXI bookkeeping
  bit axi_strict;
  longint read_sample_edge;
  longint write_effect_edge;

  // error reporting
  function automatic void finish_bench();
    if (beat_mismatches > PRINTED_MISMATCHES)
      $display("note: %0d soft-bit beats differed in all, only the first %0d are printed", beat_mismatches, PRINTED_MISMATCHES);
    $display("test %s finished at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endfunction

  function automatic void report_error(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge clk_core) begin
    if (errors >= error_limit) begin
      $display("error limit reached");
      finish_bench();
    end
  end

  function automatic void check_value(input string label, input logic [31:0] got, input logic [31:0] expected,
                                      input logic [31:0] mask);
    if ((got & mask) !== (expected & mask))
      report_error($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", label, got, expected, mask));
  endfunction

  // draw a random word
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // generate the clocks
  initial begin
    period_ns = 8.566;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns given, using %f ns", period_ns);
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // toggle scan_clk only while a test asks for it
  initial begin
    forever begin
      wait (scan_run);
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  // stop a run that hangs
  always @(posedge clk_core) begin
    if (cycle >= watchdog_limit) begin
      report_error($sformatf("watchdog expired at cycle %0d", cycle));
      finish_bench();
    end
  end

  // drive one line of samples
  task automatic drive_samples(input logic [99:0] line);
    {smp0_valid, smp0_i, smp0_q} = line[24:0];
    {smp1_valid, smp1_i, smp1_q} = line[49:25];
    {smp2_valid, smp2_i, smp2_q} = line[74:50];
    {smp3_valid, smp3_i, smp3_q} = line[99:75];
  endtask

  function automatic bit full_scale(input logic [11:0] part);
    return part === 12'h800 || part === 12'h7FF;
  endfunction

  // step through the four full-scale codes, one part at a time
  function automatic logic [24:0] full_scale_field(input int line);
    case (line % 4)
      0: return {1'b1, 12'h800, 12'h000};
      1: return {1'b1, 12'h7FF, 12'h000};
      2: return {1'b1, 12'h000, 12'h800};
      default: return {1'b1, 12'h000, 12'h7FF};
    endcase
  endfunction

  // stream one line of samples a slot
  /* verilator lint_off BLKSEQ */
  always @(negedge clk_core) begin : stream
    logic [99:0] line;
    if (stream_on && cycle + 1 == stream_next_edge) begin
      if (stream_line < sample_count)
        line = sample_mem[stream_line][99:0];
      else if (stream_tail)
        line = tail_line;
      else
        line = '0;
      for (int b = 0; b < 4; b++)
        if (clip_from[b] >= 0 && stream_line >= clip_from[b])
          line[25 * b +: 25] = full_scale_field(stream_line);
      if (clip_lines.exists(stream_line))
        line = clip_lines[stream_line];
      if (stream_line == drop_slot && drop_branch >= 0)
        line[25 * drop_branch + 24] = 1'b0;
      drive_samples(line);
      stream_line++;
      stream_next_edge += longint'(SLOT_CYCLES);
    end else if (cycle + 1 >= burst_from && cycle + 1 <= burst_to) begin
      drive_samples(burst_line);
    end else begin
      smp0_valid = 1'b0;
      smp1_valid = 1'b0;
      smp2_valid = 1'b0;
      smp3_valid = 1'b0;
    end
  end

  task automatic start_stream(input longint first_edge);
    stream_base = first_edge;
    stream_next_edge = first_edge;
    stream_line = 0;
    stream_on = 1'b1;
  endtask

  // choose sb_ready for the coming edge
  function automatic bit sink_ready_choice();
    int symbol;
    symbol = symbol_seen > 0 ? symbol_seen - 1 : 0;
    if (sink_hold || cycle + 1 < sink_hold_until)
      return 1'b0;
    if (sink_mode == SINK_RANDOM || (sink_mode == SINK_STALLS && symbol < 32 && random_ready_symbols[symbol]))
      return 1'((random_next() >> 16) & 1);
    if (sink_mode == SINK_STALLS && symbol < 32 && short_stall_symbols[symbol] && random_next() % 16 == 0) begin
      sink_hold_until = cycle + 2 + longint'(random_next()) % 24;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // score one beat taken at the coming edge
  function automatic void take_beat(input logic [16:0] got);
    logic [16:0] expected;
    longint edge_now;
    int symbol;
    int soft_re;
    int soft_im;
    edge_now = cycle + 1;
    if ($isunknown(got))
      report_error($sformatf("beat %0d carries unknown bits: %05h", beat_total, got));
    if (got[16] === 1'b1) begin
      if (symbol_seen > 0)
        symbol_beats[symbol_seen - 1] = beat_position;
      if (symbol_seen < SYMBOL_DEPTH)
        strobe_edge[symbol_seen] = edge_now;
      symbol_seen++;
      beat_position = 0;
      $display("cycle %0d: symbol %0d starts at beat %0d", edge_now, symbol_seen - 1, beat_total);
      if (symbol_seen <= SYMBOL_DEPTH) begin
        symbol_magnitude[symbol_seen - 1] = 0;
        symbol_limits[symbol_seen - 1] = 0;
        symbol_decisions[symbol_seen - 1] = 0;
        symbol_agree[symbol_seen - 1] = 0;
      end
    end

    // add the beat to its symbol's figures
    if (symbol_seen > 0 && symbol_seen <= SYMBOL_DEPTH && !$isunknown(got)) begin
      symbol = symbol_seen - 1;
      soft_re = $signed(got[15:8]);
      soft_im = $signed(got[7:0]);
      symbol_magnitude[symbol] += longint'(soft_re < 0 ? -soft_re : soft_re);
      symbol_magnitude[symbol] += longint'(soft_im < 0 ? -soft_im : soft_im);
      if (soft_re == 127 || soft_re == -128)
        symbol_limits[symbol]++;
      if (soft_im == 127 || soft_im == -128)
        symbol_limits[symbol]++;

      // A zero soft value agrees with either quadrant.
      if (expect_index < SOFT_DEPTH && hard_mem[expect_index][4:2] == 3'b001) begin
        symbol_decisions[symbol]++;
        if ((soft_re == 0 || got[15] == hard_mem[expect_index][1])
            && (soft_im == 0 || got[7] == hard_mem[expect_index][0]))
          symbol_agree[symbol]++;
      end
    end

    if (expect_index >= soft_count) begin
      report_error($sformatf("beat %0d (%05h) beyond the %0d beats of the case", beat_total, got, soft_count));
    end else begin
      expected = soft_mem[expect_index][16:0];

      // overrun ends the symbol early
      if (got[16] === 1'b1 && !expected[16] && overrun_allowed && !overrun_seen && symbol_seen >= 2) begin
        overrun_seen = 1'b1;
        overrun_cut = symbol_beats[symbol_seen - 2];
        zero_symbol = symbol_seen - 1;
        $display("cycle %0d: symbol %0d was cut after %0d beats", edge_now, symbol_seen - 2, overrun_cut);
        while (expect_index < soft_count && !soft_mem[expect_index][16])
          expect_index++;
        if (expect_index < soft_count)
          expected = soft_mem[expect_index][16:0];
      end
      if (overrun_seen && symbol_seen - 1 == zero_symbol && beat_position >= overrun_cut)
        expected[15:0] = 16'h0000;

      if (got !== expected) begin
        beat_mismatches++;
        if (beat_mismatches <= PRINTED_MISMATCHES)
          report_error($sformatf("beat %0d (symbol %0d position %0d): got strobe %b data %04h, expected strobe %b data %04h",
                                 expect_index, symbol_seen - 1, beat_position, got[16], got[15:0], expected[16],
                                 expected[15:0]));
      end
      expect_index++;
    end

    // start a scheduled stall
    for (int k = 0; k < stall_count; k++) begin
      if (stall_symbol[k] == symbol_seen - 1 && stall_position[k] == beat_position) begin
        sink_hold_until = edge_now + longint'(stall_length[k]);
        $display("cycle %0d: sink stalls for %0d cycles at symbol %0d position %0d", edge_now, stall_length[k],
                 symbol_seen - 1, beat_position);
      end
    end

    if (symbol_seen > 0 && symbol_seen <= SYMBOL_DEPTH)
      last_beat_edge[symbol_seen - 1] = edge_now;
    beat_position++;
    beat_total++;
  endfunction

  // take and check the soft-bit beats
  always @(negedge clk_core) begin : sink
    bit ready;
    logic [16:0] got;
    got = {sym_strobe, sb_data};
    if (sink_checks) begin
      if ($isunknown(sb_valid))
        report_error("sb_valid is unknown");
      if (cycle >= sb_quiet_from && cycle <= sb_quiet_to && (sb_valid !== 1'b0 || sym_strobe !== 1'b0))
        report_error($sformatf("sb_valid %b sym_strobe %b while they must be low", sb_valid, sym_strobe));
      if (offered_last && (sb_valid !== 1'b1 || got !== offered_value))
        report_error($sformatf("offered beat not held: was %05h, now valid %b data %05h", offered_value, sb_valid, got));
    end
    ready = sink_ready_choice();
    sb_ready = ready;
    offered_last = sink_checks && sb_valid === 1'b1 && !ready;
    offered_value = got;
    if (sink_checks && sb_valid === 1'b1 && ready)
      take_beat(got);
  end
  /* verilator lint_on BLKSEQ */

  // Follow the clip counts from the pins. A sample taken at edge n counts at
  // edge n + 2, and the core domain is in reset from the second edge that
  // samples rst_core_n low to the second that samples it high, which clears
  // the pipeline and holds it through that last edge.
  logic [1:0] clip_reset_sync = 2'b00;
  logic [3:0] clip_taken_ref = 4'b0;
  logic [3:0] clip_strobe_ref = 4'b0;
  logic [3:0][15:0] clip_count_ref = '0;
  logic [63:0] clip_history [0:CLIP_HISTORY-1];

  /* verilator lint_off BLKSEQ */
  always @(posedge clk_core) begin : clip_reference
    logic [3:0] taken;
    taken[0] = smp0_valid === 1'b1 && (full_scale(smp0_i) || full_scale(smp0_q));
    taken[1] = smp1_valid === 1'b1 && (full_scale(smp1_i) || full_scale(smp1_q));
    taken[2] = smp2_valid === 1'b1 && (full_scale(smp2_i) || full_scale(smp2_q));
    taken[3] = smp3_valid === 1'b1 && (full_scale(smp3_i) || full_scale(smp3_q));
    if (clip_reset_sync[1] === 1'b1) begin
      for (int b = 0; b < 4; b++)
        clip_count_ref[b] = clip_count_ref[b] + 16'(clip_strobe_ref[b]);
      clip_strobe_ref = clip_taken_ref;
      clip_taken_ref = taken;
    end
    clip_reset_sync = {clip_reset_sync[0], rst_core_n === 1'b1};
    if (clip_reset_sync[1] !== 1'b1) begin
      clip_taken_ref = 4'b0;
      clip_strobe_ref = 4'b0;
      clip_count_ref = '0;
    end
    clip_history[int'((cycle + 1) % CLIP_HISTORY)] = clip_count_ref;
  end
  /* verilator lint_on BLKSEQ */

  // register value that a read sampled at an edge must return
  function automatic logic [31:0] clip_expected(input logic [7:0] address, input longint sample_edge);
    logic [63:0] counts;
    counts = clip_history[int'((sample_edge - 1) % CLIP_HISTORY)];
    return address[7:2] == REG_CLIP01[7:2] ? counts[31:0] : counts[63:32];
  endfunction

  function automatic bit clip_address(input logic [7:0] address);
    return address[7:2] == REG_CLIP01[7:2] || address[7:2] == REG_CLIP23[7:2];
  endfunction

  function automatic void check_clip_read(input logic [7:0] address, input logic [31:0] data,
                                          input longint sample_edge);
    if (cycle - sample_edge >= CLIP_HISTORY - 4)
      report_error($sformatf("read of 0x%02h sampled at edge %0d is too old to check", address, sample_edge));
    else
      check_value($sformatf("0x%02h sampled at edge %0d against the samples at the pins", address, sample_edge), data,
                  clip_expected(address, sample_edge), 32'hFFFFFFFF);
  endfunction

  // Check every output of a domain at its reset value from the edge at which
  // the domain enters reset up to the first edge after R.
  always @(negedge clk_core) begin
    if (cycle >= axi_quiet_from && cycle <= axi_quiet_to) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
           s_axi_rdata} !== 41'b0)
        report_error($sformatf("AXI outputs in reset: aw w ar ready %b%b%b, b r valid %b%b, b r resp %b %b, rdata %08h",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp,
                               s_axi_rresp, s_axi_rdata));
    end
    if (cycle >= core_reset_from && cycle <= core_reset_to) begin
      if ({sb_valid, sym_strobe, sb_data} !== 18'b0)
        report_error($sformatf("core outputs in reset: sb_valid %b sym_strobe %b sb_data %04h", sb_valid, sym_strobe,
                               sb_data));
    end
  end

  // advance to the falling core edge ahead of the next AXI edge
  task automatic axi_point();
    @(negedge clk_core);
    while (clk_axi !== 1'b0)
      @(negedge clk_core);
  endtask

  task automatic axi_align();
    if (!(clk_core === 1'b0 && clk_axi === 1'b0))
      axi_point();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Long waits sleep on a delay that ends inside a high phase and then
  // take the next falling edge, which keeps the bench cheap and race free.
  task automatic skip_cycles(input int count);
    /* verilator lint_off ZERODLY */
    if (count > 1)
      #(period_ns * (real'(count) - 0.75));
    /* verilator lint_on ZERODLY */
    @(negedge clk_core);
  endtask

  // read over AXI, checking the protocol timing on request
  task automatic read_transfer(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                               input int ready_delay);
    int steps;
    bit accepted;
    bit seen;
    logic [33:0] held;
    axi_align();
    data = 'x;
    response = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;

    // hand over the address
    steps = 0;
    forever begin
      if (axi_strict && steps == 0 && s_axi_arready !== 1'b1)
        report_error($sformatf("arready low while the slave waits (read 0x%02h)", address));
      accepted = s_axi_arready === 1'b1;
      axi_point();
      steps++;
      if (accepted)
        break;
      if (steps > 200) begin
        report_error($sformatf("read address 0x%02h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'h00;

    // wait for the read data
    steps = 0;
    seen = 1'b0;
    held = '0;
    forever begin
      if (steps >= ready_delay)
        s_axi_rready = 1'b1;
      if (axi_strict && s_axi_arready !== 1'b0)
        report_error("arready high before the R handshake");
      if (s_axi_rvalid === 1'b1) begin
        if (!seen) begin
          if (axi_strict && steps != 1)
            report_error($sformatf("rvalid came %0d AXI edges after the address handshake, expected 1", steps));
          seen = 1'b1;
          held = {s_axi_rresp, s_axi_rdata};
          read_sample_edge = cycle - 1;
        end else if (axi_strict && {s_axi_rresp, s_axi_rdata} !== held) begin
          report_error("rdata or rresp changed while rvalid waited for rready");
        end
        if (s_axi_rready === 1'b1) begin
          {response, data} = held;
          axi_point();
          break;
        end
      end else if (axi_strict && s_axi_rvalid !== 1'b0) begin
        report_error("rvalid is unknown");
      end else if (seen) begin
        report_error("rvalid fell before the R handshake");
      end
      axi_point();
      steps++;
      if (steps > 200) begin
        report_error($sformatf("read 0x%02h never answered", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    if (axi_strict && (s_axi_rvalid !== 1'b0 || s_axi_arready !== 1'b1))
      report_error($sformatf("after the R handshake: rvalid %b arready %b, expected 0 and 1", s_axi_rvalid,
                             s_axi_arready));
  endtask

  // write over AXI, checking the protocol timing on request
  task automatic write_transfer(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                output logic [1:0] response, input int address_delay, input int data_delay,
                                input int ready_delay);
    int steps;
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit seen;
    logic [1:0] held;
    axi_align();
    response = 'x;
    address_done = 1'b0;
    data_done = 1'b0;
    steps = 0;
    if (axi_strict && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
      report_error($sformatf("awready %b wready %b while the slave waits (write 0x%02h)", s_axi_awready,
                             s_axi_wready, address));

    // hand over address and data
    while (!(address_done && data_done)) begin
      if (!address_done && steps >= address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && steps >= data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_wvalid = 1'b1;
      end
      if (axi_strict && address_done && s_axi_awready !== 1'b0)
        report_error("awready high again before the B handshake");
      if (axi_strict && data_done && s_axi_wready !== 1'b0)
        report_error("wready high again before the B handshake");
      if (axi_strict && s_axi_bvalid !== 1'b0)
        report_error("bvalid before both write handshakes");
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_now || data_now)
        write_effect_edge = cycle + 3;
      axi_point();
      steps++;
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'h00;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
      end
      if (steps > 200) begin
        report_error($sformatf("write 0x%02h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // wait for the response
    steps = 0;
    seen = 1'b0;
    held = '0;
    forever begin
      if (steps >= ready_delay)
        s_axi_bready = 1'b1;
      if (axi_strict && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0))
        report_error("awready or wready high before the B handshake");
      if (s_axi_bvalid === 1'b1) begin
        if (!seen) begin
          if (axi_strict && steps != 1)
            report_error($sformatf("bvalid came %0d AXI edges after the last write handshake, expected 1", steps));
          seen = 1'b1;
          held = s_axi_bresp;
        end else if (axi_strict && s_axi_bresp !== held) begin
          report_error("bresp changed while bvalid waited for bready");
        end
        if (s_axi_bready === 1'b1) begin
          response = held;
          axi_point();
          break;
        end
      end else if (seen) begin
        report_error("bvalid fell before the B handshake");
      end
      axi_point();
      steps++;
      if (steps > 200) begin
        report_error($sformatf("write 0x%02h never answered", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    if (axi_strict && (s_axi_bvalid !== 1'b0 || s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
      report_error($sformatf("after the B handshake: bvalid %b awready %b wready %b, expected 0, 1 and 1",
                             s_axi_bvalid, s_axi_awready, s_axi_wready));
  endtask

  // One process runs each channel pair, so that the long transfer tasks
  // exist once in the compiled bench and not at every call site.
  bit read_request = 1'b0;
  bit read_done = 1'b0;
  logic [7:0] read_address;
  int read_delay;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit write_request = 1'b0;
  bit write_done = 1'b0;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobes;
  int write_address_delay;
  int write_data_delay;
  int write_ready_delay;
  logic [1:0] write_response;

  initial begin
    forever begin
      wait (read_request);
      read_transfer(read_address, read_data, read_response, read_delay);
      read_done = 1'b1;
      wait (!read_request);
      read_done = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (write_request);
      write_transfer(write_address, write_data, write_strobes, write_response, write_address_delay, write_data_delay,
                     write_ready_delay);
      write_done = 1'b1;
      wait (!write_request);
      write_done = 1'b0;
    end
  end

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ready_delay = 0);
    read_address = address;
    read_delay = ready_delay;
    read_request = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    read_request = 1'b0;
    wait (!read_done);
    if (clip_address(address) && response === 2'b00)
      check_clip_read(address, data, read_sample_edge);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                           input int ready_delay = 0);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_ready_delay = ready_delay;
    write_request = 1'b1;
    wait (write_done);
    response = write_response;
    write_request = 1'b0;
    wait (!write_done);
  endtask

  // access registers that answer OKAY
  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00)
      report_error($sformatf("read 0x%02h answered %b, expected OKAY", address, response));
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== 2'b00)
      report_error($sformatf("write 0x%02h answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_reg(input string label, input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_reg(address, data);
    check_value(label, data, expected, mask);
  endtask

  // test whether a file can be read
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Print the model's limit counts of a case, and fail where a limit that the
  // case must reach has a count of zero.
  task automatic check_saturations(input string path);
    int handle;
    int fields;
    int lines;
    string name;
    int count;
    int required;
    handle = $fopen(path, "r");
    lines = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%s %d %d\n", name, count, required);
      if (fields <= 0)
        break;
      if (fields != 3) begin
        report_error($sformatf("%s: line %0d unreadable", path, lines + 1));
        break;
      end
      lines++;
      if (required == 0) begin
        $display("limit %s: %0d in the model", name, count);
      end else begin
        $display("limit %s: %0d in the model, required", name, count);
        if (count == 0)
          report_error($sformatf("the case never reaches the limit %s", name));
      end
    end
    $fclose(handle);
    if (lines == 0)
      report_error({path, " has no limit"});
  endtask

  // load the vectors of one case
  task automatic load_case();
    string path;
    for (int n = 0; n < SAMPLE_DEPTH; n++)
      sample_mem[n] = {1'b1, 100'b0};
    for (int n = 0; n < SOFT_DEPTH; n++)
      soft_mem[n] = {1'b1, 20'b0};
    for (int n = 0; n < EXPECT_DEPTH; n++) begin
      expect_mem[n] = {1'b1, 40'b0};
      mask_mem[n] = {1'b1, 32'b0};
    end
    for (int n = 0; n < 4; n++)
      config_mem[n] = {1'b1, 32'b0};
    for (int n = 0; n < TIMED_DEPTH; n++) begin
      write_mem[n] = {1'b1, 72'b0};
      check_mem[n] = {1'b1, 104'b0};
    end
    for (int n = 0; n < SOFT_DEPTH; n++)
      hard_mem[n] = 5'h10;

    // read the files
    path = {case_dir, "/config.hex"};
    if (!file_exists(path)) begin
      report_error({"cannot read ", path});
      finish_bench();
    end
    $readmemh(path, config_mem);
    path = {case_dir, "/samples.hex"};
    if (!file_exists(path)) begin
      report_error({"cannot read ", path});
      finish_bench();
    end
    $readmemh(path, sample_mem);
    path = {case_dir, "/soft.hex"};
    if (!file_exists(path)) begin
      report_error({"cannot read ", path});
      finish_bench();
    end
    $readmemh(path, soft_mem);
    path = {case_dir, "/expect.hex"};
    if (!file_exists(path)) begin
      report_error({"cannot read ", path});
      finish_bench();
    end
    $readmemh(path, expect_mem);
    path = {case_dir, "/mask.hex"};
    if (file_exists(path))
      $readmemh(path, mask_mem);
    path = {case_dir, "/saturations.txt"};
    if (file_exists(path))
      check_saturations(path);
    path = {case_dir, "/commits.hex"};
    if (file_exists(path))
      $readmemh(path, write_mem);
    path = {case_dir, "/checks.hex"};
    if (file_exists(path))
      $readmemh(path, check_mem);
    path = {case_dir, "/hard.hex"};
    if (file_exists(path))
      $readmemh(path, hard_mem);

    // count the lines
    for (int n = 0; n < 4; n++)
      if (config_mem[n][32] !== 1'b0)
        report_error($sformatf("config.hex has no line %0d", n));
    config_ctrl = config_mem[0][31:0];
    config_freq = config_mem[1][31:0];
    config_soft = config_mem[2][31:0];
    config_null = config_mem[3][31:0];
    sample_count = 0;
    while (sample_count < SAMPLE_DEPTH && sample_mem[sample_count][100] === 1'b0)
      sample_count++;
    soft_count = 0;
    case_symbols = 0;
    while (soft_count < SOFT_DEPTH && soft_mem[soft_count][20] === 1'b0) begin
      if (soft_mem[soft_count][16] === 1'b1)
        case_symbols++;
      soft_count++;
    end
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][40] === 1'b0)
      expect_count++;
    for (int n = 0; n < expect_count; n++)
      if (mask_mem[n][32] !== 1'b0)
        mask_mem[n] = {1'b0, 32'hFFFFFFFF};
    write_count = 0;
    while (write_count < TIMED_DEPTH && write_mem[write_count][72] === 1'b0)
      write_count++;
    check_count = 0;
    while (check_count < TIMED_DEPTH && check_mem[check_count][104] === 1'b0)
      check_count++;
    hard_count = 0;
    while (hard_count < SOFT_DEPTH && hard_mem[hard_count][4] === 1'b0)
      hard_count++;
    for (int n = 1; n < write_count; n++)
      if (write_mem[n][71:40] <= write_mem[n - 1][71:40])
        report_error($sformatf("commits.hex line %0d does not lie in a later slot than the line before", n + 1));
    if (write_count > 0 && write_mem[0][71:40] < 32'd4)
      report_error("commits.hex starts before slot 4");
    if (hard_count != 0 && hard_count != soft_count)
      report_error($sformatf("hard.hex has %0d lines for %0d beats", hard_count, soft_count));
    if (sample_count == 0)
      report_error("case has no samples");
    if (soft_count > 0 && soft_mem[0][16] !== 1'b1)
      report_error("soft.hex does not begin with a strobe");

    // strobe zero samples after the last line
    tail_line = '0;
    if (sample_count > 0)
      for (int b = 0; b < 4; b++)
        tail_line[25 * b + 24] = sample_mem[sample_count - 1][25 * b + 24];
    reference_branch = -1;
    for (int b = 3; b >= 0; b--)
      if (config_ctrl[4 + b])
        reference_branch = b;
    $display("case %s: %0d slots, %0d beats in %0d symbols, %0d register checks, CTRL %08h FREQ %08h SOFT %08h NULL %08h",
             case_dir, sample_count, soft_count, case_symbols, expect_count, config_ctrl, config_freq, config_soft,
             config_null);
    if (write_count > 0 || check_count > 0 || hard_count > 0)
      $display("case %s: %0d timed writes, %0d timed register checks, %0d transmitted quadrants", case_dir, write_count,
               check_count, hard_count);
  endtask

  // find the null end as the reference branch does
  function automatic int null_end_slot(input int branch, input int threshold);
    longint energy;
    longint mean;
    int low_run;
    logic [24:0] field;
    longint sample_i;
    longint sample_q;
    for (int block = 0; (block + 1) * 64 <= sample_count; block++) begin
      energy = 0;
      for (int n = 0; n < 64; n++) begin
        field = sample_mem[block * 64 + n][25 * branch +: 25];
        if (field[24]) begin
          sample_i = longint'($signed(field[23:12]));
          sample_q = longint'($signed(field[11:0]));
          energy += sample_i * sample_i + sample_q * sample_q;
        end
      end
      if (block == 0) begin
        mean = energy;
        low_run = 0;
      end else if (16 * energy < mean * threshold) begin
        low_run++;
      end else begin
        if (low_run >= 20)
          return block * 64 + 63;
        mean = mean + ((energy - mean) >>> 3);
        low_run = 0;
      end
    end
    return -1;
  endfunction

  // Reset both domains at the start. The pins are high for the first two
  // AXI edges and then fall, so that each synchronized reset falls at a clock
  // edge. From a random power-up state a synchronized reset can start low,
  // and a two-state simulator then never applies the asynchronous reset of a
  // register whose clock gate is closed.
  task automatic reset_both();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (2) @(posedge clk_axi);
    axi_point();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_reset_from = cycle + 2;
    axi_quiet_from = cycle + 3;
    axi_quiet_to = 64'h7FFFFFFFFFFFFFFF;
    core_reset_to = 64'h7FFFFFFFFFFFFFFF;
    repeat (8) axi_point();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    core_reset_to = cycle + 2;
    axi_quiet_to = cycle + 4;
    repeat (4) axi_point();
    if ($isunknown({sb_valid, sym_strobe, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      report_error("control outputs unknown after reset");
    sink_checks = 1'b1;
  endtask

  // wait until the committed set is loaded
  task automatic wait_load_done(input int limit);
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      read_reg(REG_STATUS, status);
      reads++;
      if (status[STATUS_LOAD_PENDING] === 1'b0)
        break;
      if (reads >= limit) begin
        report_error($sformatf("load_pending still set after %0d STATUS reads", reads));
        break;
      end
    end
  endtask

  // write the case configuration and commit it
  task automatic configure();
    write_reg(REG_CTRL, config_ctrl);
    write_reg(REG_FREQ, config_freq);
    write_reg(REG_SOFT, config_soft);
    write_reg(REG_NULL, config_null);
    write_reg(REG_COMMIT, 32'h1);
    wait_load_done(4);
    expect_reg("STATUS.state after the commit", REG_STATUS, config_ctrl[0] ? 32'h2 : 32'h0, 32'h0000000E);
  endtask

  // wait for a beat position
  task automatic wait_beat(input int symbol, input int position, input longint limit);
    while (!(symbol_seen - 1 > symbol || (symbol_seen - 1 == symbol && beat_position > position))) begin
      skip_cycles(symbol_seen - 1 == symbol ? 4 : 64);
      if (cycle > limit) begin
        report_error($sformatf("symbol %0d position %0d never reached", symbol, position));
        finish_bench();
      end
    end
  endtask

  task automatic wait_slot(input int slot);
    while (stream_line <= slot)
      skip_cycles(8);
  endtask

  // wait for every beat and the last slot of the case
  task automatic wait_case_done();
    longint limit;
    limit = stream_base + longint'(SLOT_CYCLES) * (longint'(sample_count) + 2000);
    while (expect_index < soft_count || cycle < stream_base + longint'(SLOT_CYCLES) * sample_count) begin
      skip_cycles(32);
      if (cycle > limit) begin
        report_error($sformatf("only %0d of %0d beats arrived", expect_index, soft_count));
        break;
      end
    end
    if (symbol_seen > 0 && symbol_seen <= SYMBOL_DEPTH)
      symbol_beats[symbol_seen - 1] = beat_position;
    $display("cycle %0d: case done, %0d beats in %0d symbols", cycle, beat_total, symbol_seen);
    wait_cycles(16);
  endtask

  // compare the registers of expect.hex
  task automatic check_expect_regs(input logic [7:0] skip_a = 8'hFF, input logic [7:0] skip_b = 8'hFF);
    logic [7:0] offset;
    logic [31:0] data;
    for (int n = 0; n < expect_count; n++) begin
      offset = expect_mem[n][39:32];
      if (offset == skip_a || offset == skip_b) begin
        $display("register 0x%02h left out in this run", offset);
        continue;
      end
      read_reg(offset, data);
      $display("register 0x%02h = 0x%08h, expected 0x%08h under mask 0x%08h", offset, data, expect_mem[n][31:0],
               mask_mem[n][31:0]);
      check_value($sformatf("register 0x%02h at the end of the case", offset), data, expect_mem[n][31:0],
                  mask_mem[n][31:0]);
    end
  endtask

  // count the beats of every symbol
  task automatic check_symbol_beats(input int cut_symbol);
    for (int s = 0; s < symbol_seen && s < SYMBOL_DEPTH; s++) begin
      if (s == cut_symbol)
        continue;
      if (symbol_beats[s] != CARRIERS)
        report_error($sformatf("symbol %0d gave %0d beats, expected %0d", s, symbol_beats[s], CARRIERS));
    end
    if (symbol_seen != case_symbols)
      report_error($sformatf("%0d symbols arrived, the case has %0d", symbol_seen, case_symbols));
  endtask

  // start a case
  task automatic run_case();
    load_case();
    watchdog_limit = cycle + longint'(SLOT_CYCLES) * (longint'(sample_count) + 3000);
    configure();
    axi_point();
    start_stream(cycle + 2);
    $display("cycle %0d: first strobe at edge %0d", cycle, stream_base);
  endtask

  // measure the PRS processing time
  task automatic measure_prs();
    int detect;
    int last_slot;
    int last_branch;
    longint window_end;
    longint done_edge;
    longint own;
    logic [31:0] status;
    logic [31:0] power;
    logic [31:0] prs_cycles;
    logic [3:0] count_before;
    detect = null_end_slot(reference_branch, int'(config_null[3:0]));
    if (detect < 0) begin
      report_error("the bench finds no null end in the samples of the reference branch");
      return;
    end
    last_branch = reference_branch;
    for (int b = 0; b < 4; b++)
      if (config_ctrl[4 + b])
        last_branch = b;
    last_slot = detect + PRS_LAST_T - NULL_END_T;
    window_end = stream_base + longint'(SLOT_CYCLES) * (longint'(last_slot) + 1);
    $display("null end in slot %0d, last PRS slot %0d ends at edge %0d", detect, last_slot, window_end);
    while (cycle < window_end - 100)
      skip_cycles(32);
    read_reg(REG_STATUS, status);
    count_before = status[15:12];

    // wait for PEAK_PWR, loaded at cir_done
    forever begin
      read_reg(REG_PEAK_PWR0 + 8'(4 * last_branch), power);
      if (power != 32'h0)
        break;
      if (cycle > window_end + longint'(GUARD_CYCLES) + 4000) begin
        report_error($sformatf("PEAK_PWR%0d still zero after the PRS window", last_branch));
        return;
      end
    end
    done_edge = read_sample_edge;
    own = done_edge - window_end;

    // wait for the shared peak
    forever begin
      read_reg(REG_STATUS, status);
      if (status[15:12] !== count_before)
        break;
      if (cycle > window_end + longint'(GUARD_CYCLES) + 4000) begin
        report_error("peak_count did not change after the PRS window");
        return;
      end
    end
    read_reg(REG_PRS_CYCLES, prs_cycles);
    $display("PEAK_PWR%0d %08h seen at edge %0d, own count %0d cycles, PRS_CYCLES %0d, STATUS %08h at edge %0d",
             last_branch, power, done_edge, own, prs_cycles, status, read_sample_edge);
    $display("FIGURE prs_cycles %0d", prs_cycles[15:0]);
    if (prs_cycles[31:16] !== 16'h0)
      report_error($sformatf("PRS_CYCLES has bits above 15 set: %08h", prs_cycles));

    // The bench's own count is exact only to one read (six cycles) plus the
    // register stages.
    if (longint'(prs_cycles[15:0]) > own + 4 || own - longint'(prs_cycles[15:0]) > 16)
      report_error($sformatf("PRS_CYCLES %0d disagrees with the own count %0d", prs_cycles[15:0], own));
  endtask

  function automatic bit case_drops_strobe();
    for (int n = 0; n < sample_count; n++)
      for (int b = 0; b < 4; b++)
        if (config_ctrl[4 + b] && sample_mem[n][25 * b + 24] === 1'b0)
          return 1'b1;
    return 1'b0;
  endfunction

  // check STATUS.missed around the first dropped strobe
  task automatic check_missed();
    int first_slot;
    logic [31:0] status;
    logic [3:0] expected;
    first_slot = -1;
    for (int n = 0; n < sample_count && first_slot < 0; n++)
      for (int b = 0; b < 4; b++)
        if (config_ctrl[4 + b] && sample_mem[n][25 * b + 24] === 1'b0 && first_slot < 0)
          first_slot = n;
    if (first_slot < 0) begin
      report_error("the case drops no strobe of an enabled branch");
      return;
    end
    expected = 4'b0;
    for (int b = 0; b < 4; b++)
      if (config_ctrl[4 + b] && sample_mem[first_slot][25 * b + 24] === 1'b0)
        expected[b] = 1'b1;
    $display("first dropped strobe: slot %0d, branches %b", first_slot, expected);
    wait_slot(first_slot - 2);
    read_reg(REG_STATUS, status);
    check_value("STATUS.missed before the dropped strobe", status, 32'h0, 32'h000003C0);
    wait_slot(first_slot + 3);
    read_reg(REG_STATUS, status);
    check_value("STATUS.missed after the dropped strobe", status, {22'b0, expected, 6'b0}, 32'h000003C0);
  endtask

  // run the workload with sb_ready high
  task automatic test_workload();
    int fewest;
    run_case();
    measure_prs();
    check_clip_interval();
    wait_case_done();
    check_expect_regs();
    check_symbol_beats(-1);

    // measure the soft-bit throughput
    fewest = CARRIERS;
    for (int s = 0; s < symbol_seen && s < SYMBOL_DEPTH; s++) begin
      if (symbol_beats[s] < fewest)
        fewest = symbol_beats[s];
      if (last_beat_edge[s] - strobe_edge[s] != longint'(CARRIERS) - 1)
        report_error($sformatf("symbol %0d took %0d cycles for its beats, expected %0d", s,
                               last_beat_edge[s] - strobe_edge[s] + 1, CARRIERS));
      if (s > 0 && strobe_edge[s] - strobe_edge[s - 1] != SYMBOL_CYCLES)
        report_error($sformatf("symbol %0d started %0d cycles after the one before, expected %0d", s,
                               strobe_edge[s] - strobe_edge[s - 1], SYMBOL_CYCLES));
    end
    if (symbol_seen == 0)
      fewest = 0;
    $display("FIGURE carriers_per_symbol %0d", fewest);
  endtask

  // run a case with sb_ready random in every cycle
  task automatic test_ready_random();
    sink_mode = SINK_RANDOM;
    run_case();
    wait_case_done();
    check_expect_regs();
    check_symbol_beats(-1);
  endtask

  // read CARRIERS once a symbol is complete
  task automatic check_carriers_after(input int symbol);
    wait_beat(symbol, CARRIERS - 1, watchdog_limit);
    if (symbol_seen - 1 != symbol) begin
      report_error($sformatf("symbol %0d ended before CARRIERS could be read", symbol));
      return;
    end
    expect_reg($sformatf("CARRIERS after symbol %0d", symbol), REG_CARRIERS, CARRIERS, 32'h000007FF);
  endtask

  // The overrun of stream symbol n (data symbol n + 1) sets STATUS.overrun 62
  // edges after the strobe of the first slot of data window n + 2, a delay
  // measured on the RTL. A W1C write is placed to take effect at that edge,
  // and a read sampled two edges later must see the flag. The read also fails
  // when the delay changes, unless it grows by exactly one edge. The flag then
  // rises after the clear, and the check passes without meeting it.
  localparam int OVERRUN_FLAG_CYCLES = 62;

  task automatic check_overrun_meets_clear(input int cut_symbol);
    int detect;
    int start_slot;
    int parity;
    longint target;
    logic [31:0] status;
    detect = null_end_slot(reference_branch, int'(config_null[3:0]));
    if (detect < 0) begin
      report_error("the bench finds no null end to place the overrun clear");
      return;
    end

    // find the edge that sets the flag
    start_slot = detect + WINDOW_T - NULL_END_T + SYMBOL_SLOTS * (cut_symbol + 2);
    target = line_edge(start_slot) + longint'(OVERRUN_FLAG_CYCLES);
    axi_point();
    parity = int'((cycle + 1) % 2);
    if (target % 2 != longint'(parity) || cycle > target - 3) begin
      report_error($sformatf("bench cannot place a W1C write at edge %0d from cycle %0d", target, cycle));
      return;
    end
    $display("cycle %0d: W1C write of STATUS.overrun planned at edge %0d, where window slot %0d sets it", cycle,
             target, start_slot);

    // clear at that edge and read two edges later
    wait_point_before(target - 2);
    fork
      write_reg(REG_STATUS, 32'h1 << STATUS_OVERRUN);
      begin
        wait_point_before(target);
        read_reg(REG_STATUS, status);
      end
    join
    $display("cycle %0d: STATUS %08h sampled at edge %0d, after the clear at edge %0d", cycle, status, read_sample_edge,
             write_effect_edge);
    if (write_effect_edge != target)
      report_error($sformatf("bench write took effect at edge %0d, planned %0d", write_effect_edge, target));
    if (read_sample_edge != target + 2)
      report_error($sformatf("bench read sampled at edge %0d, planned %0d", read_sample_edge, target + 2));
    check_value("STATUS.overrun after a W1C write at the edge that sets it", status, 32'h1 << STATUS_OVERRUN,
                32'h1 << STATUS_OVERRUN);
  endtask

  // Random ready, stalls that fit and an overrun, then both resets during the
  // last symbol. The zeros after the cut are checked up to the core reset.
  task automatic test_sink();
    int overrun_symbol;
    int long_stall_symbol;
    int last_symbol;
    logic [31:0] status;
    axi_strict = 1'b1;
    load_case();
    if (case_symbols < 3) begin
      report_error("the sink run needs at least three data symbols");
      return;
    end

    // plan the sink by symbol
    last_symbol = case_symbols - 1;
    overrun_symbol = case_symbols - 2;
    long_stall_symbol = overrun_symbol - 1;
    sink_mode = SINK_STALLS;
    random_ready_symbols = 1;
    short_stall_symbols = (1 << overrun_symbol) | (long_stall_symbol > 0 ? 1 << long_stall_symbol : 0);
    stall_count = 0;
    stall_symbol[stall_count] = long_stall_symbol;
    stall_position[stall_count] = 300;
    stall_length[stall_count] = 10000;
    stall_count++;
    stall_symbol[stall_count] = long_stall_symbol;
    stall_position[stall_count] = 1400;
    stall_length[stall_count] = 2000;
    stall_count++;
    stall_symbol[stall_count] = overrun_symbol;
    stall_position[stall_count] = 500;
    stall_length[stall_count] = 30000;
    stall_count++;
    overrun_allowed = 1'b1;

    watchdog_limit = cycle + longint'(SLOT_CYCLES) * (longint'(sample_count) + 3000);
    configure();
    axi_point();
    start_stream(cycle + 2);
    if (case_drops_strobe())
      check_missed();

    // check that the long stalls fit
    check_carriers_after(long_stall_symbol);
    wait_beat(overrun_symbol, 0, watchdog_limit);
    read_reg(REG_STATUS, status);
    check_value("STATUS.overrun after the stalls that fit", status, 32'h0, 32'h1 << STATUS_OVERRUN);
    check_overrun_meets_clear(overrun_symbol);

    // wait for the overrun
    while (!overrun_seen) begin
      skip_cycles(64);
      if (!overrun_seen && symbol_seen > overrun_symbol + 1) begin
        report_error($sformatf("symbol %0d was not cut by its stall", overrun_symbol));
        break;
      end
    end
    if (overrun_seen) begin
      if (overrun_cut <= 500 || overrun_cut >= CARRIERS)
        report_error($sformatf("cut after %0d beats, expected more than 500 and fewer than %0d", overrun_cut,
                               CARRIERS));
      read_reg(REG_STATUS, status);
      check_value("STATUS.overrun after the long stall", status, 32'h1 << STATUS_OVERRUN, 32'h1 << STATUS_OVERRUN);
      write_reg(REG_STATUS, 32'h1 << STATUS_OVERRUN);
      read_reg(REG_STATUS, status);
      check_value("STATUS.overrun after its W1C write", status, 32'h0, 32'h1 << STATUS_OVERRUN);
    end

    // The cut symbol gives another fourth-power estimate, which is applied
    // before the case ends, so LOOP differs from the case. CARRIERS was read
    // after a whole symbol above.
    wait_beat(last_symbol, 100, watchdog_limit);
    for (int s = 0; s < last_symbol; s++)
      if (s != overrun_symbol && symbol_beats[s] != CARRIERS)
        report_error($sformatf("symbol %0d gave %0d beats, expected %0d", s, symbol_beats[s], CARRIERS));
    if (symbol_seen != case_symbols)
      report_error($sformatf("%0d symbols arrived, the case has %0d", symbol_seen, case_symbols));
    check_expect_regs(REG_LOOP, REG_CARRIERS);
    expect_reg("STATUS.overrun before the resets", REG_STATUS, 32'h0, 32'h1 << STATUS_OVERRUN);
    if (case_drops_strobe()) begin
      write_reg(REG_STATUS, 32'h000003C0);
      expect_reg("STATUS.missed after its W1C write", REG_STATUS, 32'h0, 32'h000003C0);
    end

    resets_in_traffic(last_symbol, 600);
  endtask

  // run the workload case into its first symbol, then both resets
  task automatic test_resets();
    axi_strict = 1'b1;
    run_case();
    resets_in_traffic(0, 100);
  endtask

  // Reset each domain alone while the beats of a symbol flow, from beat
  // `first` on, then restart the core with the case named by +restart_case.
  task automatic resets_in_traffic(input int symbol, input int first);
    logic [31:0] status;
    logic [31:0] power;
    logic [31:0] other_soft;
    logic [31:0] other_freq;
    logic [1:0] response;
    longint low_edge;
    longint release_cycle;
    longint high_edge;
    int beats_before;

    // write without a commit
    wait_beat(symbol, first, watchdog_limit);
    other_soft = {27'b0, config_soft[4:0] ^ 5'h03};
    other_freq = {8'b0, config_freq[23:0] + 24'h001000};
    write_reg(REG_SOFT, other_soft);
    write_reg(REG_FREQ, other_freq);
    expect_reg("STATUS.load_pending after writes without a commit", REG_STATUS, 32'h0, 32'h1 << STATUS_LOAD_PENDING);

    // commit during the frame
    wait_beat(symbol, first + 200, watchdog_limit);
    write_reg(REG_COMMIT, 32'h1);
    expect_reg("STATUS after a commit in the frame", REG_STATUS, (32'h1 << STATUS_LOAD_PENDING) | 32'h4,
               (32'h1 << STATUS_LOAD_PENDING) | 32'hE);

    // reset the AXI domain while beats flow
    wait_beat(symbol, first + 400, watchdog_limit);
    beats_before = beat_total;
    axi_point();
    rst_axi_n = 1'b0;
    axi_quiet_from = cycle + 3;
    axi_quiet_to = 64'h7FFFFFFFFFFFFFFF;
    $display("cycle %0d: rst_axi_n low, first sampled at edge %0d", cycle, cycle + 1);
    axi_point();
    axi_point();

    // hold requests through the reset
    s_axi_araddr = REG_SOFT;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = REG_FREQ;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000ABCD;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    repeat (10) axi_point();

    // release the AXI reset
    rst_axi_n = 1'b1;
    high_edge = cycle + 1;
    axi_quiet_to = high_edge + 3;
    $display("cycle %0d: rst_axi_n high, R at edge %0d", cycle, high_edge + 2);
    axi_point();
    axi_point();
    if ({s_axi_arready, s_axi_awready, s_axi_wready} !== 3'b000)
      report_error("readies high at the first edge after R");
    axi_point();
    if ({s_axi_arready, s_axi_awready, s_axi_wready} !== 3'b111)
      report_error($sformatf("readies after the first edge after R: arready %b awready %b wready %b, expected 1",
                             s_axi_arready, s_axi_awready, s_axi_wready));

    // expect the handshakes at the second edge after R
    axi_point();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0)
      report_error("rvalid or bvalid one edge after the handshakes");
    if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      report_error("readies still high after the handshakes at the second edge after R");
    axi_point();
    if (s_axi_rvalid !== 1'b1 || s_axi_bvalid !== 1'b1)
      report_error($sformatf("rvalid %b bvalid %b two edges after the handshakes, expected 1", s_axi_rvalid,
                             s_axi_bvalid));
    else begin
      check_value("SOFT read in the first cycle after the AXI reset", s_axi_rdata, 32'h8, 32'hFFFFFFFF);
      if (s_axi_rresp !== 2'b00 || s_axi_bresp !== 2'b00)
        report_error("first requests after the AXI reset not answered OKAY");
    end
    axi_point();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    if (beat_total == beats_before)
      report_error("no beat left the block during the AXI reset");

    // check reset values and the cleared load
    expect_reg("CTRL after the AXI reset", REG_CTRL, 32'hF0);
    expect_reg("FREQ written in the first cycle after the AXI reset", REG_FREQ, 32'h0000ABCD);
    expect_reg("SOFT after the AXI reset", REG_SOFT, 32'h8);
    expect_reg("NULL after the AXI reset", REG_NULL, 32'h4);
    expect_reg("COMMIT after the AXI reset", REG_COMMIT, 32'h0);
    expect_reg("STATUS after the AXI reset", REG_STATUS, 32'h4, (32'h1 << STATUS_LOAD_PENDING) | 32'hE);
    read_reg(REG_CLIP01, status);
    read_reg(REG_CLIP23, status);

    // check the acquisition before the core reset
    wait_beat(symbol, first + 800, watchdog_limit);
    read_reg(REG_STATUS, status);
    read_reg(REG_PEAK_PWR0 + 8'(4 * reference_branch), power);
    $display("cycle %0d: before the core reset STATUS %08h PEAK_PWR%0d %08h", cycle, status, reference_branch, power);
    if (status[3:1] != 3'd2 || power == 32'h0)
      report_error("the core shows no acquisition before its reset");

    // reset the core while beats flow
    @(negedge clk_core);
    rst_core_n = 1'b0;
    low_edge = cycle + 1;
    sb_quiet_from = low_edge + 1;
    sb_quiet_to = 64'h7FFFFFFFFFFFFFFF;
    core_reset_from = low_edge + 1;
    core_reset_to = 64'h7FFFFFFFFFFFFFFF;
    $display("cycle %0d: rst_core_n low, first sampled at edge %0d", cycle, low_edge);
    wait_cycles(10);

    // read the registers during the core reset
    expect_reg("ID during the core reset", REG_ID, ID_VALUE);
    expect_reg("CTRL during the core reset", REG_CTRL, 32'hF0);
    expect_reg("STATUS during the core reset", REG_STATUS, 32'h0);
    expect_reg("LOOP during the core reset", REG_LOOP, 32'h0);
    expect_reg("PEAK during the core reset", REG_PEAK, 32'h0);
    expect_reg("PRS_CYCLES during the core reset", REG_PRS_CYCLES, 32'h0);
    for (int b = 0; b < 4; b++)
      expect_reg($sformatf("PEAK_PWR%0d during the core reset", b), REG_PEAK_PWR0 + 8'(4 * b), 32'h0);
    expect_reg("CARRIERS during the core reset", REG_CARRIERS, 32'h0);
    expect_reg("CLIP01 during the core reset", REG_CLIP01, 32'h0);
    expect_reg("CLIP23 during the core reset", REG_CLIP23, 32'h0);

    // write the next case during the core reset
    case_dir = {case_root, "/", restart_case};
    load_case();
    watchdog_limit = cycle + longint'(SLOT_CYCLES) * (longint'(sample_count) + 3000);
    axi_write(REG_CTRL, config_ctrl, 4'hF, response);
    if (response !== 2'b00)
      report_error("CTRL write during the core reset not answered OKAY");
    write_reg(REG_FREQ, config_freq);
    write_reg(REG_SOFT, config_soft);
    write_reg(REG_NULL, config_null);
    write_reg(REG_COMMIT, 32'h1);

    // stop the old strobes before the release
    wait_cycles(60);
    stream_on = 1'b0;
    wait_cycles(2 * SLOT_CYCLES);

    // release the core reset and strobe at the first edge after R
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    sb_quiet_to = release_cycle + 3 + 1000;
    core_reset_to = release_cycle + 2;
    $display("cycle %0d: rst_core_n high, R at edge %0d, case %s starts", cycle, release_cycle + 2, case_dir);
    expect_index = 0;
    symbol_seen = 0;
    beat_position = 0;
    beat_total = 0;
    start_stream(release_cycle + 3);
    axi_strict = 1'b0;

    wait_case_done();
    check_expect_regs();
    check_symbol_beats(-1);
  endtask

  // count the case's clipped samples of two branches taken at edges in (first, last]
  function automatic logic [31:0] case_clips(input int low_branch, input longint first_edge, input longint last_edge);
    logic [15:0] counts [2];
    logic [24:0] field;
    longint edge_number;
    counts[0] = 16'h0;
    counts[1] = 16'h0;
    for (int line = 0; line < sample_count; line++) begin
      edge_number = line_edge(line);
      if (edge_number <= first_edge || edge_number > last_edge)
        continue;
      for (int k = 0; k < 2; k++) begin
        field = sample_mem[line][25 * (low_branch + k) +: 25];
        if (field[24] === 1'b1 && (full_scale(field[23:12]) || full_scale(field[11:0])))
          counts[k]++;
      end
    end
    return {counts[1], counts[0]};
  endfunction

  // Read both clip registers twice while the case streams, and check each
  // difference against the clipped samples of the case taken in between. A
  // read sampled at edge E holds the samples taken up to edge E - 3.
  task automatic check_clip_interval();
    logic [31:0] first [2];
    logic [31:0] last [2];
    longint first_edge [2];
    longint last_edge [2];
    logic [31:0] difference;
    logic [31:0] expected;
    int first_line;
    int last_line;
    first_line = sample_count / 3 > stream_line + 2 ? sample_count / 3 : stream_line + 2;
    last_line = 2 * sample_count / 3 > first_line + 100 ? 2 * sample_count / 3 : first_line + 100;
    if (last_line >= sample_count - 2) begin
      report_error($sformatf("line %0d is too late for the clip interval in a case of %0d lines", last_line, sample_count));
      return;
    end
    wait_slot(first_line);
    for (int r = 0; r < 2; r++) begin
      read_reg(r == 0 ? REG_CLIP01 : REG_CLIP23, first[r]);
      first_edge[r] = read_sample_edge;
    end
    wait_slot(last_line);
    for (int r = 0; r < 2; r++) begin
      read_reg(r == 0 ? REG_CLIP01 : REG_CLIP23, last[r]);
      last_edge[r] = read_sample_edge;
      difference = {last[r][31:16] - first[r][31:16], last[r][15:0] - first[r][15:0]};
      expected = case_clips(2 * r, first_edge[r] - 3, last_edge[r] - 3);
      $display("clip counts of branches %0d and %0d from edge %0d to %0d: 0x%08h to 0x%08h, difference 0x%08h, case 0x%08h",
               2 * r, 2 * r + 1, first_edge[r], last_edge[r], first[r], last[r], difference, expected);
      check_value($sformatf("difference of two reads of 0x%02h in the case", r == 0 ? REG_CLIP01 : REG_CLIP23), difference,
                  expected, 32'hFFFFFFFF);
    end
  endtask

  // run a case with sb_ready high
  task automatic test_case_only();
    run_case();
    if (case_drops_strobe())
      check_missed();
    check_clip_interval();
    wait_case_done();
    check_expect_regs();
    check_symbol_beats(-1);
    if (case_drops_strobe()) begin
      write_reg(REG_STATUS, 32'h000003C0);
      expect_reg("STATUS.missed after its W1C write", REG_STATUS, 32'h0, 32'h000003C0);
    end
  endtask

  // wait for an edge with long sleeps, then cycle by cycle
  task automatic wait_edge(input longint edge_number);
    if (edge_number - cycle > 16)
      skip_cycles(int'(edge_number - cycle - 8));
    while (cycle < edge_number)
      @(negedge clk_core);
  endtask

  // note the state of a STATUS read, and print each change
  task automatic note_status(input logic [31:0] status);
    string letter;
    case (status[3:1])
      3'd0: letter = "I";
      3'd1: letter = "S";
      3'd2: letter = "A";
      3'd3, 3'd4: letter = "F";
      default: letter = "?";
    endcase
    if (letter != state_letter) begin
      state_history = {state_history, letter};
      state_letter = letter;
      $display("cycle %0d: line %0d, STATUS %08h, state %0d, states so far %s", cycle, stream_line, status, status[3:1],
               state_history);
    end
    if (status[STATUS_OVERRUN] === 1'b1 && !overrun_polled) begin
      overrun_polled = 1'b1;
      report_error($sformatf("STATUS.overrun set at line %0d: %08h", stream_line, status));
    end
  endtask

  // edge at which a timed write takes effect, 28 or 29 cycles into its slot
  function automatic longint write_target(input int slot, input int parity);
    longint target;
    target = line_edge(slot) + longint'(WRITE_OFFSET_CYCLES);
    if (target % 2 != longint'(parity))
      target++;
    return target;
  endfunction

  // Read STATUS just ahead of each timed write, so that a short state
  // before a commit is seen as well.
  task automatic timed_write(input int line, input int parity);
    int slot;
    longint target;
    logic [31:0] status;
    slot = int'(write_mem[line][71:40]);
    target = write_target(slot, parity);
    if (cycle > target - 40) begin
      report_error($sformatf("timed write %0d for slot %0d comes too late at cycle %0d", line, slot, cycle));
      return;
    end
    wait_edge(target - 40);
    read_reg(REG_STATUS, status);
    note_status(status);
    wait_point_before(target - 2);
    write_reg(write_mem[line][39:32], write_mem[line][31:0]);
    $display("cycle %0d: wrote %08h to 0x%02h, taking effect at edge %0d in slot %0d", cycle, write_mem[line][31:0],
             write_mem[line][39:32], write_effect_edge, slot);
    if (write_effect_edge != target)
      report_error($sformatf("timed write %0d took effect at edge %0d, planned %0d", line, write_effect_edge, target));
  endtask

  // Read the registers of every check line of one slot during slot + 2,
  // and PRS_CYCLES with them.
  task automatic timed_checks(inout int line);
    int slot;
    int group_line;
    logic [31:0] data;
    slot = int'(check_mem[line][103:72]);
    wait_edge(line_edge(slot + 2));
    group_line = 0;
    while (line < check_count && int'(check_mem[line][103:72]) == slot) begin
      read_reg(check_mem[line][71:64], data);
      $display("slot %0d: register 0x%02h = 0x%08h, expected 0x%08h under mask 0x%08h", slot, check_mem[line][71:64],
               data, check_mem[line][63:32], check_mem[line][31:0]);
      check_value($sformatf("register 0x%02h after slot %0d", check_mem[line][71:64], slot), data,
                  check_mem[line][63:32], check_mem[line][31:0]);
      if (check_mem[line][71:64] == REG_STATUS)
        note_status(data);
      if (check_groups < TIMED_DEPTH && group_line < 6)
        check_group_values[check_groups][group_line] = data & check_mem[line][31:0];
      group_line++;
      line++;
    end
    read_reg(REG_PRS_CYCLES, data);
    $display("slot %0d: PRS_CYCLES = %0d", slot, data);
    if (check_groups < TIMED_DEPTH)
      check_group_values[check_groups][6] = data;
    check_groups++;
  endtask

  // Run the timed writes and checks of a case in slot order, and poll
  // STATUS every POLL_SLOTS slots up to the last line of the case. A poll
  // that would delay a timed write is left out.
  task automatic run_schedule();
    int write_line;
    int check_line;
    int poll_line;
    int parity;
    longint write_at;
    longint check_at;
    longint poll_at;
    logic [31:0] status;
    axi_point();
    parity = int'((cycle + 1) % 2);
    state_history = "";
    state_letter = "";
    overrun_polled = 1'b0;
    check_groups = 0;
    write_line = 0;
    check_line = 0;
    poll_line = POLL_SLOTS;
    forever begin
      write_at = write_line < write_count ? write_target(int'(write_mem[write_line][71:40]), parity) - 64
                                          : 64'h7FFFFFFFFFFFFFFF;
      check_at = check_line < check_count ? line_edge(int'(check_mem[check_line][103:72]) + 2) : 64'h7FFFFFFFFFFFFFFF;
      poll_at = poll_line < sample_count ? line_edge(poll_line) : 64'h7FFFFFFFFFFFFFFF;
      if (write_at == 64'h7FFFFFFFFFFFFFFF && check_at == 64'h7FFFFFFFFFFFFFFF && poll_at == 64'h7FFFFFFFFFFFFFFF)
        break;
      if (write_at <= check_at && write_at <= poll_at) begin
        timed_write(write_line, parity);
        write_line++;
      end else if (check_at <= poll_at) begin
        timed_checks(check_line);
      end else begin
        if (poll_at + 200 < write_at && poll_at + 200 < check_at) begin
          wait_edge(poll_at);
          read_reg(REG_STATUS, status);
          note_status(status);
        end
        poll_line += POLL_SLOTS;
      end
    end
  endtask

  // mean soft magnitude of symbol a against symbol b, in percent
  function automatic longint magnitude_percent(input int a, input int b);
    if (symbol_magnitude[b] == 0)
      return 0;
    return 100 * symbol_magnitude[a] / symbol_magnitude[b];
  endfunction

  task automatic expect_percent(input string label, input int a, input int b, input int low, input int high);
    longint percent;
    if (a >= symbol_seen || b >= symbol_seen) begin
      report_error($sformatf("%s: symbols %0d and %0d did not both arrive", label, a, b));
      return;
    end
    percent = magnitude_percent(a, b);
    $display("%s: soft magnitude of stream symbol %0d is %0d%% of stream symbol %0d", label, a, percent, b);
    if (percent < low || percent > high)
      report_error($sformatf("%s: soft magnitude of stream symbol %0d is %0d%% of stream symbol %0d, expected %0d%% to %0d%%",
                             label, a, percent, b, low, high));
  endtask

  task automatic expect_limits(input string label, input int symbol, input int low, input int high);
    if (symbol >= symbol_seen) begin
      report_error($sformatf("%s: symbol %0d did not arrive", label, symbol));
      return;
    end
    $display("%s: %0d of the %0d soft values of stream symbol %0d at the 8-bit limits", label, symbol_limits[symbol],
             2 * CARRIERS, symbol);
    if (symbol_limits[symbol] < low || symbol_limits[symbol] > high)
      report_error($sformatf("%s: %0d soft values of stream symbol %0d at the limits, expected %0d to %0d", label,
                             symbol_limits[symbol], symbol, low, high));
  endtask

  // Check what holds without the model: symbols a frame, states in order,
  // quadrants of the transmitted data, no overrun.
  task automatic check_plain(input string frames_expected, input string states_expected);
    string frames_seen;
    int count;
    int checked;
    int wrong;
    logic [31:0] status;

    // group the symbols into frames by the gaps between their strobes
    frames_seen = "";
    count = 0;
    for (int s = 0; s < symbol_seen && s < SYMBOL_DEPTH; s++) begin
      if (s > 0 && strobe_edge[s] - strobe_edge[s - 1] > 3 * SYMBOL_CYCLES / 2) begin
        frames_seen = {frames_seen, $sformatf("%0d ", count)};
        count = 0;
      end
      count++;
    end
    frames_seen = {frames_seen, $sformatf("%0d", count)};
    $display("symbols a frame: %s, expected %s", frames_seen, frames_expected);
    if (frames_seen != frames_expected)
      report_error($sformatf("symbols a frame %s, expected %s", frames_seen, frames_expected));
    $display("states seen: %s, expected %s", state_history, states_expected);
    if (state_history != states_expected)
      report_error($sformatf("states seen %s, expected %s", state_history, states_expected));

    // compare each beat's quadrant with the transmitted one
    checked = 0;
    wrong = 0;
    for (int s = 0; s < symbol_seen && s < SYMBOL_DEPTH; s++) begin
      if (symbol_decisions[s] != CARRIERS)
        continue;
      checked++;
      if (symbol_agree[s] < CARRIERS * 95 / 100) begin
        wrong++;
        if (wrong <= 4)
          report_error($sformatf("symbol %0d: %0d of %0d beats in the transmitted quadrant, expected 95%%", s,
                                 symbol_agree[s], CARRIERS));
      end
    end
    $display("quadrants checked in %0d symbols, %0d below 95%%", checked, wrong);
    if (checked == 0)
      report_error("no symbol has transmitted quadrants to check");

    read_reg(REG_STATUS, status);
    check_value("STATUS.overrun at the end", status, 32'h0, 32'h1 << STATUS_OVERRUN);
  endtask

  // Results of a dropped window must not show: every check slot reads the
  // same PEAK, PEAK_PWR, peak_count and PRS_CYCLES, and the new phase
  // reference adds exactly one to peak_count.
  task automatic check_dropped_window();
    logic [31:0] status;
    logic [31:0] prs_cycles;
    if (check_groups < 3) begin
      report_error($sformatf("%0d check slots ran, expected 3", check_groups));
      return;
    end
    for (int g = 1; g < check_groups; g++)
      for (int k = 0; k < 7; k++)
        if (k != 0 && check_group_values[g][k] !== check_group_values[0][k])
          report_error($sformatf("value %0d of check slot %0d is %08h, %08h at the first", k, g,
                                 check_group_values[g][k], check_group_values[0][k]));
    for (int g = 1; g < check_groups; g++)
      if (check_group_values[g][0][15:12] !== check_group_values[0][0][15:12])
        report_error($sformatf("peak_count %0d at check slot %0d, %0d at the first", check_group_values[g][0][15:12], g,
                               check_group_values[0][0][15:12]));
    read_reg(REG_STATUS, status);
    if (status[15:12] !== 4'(check_group_values[0][0][15:12] + 4'd1))
      report_error($sformatf("peak_count %0d at the end, expected %0d", status[15:12],
                             4'(check_group_values[0][0][15:12] + 4'd1)));
    read_reg(REG_PRS_CYCLES, prs_cycles);
    $display("PRS_CYCLES %0d after the new phase reference", prs_cycles);
    if (prs_cycles == 32'h0 || prs_cycles > PRS_CYCLES_LIMIT)
      report_error($sformatf("PRS_CYCLES %0d after the new phase reference, expected 1 to %0d", prs_cycles,
                             PRS_CYCLES_LIMIT));
  endtask

  // Run a long case with its timed writes and checks, compare every beat
  // and the end registers with the model, then check the plain properties
  // of the case. Stream symbol n is symbol n + 1 of the first frame.
  task automatic test_long_case();
    run_case();
    run_schedule();
    wait_case_done();
    check_expect_regs();
    check_symbol_beats(-1);
    case (test_name)
      "load_soft": begin
        check_plain("75 2", "SAF");
        expect_limits("symbol 75 with its own frame's soft_shift 8", 74, 0, 2 * CARRIERS / 3);
        expect_limits("symbol 1 of the next frame with soft_shift 5", 75, 2 * CARRIERS * 2 / 3, 2 * CARRIERS);
        expect_percent("symbol 75 against symbol 74", 74, 73, 85, 115);
      end
      "load_mask_off": begin
        check_plain("75 2", "SAF");
        expect_percent("symbol 75 over its own frame's four branches", 74, 73, 85, 115);
        expect_percent("symbol 1 of the next frame over three branches", 75, 73, 0, 80);
      end
      "load_mask_on": begin
        check_plain("75 2", "SAF");
        expect_percent("symbol 75 over its own frame's three branches", 74, 73, 85, 115);
        expect_percent("symbol 1 of the next frame over four branches", 75, 73, 125, 1000);
        expect_percent("symbol 2 of the next frame over four branches", 76, 73, 125, 1000);
      end
      "load_run_off": check_plain("75 74 2", "SAFISA");
      "third_miss": begin
        check_plain("75 75 75 3", "SAFSA");
        check_dropped_window();
      end
      "two_path": check_plain("75 75 75 75", "SAF");
      default: report_error({"no plain checks for ", test_name});
    endcase
  endtask

  // find the first edge after a slot
  function automatic longint slot_end_edge(input int slot);
    return stream_base + longint'(SLOT_CYCLES) * (longint'(slot) + 1);
  endfunction

  // pick a slot whose end plus offset is an AXI edge
  function automatic int slot_for_axi_edge(input int offset, input int parity);
    int slot;
    slot = stream_line + 2;
    if ((slot_end_edge(slot) + longint'(offset)) % 2 != longint'(parity))
      slot++;
    return slot;
  endfunction

  task automatic wait_point_before(input longint edge_number);
    while (cycle < edge_number - 1)
      axi_point();
    if (cycle != edge_number - 1)
      report_error($sformatf("bench cannot reach edge %0d from cycle %0d", edge_number, cycle));
  endtask

  // The missed flag of branch 1 is first located by reads whose sampling
  // edge steps through the cycles after the slot end, then W1C writes are
  // placed two cycles before, at and two cycles after the edge that sets it.
  task automatic check_w1c_meets_update();
    int parity;
    int slot;
    int first_seen;
    int set_offset;
    longint target;
    logic [31:0] status;
    $display("cycle %0d: checking a W1C write that meets a flag update", cycle);
    axi_point();
    parity = int'((cycle + 1) % 2);
    first_seen = 999;
    for (int offset = -8; offset < 64 && first_seen == 999; offset++) begin
      slot = slot_for_axi_edge(offset, parity);
      target = slot_end_edge(slot) + longint'(offset);
      drop_branch = 1;
      drop_slot = slot;
      wait_point_before(target - 2);
      read_reg(REG_STATUS, status);
      if (read_sample_edge != target)
        report_error($sformatf("bench read sampled at edge %0d, planned %0d", read_sample_edge, target));
      if ((status & 32'h080) == 32'h080)
        first_seen = offset;
      wait_slot(slot + 2);
      drop_branch = -1;
      write_reg(REG_STATUS, 32'h080, 4'h1);
      expect_reg("STATUS.missed cleared between trials", REG_STATUS, 32'h0, 32'h3C0);
    end
    if (first_seen == 999) begin
      report_error("the missed flag of branch 1 never showed within 64 cycles of the slot end");
      return;
    end
    set_offset = first_seen - 1;
    $display("missed flag set at the edge %0d cycles after the slot end", set_offset);

    for (int shift = -2; shift <= 2; shift += 2) begin
      slot = slot_for_axi_edge(set_offset, parity);
      target = slot_end_edge(slot) + longint'(set_offset) + longint'(shift);
      drop_branch = 1;
      drop_slot = slot;
      wait_point_before(target - 2);
      write_reg(REG_STATUS, 32'h080, 4'h1);
      if (write_effect_edge != target)
        report_error($sformatf("bench write took effect at edge %0d, planned %0d", write_effect_edge, target));
      wait_slot(slot + 2);
      drop_branch = -1;
      expect_reg($sformatf("STATUS.missed after a W1C write %0d cycles from the edge that sets it", shift),
                 REG_STATUS, shift <= 0 ? 32'h080 : 32'h0, 32'h3C0);
      write_reg(REG_STATUS, 32'h080, 4'h1);
      expect_reg("STATUS.missed cleared between trials", REG_STATUS, 32'h0, 32'h3C0);
    end
  endtask

  // check the register map and the AXI protocol
  task automatic test_axi_regs();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_answer;
    logic [7:0] rw_offset [0:3];
    logic [31:0] rw_mask [0:3];
    logic [31:0] rw_reset [0:3];
    logic [7:0] unmapped [0:5];
    logic [31:0] status;
    axi_strict = 1'b1;
    watchdog_limit = cycle + 200000;
    rw_offset[0] = REG_CTRL;
    rw_offset[1] = REG_FREQ;
    rw_offset[2] = REG_SOFT;
    rw_offset[3] = REG_NULL;
    rw_mask[0] = 32'h000003F1;
    rw_mask[1] = 32'h00FFFFFF;
    rw_mask[2] = 32'h0000001F;
    rw_mask[3] = 32'h0000000F;
    rw_reset[0] = 32'hF0;
    rw_reset[1] = 32'h0;
    rw_reset[2] = 32'h8;
    rw_reset[3] = 32'h4;
    unmapped[0] = 8'h44;
    unmapped[1] = 8'h47;
    unmapped[2] = 8'h48;
    unmapped[3] = 8'h7C;
    unmapped[4] = 8'hC4;
    unmapped[5] = 8'hFC;

    // check reset values
    $display("cycle %0d: checking reset values", cycle);
    expect_reg("ID", REG_ID, ID_VALUE);
    for (int r = 0; r < 4; r++)
      expect_reg($sformatf("reset value of 0x%02h", rw_offset[r]), rw_offset[r], rw_reset[r]);
    expect_reg("COMMIT", REG_COMMIT, 32'h0);
    expect_reg("STATUS", REG_STATUS, 32'h0);
    expect_reg("LOOP", REG_LOOP, 32'h0);
    expect_reg("PEAK", REG_PEAK, 32'h0);
    expect_reg("PRS_CYCLES", REG_PRS_CYCLES, 32'h0);
    for (int b = 0; b < 4; b++)
      expect_reg($sformatf("PEAK_PWR%0d", b), REG_PEAK_PWR0 + 8'(4 * b), 32'h0);
    expect_reg("CARRIERS", REG_CARRIERS, 32'h0);
    expect_reg("CLIP01", REG_CLIP01, 32'h0);
    expect_reg("CLIP23", REG_CLIP23, 32'h0);

    // check read-write registers and byte strobes
    $display("cycle %0d: checking read-write registers", cycle);
    for (int r = 0; r < 4; r++) begin
      write_reg(rw_offset[r], 32'hFFFFFFFF);
      expect_reg($sformatf("0x%02h after all ones", rw_offset[r]), rw_offset[r], rw_mask[r]);
      write_reg(rw_offset[r], 32'h0);
      expect_reg($sformatf("0x%02h after zero", rw_offset[r]), rw_offset[r], 32'h0);
      write_reg(rw_offset[r], 32'hA5A5A5A5);
      expect_reg($sformatf("0x%02h after A5", rw_offset[r]), rw_offset[r], 32'hA5A5A5A5 & rw_mask[r]);
      for (int lane = 0; lane < 4; lane++) begin
        write_reg(rw_offset[r], 32'hFFFFFFFF);
        write_reg(rw_offset[r], 32'h0, 4'(1 << lane));
        expect_reg($sformatf("0x%02h after a zero in byte %0d", rw_offset[r], lane), rw_offset[r],
                   rw_mask[r] & ~(32'hFF << (8 * lane)));
      end
      write_reg(rw_offset[r], 32'h12345678, 4'h0);
      expect_reg($sformatf("0x%02h after a write without strobes", rw_offset[r]), rw_offset[r], rw_mask[r]);
      write_reg(rw_offset[r], rw_reset[r]);
    end

    // check that read-only registers ignore writes
    $display("cycle %0d: checking read-only registers", cycle);
    write_reg(REG_ID, 32'h0);
    expect_reg("ID after a write", REG_ID, ID_VALUE);
    for (int offset = 'h1C; offset <= 'h40; offset += 4) begin
      write_reg(8'(offset), 32'hFFFFFFFF);
      expect_reg($sformatf("0x%02h after a write", offset), 8'(offset), 32'h0);
    end
    write_reg(REG_STATUS, 32'hFFFFFFFF);
    expect_reg("STATUS after writing ones", REG_STATUS, 32'h0);
    write_reg(REG_COMMIT, 32'h1);
    expect_reg("COMMIT after a commit", REG_COMMIT, 32'h0);

    // check that address bits [1:0] are ignored
    write_reg(REG_FREQ | 8'h3, 32'h00345678);
    expect_reg("FREQ through offset 0x09", REG_FREQ | 8'h1, 32'h00345678);
    expect_reg("FREQ through offset 0x0A", REG_FREQ | 8'h2, 32'h00345678);

    // check unmapped addresses
    $display("cycle %0d: checking unmapped addresses", cycle);
    for (int u = 0; u < 6; u++) begin
      axi_read(unmapped[u], data, response);
      if (response !== 2'b10 || data !== 32'h0)
        report_error($sformatf("read of unmapped 0x%02h: response %b data %08h, expected SLVERR and 0", unmapped[u],
                               response, data));
      axi_write(unmapped[u], 32'hFFFFFFFF, 4'hF, response);
      if (response !== 2'b10)
        report_error($sformatf("write to unmapped 0x%02h answered %b, expected SLVERR", unmapped[u], response));
    end
    expect_reg("CTRL after unmapped writes", REG_CTRL, 32'hF0);
    expect_reg("FREQ after unmapped writes", REG_FREQ, 32'h00345678);
    expect_reg("STATUS after unmapped writes", REG_STATUS, 32'h0);

    // meet a read and a write at one edge
    $display("cycle %0d: checking a read and a write that meet", cycle);
    write_reg(REG_FREQ, 32'h00111111);
    axi_align();
    fork
      axi_read(REG_FREQ, data, response);
      axi_write(REG_FREQ, 32'h00222222, 4'hF, write_answer);
    join
    check_value("FREQ read at the edge of its write", data, 32'h00111111, 32'hFFFFFFFF);
    expect_reg("FREQ after the write that met a read", REG_FREQ, 32'h00222222);

    // delay the channels and the response readies
    $display("cycle %0d: checking delayed channels", cycle);
    fork
      axi_write(REG_NULL, 32'h9, 4'hF, write_answer, 0, 6, 3);
      begin
        axi_read(REG_ID, data, response);
        check_value("ID read while a write waits for its data", data, ID_VALUE, 32'hFFFFFFFF);
        axi_read(REG_NULL, data, response, 4);
        check_value("NULL read while a write waits", data, 32'h4, 32'hFFFFFFFF);
      end
    join
    if (write_answer !== 2'b00)
      report_error("write with late data not answered OKAY");
    expect_reg("NULL after the write with late data", REG_NULL, 32'h9);
    axi_write(REG_NULL, 32'h4, 4'hF, write_answer, 5, 0, 0);
    expect_reg("NULL after the write with a late address", REG_NULL, 32'h4);
    write_reg(REG_FREQ, 32'h0);

    // set W1C flags by dropping strobes
    $display("cycle %0d: checking W1C flags", cycle);
    write_reg(REG_CTRL, 32'hF1);
    write_reg(REG_COMMIT, 32'h1);
    wait_load_done(4);
    expect_reg("STATUS.state after run", REG_STATUS, 32'h2, 32'hE);
    sample_count = 0;
    tail_line = '0;
    for (int b = 0; b < 4; b++)
      tail_line[25 * b + 24] = 1'b1;
    stream_tail = 1'b1;
    drop_branch = 1;
    drop_slot = 6;
    axi_point();
    start_stream(cycle + 2);
    wait_slot(4);
    expect_reg("STATUS.missed with every strobe", REG_STATUS, 32'h0, 32'h3C0);
    wait_slot(9);
    expect_reg("STATUS.missed after a dropped strobe of branch 1", REG_STATUS, 32'h080, 32'h3C0);
    write_reg(REG_STATUS, 32'h0);
    expect_reg("STATUS.missed after writing zero", REG_STATUS, 32'h080, 32'h3C0);
    write_reg(REG_STATUS, 32'h080, 4'hE);
    expect_reg("STATUS.missed after a write without byte 0", REG_STATUS, 32'h080, 32'h3C0);
    write_reg(REG_STATUS, 32'h00E, 4'hF);
    expect_reg("STATUS.state after a write to it", REG_STATUS, 32'h2, 32'hE);
    write_reg(REG_STATUS, 32'h080, 4'h1);
    expect_reg("STATUS.missed after its W1C write", REG_STATUS, 32'h0, 32'h3C0);
    drop_branch = 2;
    drop_slot = stream_line + 2;
    wait_slot(drop_slot + 3);
    expect_reg("STATUS.missed after a dropped strobe of branch 2", REG_STATUS, 32'h100, 32'h3C0);
    write_reg(REG_STATUS, 32'h100, 4'h1);
    expect_reg("STATUS.missed after a W1C write to the wrong byte", REG_STATUS, 32'h100, 32'h3C0);
    write_reg(REG_STATUS, 32'h100, 4'h2);
    expect_reg("STATUS.missed after its W1C write in byte 1", REG_STATUS, 32'h0, 32'h3C0);
    drop_branch = -1;

    // meet a W1C write and a flag update
    check_w1c_meets_update();

    // read core status while searching
    expect_reg("CARRIERS while searching", REG_CARRIERS, 32'h0);
    read_reg(REG_STATUS, status);
    check_value("STATUS while searching", status, 32'h2, 32'h0000FFFF);

    // return to idle
    write_reg(REG_CTRL, 32'hF0);
    write_reg(REG_COMMIT, 32'h1);
    wait_load_done(4);
    expect_reg("STATUS.state after run cleared", REG_STATUS, 32'h0, 32'hE);

    check_clip_counts();
  endtask

  // take edge of a stream line
  function automatic longint line_edge(input int line);
    return stream_base + longint'(SLOT_CYCLES) * longint'(line);
  endfunction

  // one line with every strobe, zero samples and the given fields
  function automatic logic [99:0] clip_line(input logic [24:0] field0, input logic [24:0] field1,
                                             input logic [24:0] field2, input logic [24:0] field3);
    return {field3, field2, field1, field0};
  endfunction

  // Chosen clipped samples in IDLE and in SEARCH with three branches
  // disabled, a read at each side of the edge at which a count advances,
  // counts past 49,152, writes to both registers, and each reset alone with
  // samples at full scale on every slot.
  task automatic check_clip_counts();
    localparam logic [24:0] ZERO = {1'b1, 24'h0};
    int base;
    int parity;
    int line;
    longint target;
    logic [31:0] earlier;
    logic [31:0] clip01;
    logic [31:0] clip23;
    logic [7:0] address;
    $display("cycle %0d: checking the clip counts in IDLE", cycle);
    expect_reg("CLIP01 before any clipped sample", REG_CLIP01, 32'h0);
    expect_reg("CLIP23 before any clipped sample", REG_CLIP23, 32'h0);

    // place a few clipped samples, near misses and a clipped sample without
    // its strobe; the stream leaves each line at the pins between strobes
    base = stream_line + 4;
    clip_lines[base] = clip_line({1'b1, 12'h800, 12'h000}, ZERO, ZERO, ZERO);
    clip_lines[base + 1] = clip_line(ZERO, ZERO, {1'b1, 12'h000, 12'h800}, ZERO);
    clip_lines[base + 2] = clip_line(ZERO, {1'b1, 12'h000, 12'h7FF}, ZERO, ZERO);
    clip_lines[base + 3] = clip_line(ZERO, {1'b1, 12'h7FF, 12'h800}, ZERO, ZERO);
    clip_lines[base + 4] = clip_line(ZERO, ZERO, ZERO, {1'b1, 12'h7FF, 12'h001});
    clip_lines[base + 5] = clip_line(ZERO, ZERO, {1'b1, 12'h123, 12'h800}, ZERO);
    clip_lines[base + 6] = clip_line({1'b1, 12'h7FE, 12'h801}, {1'b1, 12'h801, 12'h7FE}, {1'b1, 12'hFFF, 12'h001},
                                     {1'b1, 12'h7FE, 12'h801});
    clip_lines[base + 7] = clip_line({1'b1, 12'h001, 12'hFFF}, {1'b0, 12'h800, 12'h7FF}, ZERO,
                                     {1'b0, 12'h7FF, 12'h7FF});
    clip_lines[base + 8] = clip_line({1'b1, 12'h7FF, 12'h7FF}, ZERO, {1'b1, 12'h800, 12'h000}, ZERO);

    // add two more strobes inside one slot, both clipped on branch 0
    burst_line = clip_line({1'b1, 12'h000, 12'h800}, ZERO, ZERO, ZERO);
    burst_from = line_edge(base + 8) + 20;
    burst_to = burst_from + 1;
    wait_slot(base + 2);
    read_reg(REG_CLIP01, clip01);
    read_reg(REG_CLIP23, clip23);
    wait_slot(base + 10);
    expect_reg("CLIP01 after the chosen samples in IDLE", REG_CLIP01, 32'h0002_0004);
    expect_reg("CLIP23 after the chosen samples in IDLE", REG_CLIP23, 32'h0001_0003);
    clip_lines.delete();

    // read at the edge at which a count advances and one edge later
    $display("cycle %0d: checking reads that meet a count as it advances", cycle);
    for (int trial = 0; trial < 4; trial++) begin
      address = trial % 2 == 0 ? REG_CLIP01 : REG_CLIP23;
      read_reg(address, earlier);
      axi_point();
      parity = int'((cycle + 1) % 2);
      line = stream_line + 2;
      if ((line_edge(line) + 2 + longint'(trial / 2)) % 2 != longint'(parity))
        line++;
      target = line_edge(line) + 2 + longint'(trial / 2);
      clip_lines[line] = clip_line(full_scale_field(trial), full_scale_field(trial + 1), full_scale_field(trial + 2),
                                   full_scale_field(trial + 3));
      wait_point_before(target - 2);
      read_reg(address, clip01);
      if (read_sample_edge != target)
        report_error($sformatf("bench read sampled at edge %0d, planned %0d", read_sample_edge, target));
      check_value($sformatf("0x%02h read %0d edges after a clipped sample is taken", address, target - line_edge(line)),
                  clip01, trial / 2 == 0 ? earlier : earlier + 32'h0001_0001, 32'hFFFFFFFF);
      wait_slot(line + 1);
      clip_lines.delete();
      expect_reg($sformatf("0x%02h after the sample that met a read", address), address, earlier + 32'h0001_0001);
    end

    // take every count past 49,152
    clip_long_burst();

    // write both registers, which must keep their counts
    $display("cycle %0d: checking writes to the clip counts", cycle);
    read_reg(REG_CLIP01, clip01);
    read_reg(REG_CLIP23, clip23);
    write_reg(REG_CLIP01, 32'h0);
    write_reg(REG_CLIP23, 32'hFFFFFFFF);
    write_reg(REG_CLIP01, 32'h12345678, 4'h3);
    write_reg(REG_CLIP23, 32'h0, 4'hC);
    expect_reg("CLIP01 after writes", REG_CLIP01, clip01);
    expect_reg("CLIP23 after writes", REG_CLIP23, clip23);

    // run with branch 0 alone enabled, the others still counted
    $display("cycle %0d: checking the clip counts with branches 1 to 3 disabled", cycle);
    write_reg(REG_CTRL, 32'h11);
    write_reg(REG_COMMIT, 32'h1);
    wait_load_done(4);
    expect_reg("STATUS.state with branch 0 alone", REG_STATUS, 32'h2, 32'hE);
    base = stream_line + 2;
    for (int n = 0; n < 5; n++)
      clip_lines[base + n] = clip_line(full_scale_field(n), full_scale_field(n + 1), full_scale_field(n + 2),
                                       full_scale_field(n + 3));
    wait_slot(base + 6);
    clip_lines.delete();
    expect_reg("CLIP01 with branch 1 disabled", REG_CLIP01, clip01 + 32'h0005_0005);
    expect_reg("CLIP23 with branches 2 and 3 disabled", REG_CLIP23, clip23 + 32'h0005_0005);

    // clip every line from here on, one part at a time
    for (int b = 0; b < 4; b++)
      clip_from[b] = stream_line + 1;
    wait_slot(stream_line + 2);
    for (int r = 0; r < 2; r++)
      clip_reset_axi(r == 0 ? REG_CLIP01 : REG_CLIP23);
    for (int r = 0; r < 2; r++)
      clip_reset_core(r == 0 ? REG_CLIP01 : REG_CLIP23, r);
    for (int b = 0; b < 4; b++)
      clip_from[b] = -1;
    stream_on = 1'b0;
  endtask

  // Strobe clipped samples on every branch at every edge between the
  // stream's own strobes, so that bits 14 and 15 of each count rise within a
  // short run. Each extra strobe in a slot counts, and the zero samples of
  // the stream's strobes must not.
  task automatic clip_long_burst();
    localparam int SEGMENT_EDGES = 4096;
    localparam int SEGMENTS = 13;
    logic [31:0] start [2];
    logic [31:0] data;
    logic [15:0] added;
    logic [31:0] expected [2];
    longint slot_edges;
    read_reg(REG_CLIP01, start[0]);
    read_reg(REG_CLIP23, start[1]);
    @(negedge clk_core);
    burst_line = clip_line(full_scale_field(0), full_scale_field(1), full_scale_field(2), full_scale_field(3));
    burst_from = cycle + 2;
    burst_to = burst_from + longint'(SEGMENT_EDGES * SEGMENTS) - 1;
    $display("cycle %0d: clipped samples on every branch at edges %0d to %0d", cycle, burst_from, burst_to);

    // read both counts near the end of each segment, then step the codes
    for (int s = 1; s <= SEGMENTS; s++) begin
      skip_cycles(int'(burst_from + longint'(SEGMENT_EDGES * s) - 48 - cycle));
      read_reg(REG_CLIP01, data);
      $display("cycle %0d: CLIP01 = 0x%08h sampled at edge %0d", cycle, data, read_sample_edge);
      read_reg(REG_CLIP23, data);
      $display("cycle %0d: CLIP23 = 0x%08h sampled at edge %0d", cycle, data, read_sample_edge);
      burst_line = clip_line(full_scale_field(s), full_scale_field(s + 1), full_scale_field(s + 2),
                             full_scale_field(s + 3));
    end
    while (cycle <= burst_to)
      @(negedge clk_core);

    // count every burst edge but the stream's
    slot_edges = (burst_to - stream_base) / longint'(SLOT_CYCLES)
                 - (burst_from - 1 - stream_base) / longint'(SLOT_CYCLES);
    added = 16'(burst_to - burst_from + 1 - slot_edges);
    for (int r = 0; r < 2; r++) begin
      expected[r] = {start[r][31:16] + added, start[r][15:0] + added};
      if (expected[r][31:30] != 2'b11 || expected[r][15:14] != 2'b11)
        report_error($sformatf("burst of %0d clipped samples leaves 0x%08h, short of bits 14 and 15", added,
                               expected[r]));
    end
    expect_reg($sformatf("CLIP01 after %0d clipped samples", added), REG_CLIP01, expected[0]);
    expect_reg($sformatf("CLIP23 after %0d clipped samples", added), REG_CLIP23, expected[1]);
  endtask

  // Reset the AXI domain alone while clipped samples arrive, with a read of
  // one clip register held through the reset, which completes its handshake
  // at the second edge after R.
  task automatic clip_reset_axi(input logic [7:0] address);
    logic [31:0] earlier;
    longint sample_edge;
    read_reg(address, earlier);
    axi_point();
    rst_axi_n = 1'b0;
    axi_quiet_from = cycle + 3;
    axi_quiet_to = 64'h7FFFFFFFFFFFFFFF;
    $display("cycle %0d: rst_axi_n low with every sample clipped, 0x%02h at 0x%08h", cycle, address, earlier);
    axi_point();
    axi_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    repeat (64) axi_point();

    // release and expect the read in the first cycle after R
    rst_axi_n = 1'b1;
    axi_quiet_to = cycle + 4;
    axi_point();
    axi_point();
    axi_point();
    axi_point();
    s_axi_arvalid = 1'b0;
    axi_point();
    sample_edge = cycle - 1;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
      report_error($sformatf("read of 0x%02h in the first cycle after the AXI reset: rvalid %b rresp %b", address,
                             s_axi_rvalid, s_axi_rresp));
    end else begin
      check_clip_read(address, s_axi_rdata, sample_edge);
      if (s_axi_rdata[15:0] - earlier[15:0] < 16'd2 || s_axi_rdata[31:16] - earlier[31:16] < 16'd2)
        report_error($sformatf("0x%02h went from 0x%08h to 0x%08h over an AXI reset of 128 cycles", address, earlier,
                               s_axi_rdata));
    end
    axi_point();
    s_axi_rready = 1'b0;
    s_axi_araddr = 8'h00;
  endtask

  // Reset the core alone while clipped samples arrive, strobe clipped samples
  // at every edge up to R, then restart the stream at the first edge after R
  // and read one clip register in the first cycle after R. The release moves
  // by `shift` edges, so that the read samples at R + 3 or R + 4.
  task automatic clip_reset_core(input logic [7:0] address, input int shift);
    logic [31:0] data;
    longint low_edge;
    longint release_edge;
    read_reg(REG_CLIP01, data);
    read_reg(REG_CLIP23, data);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    low_edge = cycle + 1;
    core_reset_from = low_edge + 1;
    core_reset_to = 64'h7FFFFFFFFFFFFFFF;
    $display("cycle %0d: rst_core_n low with every sample clipped, first sampled at edge %0d", cycle, low_edge);
    wait_cycles(3);
    while (cycle < low_edge + 2 * SLOT_CYCLES) begin
      expect_reg("CLIP01 during the core reset", REG_CLIP01, 32'h0);
      expect_reg("CLIP23 during the core reset", REG_CLIP23, 32'h0);
    end

    // plan the release four edges ahead, with strobes on the last edges in reset
    @(negedge clk_core);
    release_edge = cycle + 6 + longint'(shift);
    stream_on = 1'b0;
    burst_line = clip_line(full_scale_field(0), full_scale_field(1), full_scale_field(2), full_scale_field(3));
    burst_from = release_edge - 3;
    burst_to = release_edge;
    for (int b = 0; b < 4; b++)
      clip_from[b] = 0;
    start_stream(release_edge + 1);
    while (cycle < release_edge - 2)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_to = release_edge;
    $display("cycle %0d: rst_core_n high, R at edge %0d", cycle, release_edge);
    wait_cycles(2);
    read_reg(address, data);
    $display("0x%02h = 0x%08h sampled at edge %0d, R + %0d", address, data, read_sample_edge,
             read_sample_edge - release_edge);
    check_value($sformatf("0x%02h read in the first cycle after the core reset", address), data,
                read_sample_edge >= release_edge + 4 ? 32'h0001_0001 : 32'h0, 32'hFFFFFFFF);
    expect_reg("CLIP01 after the first sample after the core reset", REG_CLIP01, 32'h0001_0001);
    expect_reg("CLIP23 after the first sample after the core reset", REG_CLIP23, 32'h0001_0001);
    while (cycle < line_edge(2) + 8)
      @(negedge clk_core);
    expect_reg("CLIP01 three samples after the core reset", REG_CLIP01, 32'h0003_0003);
    expect_reg("CLIP23 three samples after the core reset", REG_CLIP23, 32'h0003_0003);
  endtask

  // Clip every sample of every branch past the wrap of its count. Branch b
  // starts 300 lines after branch b - 1, so the four counts wrap apart, and
  // each read is checked against the lines clipped up to its edge.
  task automatic test_clip_wrap();
    localparam int LAST_LINE = 66800;
    longint taken;
    logic [15:0] expected;
    logic [31:0] data;
    int point;
    axi_strict = 1'b1;
    watchdog_limit = cycle + longint'(SLOT_CYCLES) * longint'(LAST_LINE + 100);
    sample_count = 0;
    tail_line = '0;
    for (int b = 0; b < 4; b++) begin
      tail_line[25 * b + 24] = 1'b1;
      clip_from[b] = 1 + 300 * b;
    end
    stream_tail = 1'b1;
    axi_point();
    start_stream(cycle + 2);
    $display("cycle %0d: every branch clipped from line %0d on, 300 lines apart", cycle, clip_from[0]);
    point = 0;
    while (point < LAST_LINE) begin
      if (point < 65536 - 4096)
        point += 4096;
      else if (point < 65536 + 1200)
        point += 100;
      else
        point = LAST_LINE;
      wait_slot(point);
      for (int r = 0; r < 2; r++) begin
        read_reg(r == 0 ? REG_CLIP01 : REG_CLIP23, data);
        taken = (read_sample_edge - 3 - stream_base) / longint'(SLOT_CYCLES) + 1;
        for (int k = 0; k < 2; k++) begin
          expected = taken > longint'(clip_from[2 * r + k]) ? 16'(taken - longint'(clip_from[2 * r + k])) : 16'h0;
          if (data[16 * k +: 16] !== expected)
            report_error($sformatf("clip count of branch %0d at line %0d: read %0d, expected %0d", 2 * r + k, point,
                                   data[16 * k +: 16], expected));
        end
        if (point % 4096 == 0 || point == LAST_LINE)
          $display("cycle %0d: line %0d, 0x%02h = 0x%08h", cycle, point, r == 0 ? REG_CLIP01 : REG_CLIP23, data);
      end
    end
    stream_on = 1'b0;
  endtask

  // write over AXI on scan_clk, with every channel ready at once
  task automatic scan_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int steps;
    @(negedge scan_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    steps = 0;
    while (!(address_done && data_done) || s_axi_bvalid !== 1'b1) begin
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge scan_clk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      steps++;
      if (steps > 50) begin
        report_error($sformatf("write 0x%02h on scan_clk never answered", address));
        break;
      end
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
      report_error($sformatf("write 0x%02h on scan_clk answered %b", address, s_axi_bresp));
    @(negedge scan_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // read over AXI on scan_clk
  task automatic scan_read(input logic [7:0] address, output logic [31:0] data);
    int steps;
    @(negedge scan_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    data = 'x;
    steps = 0;
    while (s_axi_rvalid !== 1'b1) begin
      if (s_axi_arready === 1'b1) begin
        @(negedge scan_clk);
        s_axi_arvalid = 1'b0;
      end else begin
        @(negedge scan_clk);
      end
      steps++;
      if (steps > 50) begin
        report_error($sformatf("read 0x%02h on scan_clk never answered", address));
        break;
      end
    end
    data = s_axi_rdata;
    @(negedge scan_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A commit on scan_clk must reach the core, whose root follows scan_clk in
  // scan mode. Switch the muxes while every clock is low to avoid a runt edge.
  task automatic test_scan_mode();
    logic [31:0] data;
    logic [31:0] status;
    int reads;
    watchdog_limit = cycle + 100000;
    expect_reg("STATUS before scan mode", REG_STATUS, 32'h0, 32'h1E);

    // select scan_clk at both roots
    axi_point();
    scan_mode = 1'b1;
    scan_run = 1'b1;
    $display("cycle %0d: scan_mode high, scan_clk running at %0.1f ns", cycle, SCAN_PERIOD_NS);
    repeat (4) @(negedge scan_clk);

    // commit a run on scan_clk
    scan_read(REG_ID, data);
    check_value("ID read on scan_clk", data, ID_VALUE, 32'hFFFFFFFF);
    scan_write(REG_CTRL, 32'hF1);
    scan_write(REG_COMMIT, 32'h1);
    reads = 0;
    forever begin
      scan_read(REG_STATUS, status);
      reads++;
      if (status[STATUS_LOAD_PENDING] === 1'b0 || reads >= 20)
        break;
    end
    $display("cycle %0d: STATUS %08h on scan_clk after %0d reads", cycle, status, reads);
    check_value("STATUS after a commit on scan_clk", status, 32'h2, 32'h1E);

    // return both roots to the functional clocks
    scan_run = 1'b0;
    repeat (3) #(SCAN_PERIOD_NS);
    axi_point();
    scan_mode = 1'b0;
    $display("cycle %0d: scan_mode low", cycle);
    repeat (4) axi_point();
    expect_reg("STATUS after scan mode", REG_STATUS, 32'h2, 32'h1E);
    write_reg(REG_CTRL, 32'hF0);
    write_reg(REG_COMMIT, 32'h1);
    wait_load_done(4);
    expect_reg("STATUS.state after run cleared", REG_STATUS, 32'h0, 32'hE);
  endtask

  // run the test named by the plusargs
  initial begin
    cycle = 0;
    errors = 0;
    beat_mismatches = 0;
    watchdog_limit = 64'h7FFFFFFFFFFFFFFF;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    drive_samples('0);
    sb_ready = 1'b0;
    s_axi_awaddr = 8'h00;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 8'h00;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    stream_on = 1'b0;
    stream_tail = 1'b1;
    stream_base = 0;
    stream_next_edge = 0;
    stream_line = 0;
    tail_line = '0;
    drop_branch = -1;
    drop_slot = -1;
    for (int b = 0; b < 4; b++)
      clip_from[b] = -1;
    burst_from = 0;
    burst_to = -1;
    sink_mode = SINK_HIGH;
    sink_checks = 1'b0;
    sink_hold = 1'b0;
    sink_hold_until = 0;
    short_stall_symbols = 0;
    random_ready_symbols = 0;
    stall_count = 0;
    offered_last = 1'b0;
    offered_value = '0;
    expect_index = 0;
    beat_total = 0;
    symbol_seen = 0;
    beat_position = 0;
    overrun_allowed = 1'b0;
    overrun_seen = 1'b0;
    overrun_cut = 0;
    zero_symbol = -1;
    sb_quiet_from = 64'h7FFFFFFFFFFFFFFF;
    sb_quiet_to = 0;
    axi_quiet_from = 64'h7FFFFFFFFFFFFFFF;
    axi_quiet_to = 0;
    core_reset_from = 64'h7FFFFFFFFFFFFFFF;
    core_reset_to = 0;
    axi_strict = 1'b0;
    read_sample_edge = 0;
    write_effect_edge = 0;
    sample_count = 0;
    soft_count = 0;
    expect_count = 0;
    case_symbols = 0;
    reference_branch = 0;

    // read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("error_limit=%d", error_limit))
      $display("note: error limit %0d", error_limit);
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "ready_random", "resets": case_name = "workload";
      "sink": case_name = "missed_strobe";
      default: case_name = test_name;
    endcase
    if (!$value$plusargs("restart_case=%s", restart_case))
      restart_case = "gi_acq";
    if ($value$plusargs("case=%s", case_name))
      $display("note: case %s chosen by plusarg", case_name);
    // a patched copy of the tree keeps its cases below the build folder
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    case_dir = {case_root, "/", case_name};
    if ($value$plusargs("case_dir=%s", case_dir))
      $display("note: vectors read from %s", case_dir);
    $display("test %s, seed %0d, clk_core period %f ns", test_name, seed, period_ns);

    reset_both();
    case (test_name)
      "workload": test_workload();
      "ready_random": test_ready_random();
      "sink": test_sink();
      "resets": test_resets();
      "axi_regs": test_axi_regs();
      "scan_mode": test_scan_mode();
      "clip_wrap": test_clip_wrap();
      "freq_offset", "gi_acq", "gi_branch3", "full_scale", "missed_strobe", "window_move", "prs_freq",
      "readout_limit", "first_path":
        test_case_only();
      "load_soft", "load_mask_off", "load_mask_on", "load_run_off", "third_miss", "two_path":
        test_long_case();
      default: report_error({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  /* verilator lint_on PROCASSINIT */

endmodule
