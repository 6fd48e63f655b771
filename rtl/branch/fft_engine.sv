// Transform engine

module fft_engine #(
  parameter int BFLY_COUNT = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // start of a forward (inverse = 0) or inverse transform, abort of a run
  input  logic               start,
  input  logic               inverse,
  input  logic               abort,
  output logic               busy,
  output logic               done,

  // symbol banks, driven while busy; read data two cycles after the address
  output logic        [1:0]  bank_cs,
  output logic        [1:0]  bank_we,
  output logic        [8:0]  bank_addr  [2],
  output logic        [63:0] bank_wdata [2],
  input  logic        [63:0] bank_rdata [2],

  // peak of the inverse transform, valid with done
  output logic        [10:0] peak_pos,
  output logic        [31:0] peak_pwr
);

  localparam logic DUAL = (BFLY_COUNT == 2);
  localparam logic [3:0] LAST_PASS = DUAL ? 4'd5 : 4'd10;

  typedef struct packed {
    logic       dual;        // two stages on four words
    logic       in_word;     // first stage pairs the two lanes of a word
    logic [3:0] pair_bit;    // word bit of the first stage
    logic [3:0] group_bit;   // word bit of the second stage
    logic [3:0] low_bit;
    logic [3:0] high_bit;
    logic [3:0] stage;       // first stage of the pass
  } pass_config_t;

  // Transform control
  logic               running;
  logic               finishing;
  logic               complete;
  logic               inverse_mode;
  logic        [3:0]  pass;
  pass_config_t       config_now;

  // Bank request side
  logic               read_active;
  logic        [9:0]  read_count;
  logic        [9:0]  write_count;
  logic        [9:0]  read_word;
  logic        [9:0]  write_word;
  logic        [1:0]  read_request;
  logic        [1:0]  write_request;
  logic               pass_end;

  // First butterfly level
  logic        [2:0]  read_delay;
  logic               first_pre;
  logic        [9:0]  first_count;
  logic        [9:0]  first_word;
  logic               first_valid;
  logic               first_lead;
  logic               first_swap;
  logic               first_pair;
  logic        [10:0] first_index;
  logic        [63:0] hold_a;
  logic        [63:0] hold_b;
  logic        [63:0] word_a;
  logic        [63:0] word_b;
  logic        [63:0] word_lower;
  logic        [63:0] word_upper;
  logic        [31:0] first_a;
  logic        [31:0] first_b;
  logic        [2:0]  first_tag  [4];
  logic        [3:0]  first_live;
  logic               first_butterfly_valid;
  logic               first_out_valid;
  logic               first_out_lead;
  logic               first_out_swap;
  logic               first_out_pair;
  logic signed [15:0] first_x_re, first_x_im, first_y_re, first_y_im;
  logic        [31:0] first_x;
  logic        [31:0] first_y;

  // Second butterfly level
  logic               second_out_valid;
  logic        [1:0]  second_out_step;
  logic signed [15:0] second_x_re, second_x_im, second_y_re, second_y_im;

  // Write-back assembly
  logic               result_valid;
  logic               result_lead;
  logic               result_swap;
  logic               result_in_word;
  logic        [31:0] result_x;
  logic        [31:0] result_y;
  logic        [31:0] held_x;
  logic        [31:0] held_y;
  logic               assembled;
  logic               assembled_late;

  // Peak search
  logic               peak_stage;
  logic        [9:0]  tap_count;
  logic               power_valid;
  logic        [9:0]  power_tap;
  logic        [30:0] square_x_re, square_x_im, square_y_re, square_y_im;
  logic               sum_valid;
  logic        [9:0]  sum_tap;
  logic        [31:0] power_x;
  logic        [31:0] power_y;
  logic        [31:0] candidate_pwr;
  logic        [10:0] candidate_pos;

  // Rule checks
  logic               cycle_phase;
  logic               bank0_phase;
  logic        [14:0] writes_done;

  function automatic logic [9:0] insert_bit(input logic [9:0] value, input logic [3:0] position,
                                            input logic bit_value);
    logic [9:0] low_mask;
    low_mask = (10'd1 << position) - 10'd1;
    return ((value & ~low_mask) << 1) | (value & low_mask) | (10'(bit_value) << position);
  endfunction

  function automatic logic [9:0] set_bit(input logic [9:0] value, input logic [3:0] position,
                                         input logic bit_value);
    return value | (10'(bit_value) << position);
  endfunction

  // Find a word of a single pass from its pair and bank
  function automatic logic [9:0] pair_word(input pass_config_t cfg, input logic [8:0] pair,
                                           input logic bank);
    logic [9:0] base;
    base = insert_bit({1'b0, pair}, cfg.pair_bit, 1'b0);
    return set_bit(base, cfg.pair_bit, ^base ^ bank);
  endfunction

  // Find a word of a dual pass from its group, group bit and bank. Words r0
  // and r1 of a group have the group bit clear, r2 and r3 have it set, and
  // each of these pairs is read bank 0 first.
  function automatic logic [9:0] group_word(input pass_config_t cfg, input logic [7:0] group,
                                            input logic upper, input logic bank);
    logic [9:0] base;
    base = insert_bit(insert_bit({2'b0, group}, cfg.low_bit, 1'b0), cfg.high_bit, 1'b0);
    base = set_bit(base, cfg.group_bit, upper);
    return set_bit(base, cfg.pair_bit, ^base ^ bank);
  endfunction

  function automatic logic [10:0] twiddle_of(input logic [10:0] sample, input logic [3:0] stage,
                                             input logic backward);
    logic [10:0] mask;
    if (backward) begin
      mask = (11'd1 << stage) - 11'd1;
      return (sample & mask) << (4'd10 - stage);
    end
    mask = (11'd1 << (4'd10 - stage)) - 11'd1;
    return (sample & mask) << stage;
  endfunction

  function automatic pass_config_t config_of(input logic [3:0] number, input logic backward);
    pass_config_t cfg;
    cfg = '0;
    if (DUAL && number < 4'd5) begin
      cfg.dual  = 1'b1;
      cfg.stage = {number[2:0], 1'b0};
      if (!backward) begin
        cfg.pair_bit  = 4'd9 - cfg.stage;
        cfg.group_bit = 4'd8 - cfg.stage;
      end else if (number == 4'd0) begin
        // Stage 0 pairs the lanes of each word. Word bit 1 only forms the groups.
        cfg.in_word   = 1'b1;
        cfg.pair_bit  = 4'd1;
        cfg.group_bit = 4'd0;
      end else begin
        cfg.pair_bit  = cfg.stage - 4'd1;
        cfg.group_bit = cfg.stage;
      end
    end else begin
      cfg.stage = DUAL ? 4'd10 : number;
      if (!backward) begin
        cfg.in_word  = (cfg.stage == 4'd10);
        cfg.pair_bit = cfg.in_word ? 4'd0 : 4'd9 - cfg.stage;
      end else begin
        cfg.in_word  = (cfg.stage == 4'd0);
        cfg.pair_bit = cfg.in_word ? 4'd0 : cfg.stage - 4'd1;
      end
    end
    cfg.low_bit  = (cfg.pair_bit < cfg.group_bit) ? cfg.pair_bit : cfg.group_bit;
    cfg.high_bit = (cfg.pair_bit < cfg.group_bit) ? cfg.group_bit : cfg.pair_bit;
    return cfg;
  endfunction

  // Sequence the passes
  assign pass_end = write_request[1] && write_count == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      finishing    <= 1'b0;
      inverse_mode <= 1'b0;
      pass         <= '0;
      config_now   <= '0;
      read_active  <= 1'b0;
      read_count   <= '0;
      busy         <= 1'b0;
      complete     <= 1'b0;
    end else begin
      complete <= 1'b0;

      if (abort) begin
        running     <= 1'b0;
        finishing   <= 1'b0;
        read_active <= 1'b0;
        busy        <= 1'b0;
      end else if (start && !busy) begin
        busy         <= 1'b1;
        running      <= 1'b1;
        inverse_mode <= inverse;
        pass         <= '0;
        config_now   <= config_of(4'd0, inverse);
        read_active  <= 1'b1;
        read_count   <= '0;
      end

      if (read_active && !abort) begin
        read_count <= read_count + 10'd1;
        if (read_count == 10'd1023) begin
          read_active <= 1'b0;
        end
      end

      // Start the next pass in the cycle after the last write of this one
      if (running && pass_end && !abort) begin
        if (pass == LAST_PASS) begin
          running   <= 1'b0;
          finishing <= 1'b1;
        end else begin
          pass        <= pass + 4'd1;
          config_now  <= config_of(pass + 4'd1, inverse_mode);
          read_active <= 1'b1;
          read_count  <= '0;
        end
      end

      // Let the peak search take its last pair
      if (finishing && !abort) begin
        finishing <= 1'b0;
        busy      <= 1'b0;
        complete  <= 1'b1;
      end
    end
  end

  // Give no done in the cycle of an abort
  assign done = complete & ~abort;

  // Form the read and write addresses
  always_comb begin
    if (config_now.dual) begin
      read_word  = group_word(config_now, read_count[9:2], read_count[1], read_count[0]);
      write_word = group_word(config_now, write_count[9:2], ~(write_count[1] ^ write_count[0]),
                              write_count[0]);
    end else begin
      read_word  = pair_word(config_now, read_count[9:1], read_count[0]);
      write_word = pair_word(config_now, write_count[9:1], write_count[0]);
    end
  end

  assign read_request  = read_active ? (read_count[0] ? 2'b10 : 2'b01) : 2'b00;
  assign write_request = {assembled_late, assembled};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_cs     <= '0;
      bank_we     <= '0;
      write_count <= '0;
    end else begin
      bank_cs <= abort ? 2'b00 : read_request | write_request;
      bank_we <= abort ? 2'b00 : write_request;
      if (start && !busy) begin
        write_count <= '0;
      end else if (write_request != 2'b00) begin
        write_count <= write_count + 10'd1;
      end
    end
  end

  // Register the bank addresses
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_request[bank]) begin
        bank_addr[bank] <= write_word[9:1];
      end else if (read_request[bank]) begin
        bank_addr[bank] <= read_word[9:1];
      end
    end
  end

  // Schedule the first level four cycles after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay  <= '0;
      first_valid <= 1'b0;
      first_count <= '0;
    end else begin
      read_delay  <= abort ? 3'b000 : {read_delay[1:0], read_active};
      first_valid <= first_pre & ~abort;
      if (start && !busy) begin
        first_count <= '0;
      end else if (first_pre) begin
        first_count <= first_count + 10'd1;
      end
    end
  end

  assign first_pre = read_delay[2];

  // Address the lower word of the first level's pair
  always_comb begin
    if (config_now.dual) begin
      first_word = set_bit(insert_bit(insert_bit({2'b0, first_count[9:2]}, config_now.low_bit, 1'b0),
                                      config_now.high_bit, 1'b0),
                           config_now.group_bit, first_count[1]);
    end else begin
      first_word = insert_bit({1'b0, first_count[9:1]}, config_now.pair_bit, 1'b0);
    end
  end

  // Describe the next first-level butterfly
  always_ff @(posedge clk) begin
    if (first_pre) begin
      first_lead  <= ~first_count[0];
      first_swap  <= ^first_word;
      first_pair  <= first_count[1];
      first_index <= twiddle_of({first_word, first_count[0]}, config_now.stage, inverse_mode);
    end
  end

  // Hold the even-parity word, then its partner
  always_ff @(posedge clk) begin
    if (first_pre && !first_count[0]) begin
      hold_a <= bank_rdata[0];
    end
    if (first_valid && first_lead) begin
      hold_b <= bank_rdata[1];
    end
  end

  // Pick the operands of the first level
  always_comb begin
    word_a = hold_a;
    word_b = first_lead ? bank_rdata[1] : hold_b;
    word_lower = first_swap ? word_b : word_a;
    word_upper = first_swap ? word_a : word_b;
    if (config_now.in_word) begin
      first_a = first_lead ? word_a[31:0]  : word_b[31:0];
      first_b = first_lead ? word_a[63:32] : word_b[63:32];
    end else begin
      first_a = first_lead ? word_lower[31:0] : word_lower[63:32];
      first_b = first_lead ? word_upper[31:0] : word_upper[63:32];
    end
  end

  fft_butterfly u_first (
    .clk           (clk),
    .rst_n         (rst_n),
    .inverse       (inverse_mode),
    .in_valid      (first_valid),
    .a_re          (first_a[15:0]),
    .a_im          (first_a[31:16]),
    .b_re          (first_b[15:0]),
    .b_im          (first_b[31:16]),
    .twiddle_index (first_index),
    .out_valid     (first_butterfly_valid),
    .x_re          (first_x_re),
    .x_im          (first_x_im),
    .y_re          (first_y_re),
    .y_im          (first_y_im)
  );

  // Carry the operand tags alongside the butterfly
  always_ff @(posedge clk) begin
    first_tag[0] <= {first_lead, first_swap, first_pair};
    for (int step = 1; step < 4; step++) begin
      first_tag[step] <= first_tag[step - 1];
    end
  end

  assign {first_out_lead, first_out_swap, first_out_pair} = first_tag[3];

  // Track the butterfly's stages here as well, so that an abort drops the
  // butterflies in flight. The butterfly keeps its own valid flags while its
  // clock is gated off, and they would otherwise come out in the next run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_live <= '0;
    end else begin
      first_live <= abort ? 4'b0000 : {first_live[2:0], first_valid};
    end
  end

  assign first_out_valid = first_butterfly_valid & first_live[3];
  assign first_x = {first_x_im, first_x_re};
  assign first_y = {first_y_im, first_y_re};

  // Second level, built only with two butterflies
  if (DUAL) begin : g_second

    logic        [31:0] kept0 [2];
    logic        [31:0] kept1 [2];
    logic        [31:0] kept3  [2];
    logic               late_valid;
    logic        [1:0]  late_word;
    logic        [31:0] late_sample;
    logic        [31:0] word2_in;
    logic        [4:0]  second_delay;
    logic               second_pre;
    logic        [9:0]  second_count;
    logic        [9:0]  second_word;
    logic               second_valid;
    logic        [1:0]  second_step;
    logic        [10:0] second_index;
    logic        [31:0] second_a;
    logic        [31:0] second_b;
    logic        [1:0]  second_tag [4];
    logic        [3:0]  second_live;
    logic               second_butterfly_valid;

    // Keep the first level's results of words r0, r1 and r3 of the group.
    // Word r2 goes straight to the second level. When the first level pairs
    // the lanes of a word, the upper lane is stored one cycle late, because
    // lane 1 of r0 must outlive the second level's last read of it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_valid <= 1'b0;
      end else begin
        late_valid <= first_out_valid && config_now.dual && config_now.in_word && !abort;
      end
    end

    always_ff @(posedge clk) begin
      if (first_out_valid && config_now.dual) begin
        if (config_now.in_word) begin
          late_sample <= first_y;
          late_word   <= {first_out_pair, ~first_out_lead};
          case ({first_out_pair, ~first_out_lead})
            2'd0:    kept0[0] <= first_x;
            2'd1:    kept1[0] <= first_x;
            2'd3:    kept3[0] <= first_x;
            default: ;
          endcase
        end else if (!first_out_pair) begin
          kept0[~first_out_lead] <= first_out_swap ? first_y : first_x;
          kept1[~first_out_lead] <= first_out_swap ? first_x : first_y;
        end else begin
          kept3[~first_out_lead] <= first_out_swap ? first_x : first_y;
        end
      end
      if (late_valid) begin
        case (late_word)
          2'd0:    kept0[1] <= late_sample;
          2'd1:    kept1[1] <= late_sample;
          2'd3:    kept3[1] <= late_sample;
          default: ;
        endcase
      end
    end

    assign word2_in = config_now.in_word ? (first_out_lead ? first_x : late_sample)
                                         : (first_out_swap ? first_y : first_x);

    // Schedule the second level six cycles after the first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_delay <= '0;
        second_valid <= 1'b0;
        second_count <= '0;
      end else begin
        second_delay <= abort ? 5'b00000 : {second_delay[3:0], first_valid && config_now.dual};
        second_valid <= second_pre & ~abort;
        if (start && !busy) begin
          second_count <= '0;
        end else if (second_pre) begin
          second_count <= second_count + 10'd1;
        end
      end
    end

    assign second_pre = second_delay[4];

    // Address the lower word of the pair, r1 and then r0
    always_comb begin
      second_word = insert_bit(insert_bit({2'b0, second_count[9:2]}, config_now.low_bit, 1'b0),
                               config_now.high_bit, 1'b0);
      second_word = set_bit(second_word, config_now.pair_bit, ^second_word ^ ~second_count[1]);
    end

    // Describe the next second-level butterfly
    always_ff @(posedge clk) begin
      if (second_pre) begin
        second_step  <= second_count[1:0];
        second_index <= twiddle_of({second_word, second_count[0]}, config_now.stage + 4'd1,
                                   inverse_mode);
      end
    end

    // Pair r1 with r2, then r0 with r3
    always_comb begin
      if (!second_step[1]) begin
        second_a = second_step[0] ? kept1[1] : kept1[0];
        second_b = word2_in;
      end else begin
        second_a = second_step[0] ? kept0[1] : kept0[0];
        second_b = second_step[0] ? kept3[1] : kept3[0];
      end
    end

    fft_butterfly u_second (
      .clk           (clk),
      .rst_n         (rst_n),
      .inverse       (inverse_mode),
      .in_valid      (second_valid),
      .a_re          (second_a[15:0]),
      .a_im          (second_a[31:16]),
      .b_re          (second_b[15:0]),
      .b_im          (second_b[31:16]),
      .twiddle_index (second_index),
      .out_valid     (second_butterfly_valid),
      .x_re          (second_x_re),
      .x_im          (second_x_im),
      .y_re          (second_y_re),
      .y_im          (second_y_im)
    );

    // Carry the step alongside the butterfly
    always_ff @(posedge clk) begin
      second_tag[0] <= second_step;
      for (int step = 1; step < 4; step++) begin
        second_tag[step] <= second_tag[step - 1];
      end
    end

    assign second_out_step = second_tag[3];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_live <= '0;
      end else begin
        second_live <= abort ? 4'b0000 : {second_live[2:0], second_valid};
      end
    end

    assign second_out_valid = second_butterfly_valid & second_live[3];

  end else begin : g_single

    assign second_out_valid = 1'b0;
    assign second_out_step  = '0;
    assign second_x_re      = '0;
    assign second_x_im      = '0;
    assign second_y_re      = '0;
    assign second_y_im      = '0;

  end

  // Route the last level of the pass to the write-back
  always_comb begin
    if (config_now.dual) begin
      result_valid   = second_out_valid;
      result_lead    = ~second_out_step[0];
      result_swap    = ~second_out_step[1];
      result_in_word = 1'b0;
      result_x       = {second_x_im, second_x_re};
      result_y       = {second_y_im, second_y_re};
    end else begin
      result_valid   = first_out_valid;
      result_lead    = first_out_lead;
      result_swap    = first_out_swap;
      result_in_word = config_now.in_word;
      result_x       = first_x;
      result_y       = first_y;
    end
  end

  // Write bank 0 as soon as a pair is complete and bank 1 one cycle later.
  // The pipeline depth puts every write an odd number of cycles after the
  // reads, in the cycle parity that the reads of its bank leave free.
  assign assembled = result_valid && !result_lead;

  // Delay the bank 1 write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembled_late <= 1'b0;
    end else begin
      assembled_late <= assembled & ~abort;
    end
  end

  // Assemble both words of the pair
  always_ff @(posedge clk) begin
    if (result_valid && result_lead) begin
      held_x <= result_x;
      held_y <= result_y;
    end
    if (result_valid && !result_lead) begin
      if (result_in_word) begin
        bank_wdata[0] <= {held_y, held_x};
        bank_wdata[1] <= {result_y, result_x};
      end else if (result_swap) begin
        bank_wdata[0] <= {result_y, held_y};
        bank_wdata[1] <= {result_x, held_x};
      end else begin
        bank_wdata[0] <= {result_x, held_x};
        bank_wdata[1] <= {result_y, held_y};
      end
    end
  end

  // Search the peak in the last inverse stage, taps n and n + 1024 a cycle
  assign peak_stage = inverse_mode && running && pass == LAST_PASS;

  // Keep the strongest tap so far
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count   <= '0;
      power_valid <= 1'b0;
      sum_valid   <= 1'b0;
      peak_pos    <= '0;
      peak_pwr    <= '0;
    end else begin
      power_valid <= first_out_valid && peak_stage && !abort;
      sum_valid   <= power_valid & ~abort;
      if (start && !busy) begin
        tap_count <= '0;
        if (inverse) begin
          peak_pos <= '0;
          peak_pwr <= '0;
        end
      end else if (first_out_valid && peak_stage) begin
        tap_count <= tap_count + 10'd1;
      end
      if (sum_valid && (candidate_pwr > peak_pwr ||
                        (candidate_pwr == peak_pwr && candidate_pos < peak_pos))) begin
        peak_pos <= candidate_pos;
        peak_pwr <= candidate_pwr;
      end
    end
  end

  // Square the parts of both taps, then add them
  always_ff @(posedge clk) begin
    if (first_out_valid && peak_stage) begin
      square_x_re <= 31'(first_x_re * first_x_re);
      square_x_im <= 31'(first_x_im * first_x_im);
      square_y_re <= 31'(first_y_re * first_y_re);
      square_y_im <= 31'(first_y_im * first_y_im);
      power_tap   <= tap_count;
    end
    if (power_valid) begin
      power_x <= 32'(square_x_re) + 32'(square_x_im);
      power_y <= 32'(square_y_re) + 32'(square_y_im);
      sum_tap <= power_tap;
    end
  end

  // The lower tap wins a tie
  assign candidate_pwr = (power_y > power_x) ? power_y : power_x;
  assign candidate_pos = (power_y > power_x) ? {1'b1, sum_tap} : {1'b0, sum_tap};

  // Check the bank rules on every run. Reads of bank 0 keep one cycle
  // parity through a pass and writes the other, so every write lands an odd
  // number of cycles after the reads of its bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_phase <= 1'b0;
      bank0_phase <= 1'b0;
      writes_done <= '0;
    end else begin
      cycle_phase <= ~cycle_phase;
      if (read_active && read_count == 10'd0) begin
        bank0_phase <= cycle_phase;
      end
      if (start && !busy) begin
        writes_done <= '0;
      end else if (write_request != 2'b00) begin
        writes_done <= writes_done + 15'd1;
      end
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  bank_single_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !(read_request[0] && write_request[0]) && !(read_request[1] && write_request[1]));

  one_write_address: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    write_request != 2'b11 && (write_request == 2'b00 || write_request[1] == write_count[0]));

  reads_alternate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    read_active && read_count != 10'd0 |-> (cycle_phase ^ bank0_phase) == read_count[0]);

  writes_odd_after_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    write_request != 2'b00 |-> (cycle_phase ^ bank0_phase) != write_request[1]);

  stage_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    read_active |-> writes_done >= {1'b0, pass, 10'd0});

endmodule
