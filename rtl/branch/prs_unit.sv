// Phase-reference unit

module prs_unit (
  input  logic               clk,
  input  logic               rst_n,

  // control
  input  logic               start,
  input  logic               abort,
  output logic               busy,
  output logic               done,

  // frame context, taken at start
  input  logic               frame,
  input  logic               previous_valid,
  input  logic        [10:0] peak_previous,
  input  logic signed [11:0] window_shift,
  input  logic signed [15:0] slope_cos1,
  input  logic signed [15:0] slope_sin1,
  input  logic signed [15:0] slope_cos2,
  input  logic signed [15:0] slope_sin2,

  // symbol bank access
  output logic               bank_request,
  output logic               bank_write,
  output logic               bank_select,
  output logic        [8:0]  bank_address,
  output logic        [63:0] bank_wdata,
  output logic        [63:0] bank_wmask,
  input  logic        [63:0] bank_rdata [2],

  // weight bank writes
  output logic               weight_write,
  output logic        [8:0]  weight_address,
  output logic        [63:0] weight_wdata,
  output logic        [63:0] weight_wmask,

  // impulse bank access
  output logic               impulse_request,
  output logic               impulse_write,
  output logic        [7:0]  impulse_address,
  output logic        [31:0] impulse_wdata,
  input  logic        [31:0] impulse_rdata,

  // inverse transform
  output logic               engine_start,
  input  logic               engine_done,
  input  logic        [10:0] engine_peak_position,
  input  logic        [31:0] engine_peak_power,

  // reference carriers to the weighting
  output logic               carrier_valid,
  output logic               carrier_first,
  output logic signed [15:0] carrier_x_re,
  output logic signed [15:0] carrier_x_im,
  output logic signed [9:0]  carrier_w_re,
  output logic signed [9:0]  carrier_w_im,

  // impulse results
  output logic        [10:0] peak_position,
  output logic        [31:0] peak_power,
  output logic        [10:0] first_path,
  output logic signed [31:0] f2f_re,
  output logic signed [31:0] f2f_im
);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    ZERO,
    LAUNCH,
    INVERSE,
    SCAN,
    COPY,
    PRODUCT
  } state_t;

  state_t             state;
  logic               complete;
  logic               copy_frame;
  logic               history_valid;
  logic        [10:0] history_peak;
  logic signed [11:0] shift;
  logic signed [15:0] cos1;
  logic signed [15:0] sin1;
  logic signed [15:0] cos2;
  logic signed [15:0] sin2;

  logic               bank_lane;
  logic               toggle;
  logic        [10:0] position;
  logic               issue;
  logic        [10:0] bin;
  logic        [10:0] bin_index;
  logic        [8:0]  zero_count;
  logic        [10:0] zero_bin;
  logic        [10:0] zero_index;
  logic        [9:0]  tap_count;
  logic               scan_issue;
  logic               copy_issue;
  logic        [10:0] tap;
  logic        [3:0]  product_step;

  logic        [9:0]  stage;
  logic        [10:0] stage_position;
  logic        [9:0]  tag_first;
  logic        [3:0]  tag_last;
  logic        [2:0]  tag_lower;
  logic        [3:0]  tag_upper;
  logic        [2:0]  tag_select;
  logic        [2:0]  tag_lane;
  logic        [8:0]  tag_address [3];
  logic        [1:0]  phase;
  logic        [1:0]  phase_rom;

  logic        [31:0] read_word;
  logic signed [15:0] read_re;
  logic signed [15:0] read_im;
  logic signed [15:0] turned_re;
  logic signed [15:0] turned_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] x_re_1;
  logic signed [15:0] x_im_1;
  logic signed [15:0] x_re_2;
  logic signed [15:0] x_im_2;
  logic signed [15:0] x_re_3;
  logic signed [15:0] x_im_3;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic signed [31:0] product_ac;
  logic signed [31:0] product_bs;
  logic signed [31:0] product_bc;
  logic signed [31:0] product_as;
  logic signed [32:0] forward_re;
  logic signed [32:0] forward_im;
  logic signed [32:0] backward_re;
  logic signed [32:0] backward_im;
  logic signed [32:0] total_re;
  logic signed [32:0] total_im;
  logic signed [17:0] minus_re;
  logic signed [17:0] minus_im;
  logic signed [17:0] minus_re_1;
  logic signed [17:0] minus_im_1;
  logic signed [17:0] plus_re;
  logic signed [17:0] plus_im;
  logic signed [18:0] partial_re;
  logic signed [18:0] partial_im;
  logic signed [18:0] partial_re_1;
  logic signed [18:0] partial_im_1;
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic        [8:0]  weight_word;
  logic        [1:0]  weight_lane;

  logic        [5:0]  scan_stage;
  logic               first_found;
  logic        [2:0]  copy_stage;
  logic        [6:0]  copy_tag [3];
  logic        [2:0]  tap_lane;
  logic        [2:0]  tap_select;
  logic        [31:0] tap_word;
  logic signed [13:0] history_index;
  logic               history_hit;
  logic               history_wanted;
  logic        [2:0]  history_stage;
  logic signed [15:0] peak_re;
  logic signed [15:0] peak_im;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;

  // Negate with the +32767 limit
  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    return (value == -16'sd32768) ? 16'sd32767 : -value;
  endfunction

  // Limit to a signed 10-bit weight
  function automatic logic signed [9:0] limit10(input logic signed [17:0] value);
    if (value > 18'sd511) begin
      return 10'sd511;
    end else if (value < -18'sd512) begin
      return -10'sd512;
    end else begin
      return value[9:0];
    end
  endfunction

  // Limit to a signed 32-bit result
  function automatic logic signed [31:0] limit32(input logic signed [32:0] value);
    if (value > 33'sh0_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (value < -33'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  // Sequence the phase reference
  assign issue      = (state == PASS) && toggle && (position != 11'd1536);
  assign scan_issue = (state == SCAN);
  assign copy_issue = (state == COPY) && (tap_count != 10'd128);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      toggle         <= 1'b0;
      position       <= '0;
      zero_count     <= '0;
      tap_count      <= '0;
      product_step   <= '0;
      engine_start   <= 1'b0;
      complete       <= 1'b0;
      copy_frame     <= 1'b0;
      history_valid  <= 1'b0;
      history_peak   <= '0;
      shift          <= '0;
      cos1           <= '0;
      sin1           <= '0;
      cos2           <= '0;
      sin2           <= '0;
      peak_position  <= '0;
      peak_power     <= '0;
    end else begin
      engine_start <= 1'b0;
      complete     <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state         <= PASS;
            toggle        <= 1'b1;
            position      <= '0;
            copy_frame    <= frame;
            history_valid <= previous_valid;
            history_peak  <= peak_previous;
            shift         <= window_shift;
            cos1          <= slope_cos1;
            sin1          <= slope_sin1;
            cos2          <= slope_cos2;
            sin2          <= slope_sin2;
          end
        end
        PASS: begin
          toggle <= ~toggle;
          if (issue) begin
            position <= position + 11'd1;
          end
          if (stage[3] && tag_last[3]) begin
            state      <= ZERO;
            zero_count <= '0;
          end
        end
        ZERO: begin
          zero_count <= zero_count + 9'd1;
          if (zero_count == 9'd511) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state        <= INVERSE;
          engine_start <= 1'b1;
        end
        INVERSE: begin
          if (engine_done) begin
            state         <= SCAN;
            tap_count     <= '0;
            position      <= '0;
            peak_position <= engine_peak_position;
            peak_power    <= engine_peak_power;
          end
        end
        SCAN: begin
          tap_count <= tap_count + 10'd1;
          if (tap_count == 10'd511) begin
            state     <= COPY;
            tap_count <= '0;
          end
          if (scan_stage[5]) begin
            position <= position + 11'd1;
          end
        end
        COPY: begin
          if (copy_issue) begin
            tap_count <= tap_count + 10'd1;
          end
          if (scan_stage[5]) begin
            position <= position + 11'd1;
          end
          if (copy_stage[2] && copy_tag[2] == 7'd127) begin
            state        <= PRODUCT;
            product_step <= 4'b0001;
          end
        end
        PRODUCT: begin
          product_step <= {product_step[2:0], 1'b0};
          if (product_step[3]) begin
            state    <= IDLE;
            complete <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Drop the run at an abort
      if (abort) begin
        state        <= IDLE;
        product_step <= '0;
        engine_start <= 1'b0;
        complete     <= 1'b0;
      end
    end
  end

  // Give no done in the cycle of an abort
  assign done = complete & ~abort;

  // Map the carrier to its bin, the bin to its bit-reversed index
  assign bin      = (position < 11'd768) ? position + 11'd1280 : position - 11'd767;
  assign zero_bin = (zero_count == 9'd0) ? 11'd0 : 11'd768 + 11'(zero_count);
  assign tap      = peak_position - ((state == SCAN) ? 11'd511 : 11'd64) + 11'(tap_count);

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      bin_index[b]  = bin[10 - b];
      zero_index[b] = zero_bin[10 - b];
    end
  end

  // Drive pass reads, product and zero writes and tap reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= 1'b0;
      bank_write   <= 1'b0;
      bank_select  <= 1'b0;
      bank_address <= '0;
      bank_lane    <= 1'b0;
    end else begin
      bank_request <= 1'b0;
      bank_write   <= 1'b0;
      if (issue) begin
        bank_request <= 1'b1;
        bank_select  <= ^bin_index[10:1];
        bank_address <= bin_index[10:2];
      end
      if (stage[2]) begin
        bank_request <= 1'b1;
        bank_write   <= 1'b1;
        bank_select  <= tag_select[2];
        bank_address <= tag_address[2];
        bank_lane    <= tag_lane[2];
      end
      if (state == ZERO) begin
        bank_request <= 1'b1;
        bank_write   <= 1'b1;
        bank_select  <= ^zero_index[10:1];
        bank_address <= zero_index[10:2];
        bank_lane    <= zero_index[0];
      end
      if (scan_issue || copy_issue) begin
        bank_request <= 1'b1;
        bank_select  <= ^tap[10:1];
        bank_address <= tap[10:2];
      end
      if (abort) begin
        bank_request <= 1'b0;
        bank_write   <= 1'b0;
      end
    end
  end

  assign bank_wdata = (state == PASS) ? {product_im, product_re, product_im, product_re} : '0;
  assign bank_wmask = bank_lane ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Tag each pass read through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage          <= '0;
      stage_position <= '0;
      tag_first      <= '0;
      tag_last       <= '0;
      tag_lower      <= '0;
      tag_upper      <= '0;
      tag_select     <= '0;
      tag_lane       <= '0;
      tag_address[0] <= '0;
      tag_address[1] <= '0;
      tag_address[2] <= '0;
    end else begin
      stage     <= abort ? 10'd0 : {stage[8:0], issue};
      tag_first <= {tag_first[8:0], position == 11'd0};
      tag_last  <= {tag_last[2:0], position == 11'd1535};
      tag_lower <= {tag_lower[1:0], position == 11'd767};
      tag_upper <= {tag_upper[2:0], position == 11'd768};
      if (issue) begin
        stage_position <= position;
      end
      tag_select     <= {tag_select[1:0], ^bin_index[10:1]};
      tag_lane       <= {tag_lane[1:0], bin_index[0]};
      tag_address[0] <= bin_index[10:2];
      tag_address[1] <= tag_address[0];
      tag_address[2] <= tag_address[1];
    end
  end

  // Look up the reference phase
  prs_reference_rom u_reference (
    .position (stage_position),
    .phase    (phase_rom)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (stage[0]) begin
      phase <= phase_rom;
    end
  end

  // Turn the bin by -m quarter turns
  assign read_word = tag_lane[2] ? bank_rdata[tag_select[2]][63:32] : bank_rdata[tag_select[2]][31:0];
  assign read_re   = read_word[15:0];
  assign read_im   = read_word[31:16];

  always_comb begin
    case (phase)
      2'd1: begin
        turned_re = read_im;
        turned_im = negate(read_re);
      end
      2'd2: begin
        turned_re = negate(read_re);
        turned_im = negate(read_im);
      end
      2'd3: begin
        turned_re = negate(read_im);
        turned_im = read_re;
      end
      default: begin
        turned_re = read_re;
        turned_im = read_im;
      end
    endcase
  end

  // Hold the product and the bin, the peak tap for the frame product, or a
  // scanned tap to square
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
      x_re       <= '0;
      x_im       <= '0;
    end else if (stage[2]) begin
      product_re <= turned_re;
      product_im <= turned_im;
      x_re       <= read_re;
      x_im       <= read_im;
    end else if (product_step[0]) begin
      product_re <= peak_re;
      product_im <= peak_im;
    end else if (scan_stage[2]) begin
      product_re <= tap_word[15:0];
      product_im <= tap_word[31:16];
    end
  end

  // Turn forward for the next carrier, backward for the previous one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_cos <= '0;
      twiddle_sin <= '0;
    end else if (stage[2]) begin
      twiddle_cos <= tag_lower[2] ? cos2 : cos1;
      twiddle_sin <= tag_lower[2] ? sin2 : sin1;
    end else if (stage[3]) begin
      twiddle_cos <= tag_upper[3] ? cos2 : cos1;
      twiddle_sin <= tag_upper[3] ? sin2 : sin1;
    end else if (product_step[0]) begin
      twiddle_cos <= previous_re;
      twiddle_sin <= previous_im;
    end else if (scan_stage[2]) begin
      twiddle_cos <= tap_word[15:0];
      twiddle_sin <= tap_word[31:16];
    end
  end

  // Multiply the product by the twiddle, or square a scanned tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ac <= '0;
      product_bs <= '0;
      product_bc <= '0;
      product_as <= '0;
    end else if (stage[3] || stage[4] || product_step[1] || scan_stage[3]) begin
      product_ac <= product_re * twiddle_cos;
      product_bs <= product_im * twiddle_sin;
      product_bc <= product_im * twiddle_cos;
      product_as <= product_re * twiddle_sin;
    end
  end

  assign forward_re  = 33'(product_ac) + 33'(product_bs);
  assign forward_im  = 33'(product_bc) - 33'(product_as);
  assign backward_re = 33'(product_ac) - 33'(product_bs);
  assign backward_im = 33'(product_bc) + 33'(product_as);

  // Hold each turned sum for a cycle before rounding it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_re <= '0;
      total_im <= '0;
    end else if (stage[4] || product_step[2] || scan_stage[4]) begin
      total_re <= forward_re;
      total_im <= forward_im;
    end else if (stage[5]) begin
      total_re <= backward_re;
      total_im <= backward_im;
    end
  end

  // Round the turned neighbours and sum V = R- + 2 P + R+
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_re     <= '0;
      minus_im     <= '0;
      minus_re_1   <= '0;
      minus_im_1   <= '0;
      plus_re      <= '0;
      plus_im      <= '0;
      partial_re   <= '0;
      partial_im   <= '0;
      partial_re_1 <= '0;
      partial_im_1 <= '0;
      x_re_1       <= '0;
      x_im_1       <= '0;
      x_re_2       <= '0;
      x_im_2       <= '0;
      x_re_3       <= '0;
      x_im_3       <= '0;
      held_re      <= '0;
      held_im      <= '0;
    end else begin
      if (stage[3]) begin
        x_re_1 <= x_re;
        x_im_1 <= x_im;
      end
      if (stage[4]) begin
        held_re <= product_re;
        held_im <= product_im;
      end
      if (stage[5]) begin
        minus_re   <= 18'((total_re + 33'sd16384) >>> 15);
        minus_im   <= 18'((total_im + 33'sd16384) >>> 15);
        minus_re_1 <= minus_re;
        minus_im_1 <= minus_im;
        x_re_2     <= x_re_1;
        x_im_2     <= x_im_1;
      end
      if (stage[6]) begin
        plus_re    <= 18'((total_re + 33'sd16384) >>> 15);
        plus_im    <= 18'((total_im + 33'sd16384) >>> 15);
        partial_re <= 19'(tag_first[6] ? minus_re : minus_re_1) + 19'(held_re) + 19'(held_re);
        partial_im <= 19'(tag_first[6] ? minus_im : minus_im_1) + 19'(held_im) + 19'(held_im);
      end
      if (stage[7]) begin
        x_re_3 <= x_re_2;
        x_im_3 <= x_im_2;
      end
      if (stage[8]) begin
        partial_re_1 <= partial_re;
        partial_im_1 <= partial_im;
      end
    end
  end

  assign sum_re = 20'(partial_re_1) + 20'(plus_re) + 20'sd2;
  assign sum_im = 20'(partial_im_1) + 20'(plus_im) + 20'sd2;

  // Form the weight and pass the carrier on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid <= 1'b0;
      carrier_first <= 1'b0;
      carrier_x_re  <= '0;
      carrier_x_im  <= '0;
      carrier_w_re  <= '0;
      carrier_w_im  <= '0;
    end else begin
      carrier_valid <= stage[9] & ~abort;
      carrier_first <= stage[9] & tag_first[9] & ~abort;
      if (stage[9]) begin
        carrier_x_re <= x_re_3;
        carrier_x_im <= x_im_3;
        carrier_w_re <= limit10(18'(sum_re >>> 2));
        carrier_w_im <= limit10(18'(sum_im >>> 2));
      end
    end
  end

  // Write three weights a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word <= '0;
      weight_lane <= '0;
    end else if (state == IDLE) begin
      weight_word <= '0;
      weight_lane <= '0;
    end else if (carrier_valid) begin
      if (weight_lane == 2'd2) begin
        weight_lane <= '0;
        weight_word <= weight_word + 9'd1;
      end else begin
        weight_lane <= weight_lane + 2'd1;
      end
    end
  end

  assign weight_write   = carrier_valid;
  assign weight_address = weight_word;

  always_comb begin
    case (weight_lane)
      2'd1: begin
        weight_wdata = {22'd0, 1'b0, carrier_w_im, carrier_w_re, 21'd0};
        weight_wmask = {22'd0, {21{1'b1}}, 21'd0};
      end
      2'd2: begin
        weight_wdata = {1'b0, 1'b0, carrier_w_im, carrier_w_re, 42'd0};
        weight_wmask = {{22{1'b1}}, 42'd0};
      end
      default: begin
        weight_wdata = {44'd0, carrier_w_im, carrier_w_re};
        weight_wmask = {43'd0, {21{1'b1}}};
      end
    endcase
  end

  // Find the previous frame's tap at the peak
  assign history_index  = 14'sd64 + $signed({3'b000, peak_position}) + 14'(shift)
                        - $signed({3'b000, history_peak});
  assign history_hit    = history_valid && (history_index >= 14'sd0) && (history_index <= 14'sd127);

  // Copy 128 taps around the peak and read the previous frame's tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_stage      <= '0;
      copy_stage      <= '0;
      copy_tag[0]     <= '0;
      copy_tag[1]     <= '0;
      copy_tag[2]     <= '0;
      tap_lane        <= '0;
      tap_select      <= '0;
      history_wanted  <= 1'b0;
      history_stage   <= '0;
      impulse_request <= 1'b0;
      impulse_write   <= 1'b0;
      impulse_address <= '0;
      impulse_wdata   <= '0;
      peak_re         <= '0;
      peak_im         <= '0;
      previous_re     <= '0;
      previous_im     <= '0;
    end else begin
      scan_stage     <= {scan_stage[4:0], scan_issue};
      copy_stage     <= {copy_stage[1:0], copy_issue};
      copy_tag[0]    <= tap_count[6:0];
      copy_tag[1]    <= copy_tag[0];
      copy_tag[2]    <= copy_tag[1];
      tap_lane       <= {tap_lane[1:0], tap[0]};
      tap_select     <= {tap_select[1:0], ^tap[10:1]};
      history_stage  <= {history_stage[1:0], 1'b0};
      impulse_request <= 1'b0;
      impulse_write   <= 1'b0;

      if (state == INVERSE && engine_done) begin
        history_wanted <= 1'b1;
      end
      if (state == COPY && history_wanted) begin
        history_wanted   <= 1'b0;
        history_stage[0] <= 1'b1;
        previous_re      <= '0;
        previous_im      <= '0;
        if (history_hit) begin
          impulse_request <= 1'b1;
          impulse_address <= {~copy_frame, history_index[6:0]};
        end
      end
      if (history_stage[2] && history_hit) begin
        previous_re <= impulse_rdata[15:0];
        previous_im <= impulse_rdata[31:16];
      end

      if (copy_stage[2]) begin
        impulse_request <= 1'b1;
        impulse_write   <= 1'b1;
        impulse_address <= {copy_frame, copy_tag[2]};
        impulse_wdata   <= tap_word;
        if (copy_tag[2] == 7'd64) begin
          peak_re <= tap_word[15:0];
          peak_im <= tap_word[31:16];
        end
      end

      if (abort) begin
        scan_stage      <= '0;
        copy_stage      <= '0;
        history_wanted  <= 1'b0;
        history_stage   <= '0;
        impulse_request <= 1'b0;
        impulse_write   <= 1'b0;
      end
    end
  end

  assign tap_word = tap_lane[2] ? bank_rdata[tap_select[2]][63:32] : bank_rdata[tap_select[2]][31:0];

  // Take the first scanned tap with at least an eighth of the peak power.
  // The scan ends at the peak, which always qualifies. The pass counter
  // position is free after the pass and counts the squared taps here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_found <= 1'b0;
      first_path  <= '0;
    end else if (state == INVERSE) begin
      first_found <= 1'b0;
    end else if (scan_stage[5] && !first_found && total_re[31:0] >= {3'd0, peak_power[31:3]}) begin
      first_found <= 1'b1;
      first_path  <= peak_position - 11'd511 + position;
    end
  end

  // Form the frame-to-frame product h(64) * conj(hp)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2f_re <= '0;
      f2f_im <= '0;
    end else if (product_step[3]) begin
      f2f_re <= limit32(total_re);
      f2f_im <= limit32(total_im);
    end
  end

  assign busy = (state != IDLE) | complete | (|stage) | carrier_valid | (|scan_stage) | (|copy_stage) |
                impulse_request;

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  // Check that the inverse transform starts after the last zero write
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) engine_start |-> !bank_request);

endmodule
