// Frequency rotator

module freq_rotator (
  input  logic               clk,
  input  logic               rst_n,

  // pin side
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic               slot,
  input  logic signed [23:0] freq,
  input  logic               enable,
  input  logic        [10:0] slope,

  // slot sample, valid the cycle after slot
  output logic signed [11:0] x_re,
  output logic signed [11:0] x_im,
  output logic               x_valid,
  output logic               missed,

  // rotated sample
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im,
  output logic               y_valid,

  // twiddles at the slope tap e and at 2e for the weights
  output logic signed [15:0] slope_cos1,
  output logic signed [15:0] slope_sin1,
  output logic signed [15:0] slope_cos2,
  output logic signed [15:0] slope_sin2
);

  logic signed [11:0] held_re;
  logic signed [11:0] held_im;
  logic               held;
  logic        [23:0] phase;
  logic        [10:0] angle;
  logic        [8:0]  step;
  logic        [10:0] rom_index;
  logic signed [15:0] rom_cos;
  logic signed [15:0] rom_sin;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic signed [11:0] mul_sample;
  logic signed [15:0] mul_twiddle;
  logic signed [20:0] partial_low;
  logic signed [19:0] partial_high;
  logic signed [27:0] product;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic signed [28:0] round_re;
  logic signed [28:0] round_im;

  // Keep the last strobe of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_re <= '0;
      held_im <= '0;
      held    <= 1'b0;
    end else if (slot) begin
      held <= 1'b0;
    end else if (sample_valid) begin
      held_re <= sample_i;
      held_im <= sample_q;
      held    <= 1'b1;
    end
  end

  // Take the slot sample, zero without a strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re    <= '0;
      x_im    <= '0;
      x_valid <= 1'b0;
      missed  <= 1'b0;
    end else begin
      x_valid <= slot;
      missed  <= slot & ~sample_valid & ~held & enable;
      if (slot) begin
        if (sample_valid) begin
          x_re <= sample_i;
          x_im <= sample_q;
        end else if (held) begin
          x_re <= held_re;
          x_im <= held_im;
        end else begin
          x_re <= '0;
          x_im <= '0;
        end
      end
    end
  end

  // Advance the phase once a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      angle <= '0;
    end else if (slot) begin
      angle <= phase[23:13];
      phase <= phase + freq;
    end
  end

  // Sequence the serial multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:0], slot};
    end
  end

  // Look up e and 2e after the sample angle, so that the phase-reference
  // unit needs no table of its own
  always_comb begin
    if (step[0]) begin
      rom_index = angle;
    end else if (step[1]) begin
      rom_index = slope;
    end else begin
      rom_index = {slope[9:0], 1'b0};
    end
  end

  twiddle_rom u_twiddle (
    .index     (rom_index),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_cos <= '0;
      twiddle_sin <= '0;
      slope_cos1  <= '0;
      slope_sin1  <= '0;
      slope_cos2  <= '0;
      slope_sin2  <= '0;
    end else begin
      if (step[0]) begin
        twiddle_cos <= rom_cos;
        twiddle_sin <= rom_sin;
      end
      if (step[1]) begin
        slope_cos1 <= rom_cos;
        slope_sin1 <= rom_sin;
      end
      if (step[2]) begin
        slope_cos2 <= rom_cos;
        slope_sin2 <= rom_sin;
      end
    end
  end

  // Load operands re*C, im*S, im*C, re*S
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_sample  <= '0;
      mul_twiddle <= '0;
    end else begin
      if (step[1]) begin
        mul_sample  <= x_re;
        mul_twiddle <= twiddle_cos;
      end
      if (step[2]) begin
        mul_sample  <= x_im;
        mul_twiddle <= twiddle_sin;
      end
      if (step[3]) begin
        mul_sample  <= x_im;
        mul_twiddle <= twiddle_cos;
      end
      if (step[4]) begin
        mul_sample  <= x_re;
        mul_twiddle <= twiddle_sin;
      end
    end
  end

  // Multiply by each half of the twiddle and add, to keep both stages short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      if (|step[5:2]) begin
        partial_low  <= mul_sample * $signed({1'b0, mul_twiddle[7:0]});
        partial_high <= mul_sample * $signed(mul_twiddle[15:8]);
      end
      if (|step[6:3]) begin
        product <= (28'(partial_high) <<< 8) + 28'(partial_low);
      end
    end
  end

  // Accumulate both parts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      if (step[4]) begin
        sum_re <= 29'(product);
      end
      if (step[5]) begin
        sum_re <= sum_re + 29'(product);
      end
      if (step[6]) begin
        sum_im <= 29'(product);
      end
      if (step[7]) begin
        sum_im <= sum_im - 29'(product);
      end
    end
  end

  // Round to 16 bits
  assign round_re = sum_re + 29'sd2048;
  assign round_im = sum_im + 29'sd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re    <= '0;
      y_im    <= '0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= step[8];
      if (step[8]) begin
        y_re <= round_re[27:12];
        y_im <= round_im[27:12];
      end
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  // A 12-bit sample turned by a 16-bit twiddle must fit 16 bits after rounding
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    step[8] |-> (round_re[28] == round_re[27]) && (round_im[28] == round_im[27]));

endmodule
