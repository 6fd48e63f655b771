// Transform butterfly

module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               inverse,

  input  logic               in_valid,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic        [10:0] twiddle_index,

  output logic               out_valid,
  output logic signed [15:0] x_re,
  output logic signed [15:0] x_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  logic        [3:0]  valid;

  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  logic signed [16:0] a_re_wide, a_im_wide, b_re_wide, b_im_wide;
  logic signed [16:0] sum_re, sum_im;

  logic signed [16:0] mul_re, mul_im;
  logic signed [15:0] twiddle_re, twiddle_im;
  logic signed [15:0] keep1_re, keep1_im;

  logic signed [32:0] prod_rr, prod_ii, prod_ri, prod_ir;
  logic signed [15:0] keep2_re, keep2_im;

  logic signed [34:0] acc_re, acc_im;
  logic signed [18:0] turn_re, turn_im;
  logic signed [15:0] keep3_re, keep3_im;

  logic signed [19:0] upper_re, upper_im, lower_re, lower_im;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) return 16'sh7fff;
    if (value < -20'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  // Track the four register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  assign out_valid = valid[3];

  twiddle_rom u_twiddle (
    .index     (twiddle_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // Form the difference and half sum, or pass b on when inverse
  assign a_re_wide = 17'(a_re);
  assign a_im_wide = 17'(a_im);
  assign b_re_wide = 17'(b_re);
  assign b_im_wide = 17'(b_im);
  assign sum_re    = a_re_wide + b_re_wide + 17'sd1;
  assign sum_im    = a_im_wide + b_im_wide + 17'sd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (inverse) begin
        mul_re   <= b_re_wide;
        mul_im   <= b_im_wide;
        keep1_re <= a_re;
        keep1_im <= a_im;
      end else begin
        mul_re   <= a_re_wide - b_re_wide;
        mul_im   <= a_im_wide - b_im_wide;
        keep1_re <= sum_re[16:1];
        keep1_im <= sum_im[16:1];
      end
      twiddle_re <= cos_value;
      twiddle_im <= inverse ? sin_value : -sin_value;
    end
  end

  // Multiply by the twiddle
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      prod_rr  <= mul_re * twiddle_re;
      prod_ii  <= mul_im * twiddle_im;
      prod_ri  <= mul_re * twiddle_im;
      prod_ir  <= mul_im * twiddle_re;
      keep2_re <= keep1_re;
      keep2_im <= keep1_im;
    end
  end

  // Add the products and round, by 16 forward and by 15 inverse
  always_comb begin
    acc_re = 35'(prod_rr) - 35'(prod_ii) + (inverse ? 35'sd16384 : 35'sd32768);
    acc_im = 35'(prod_ri) + 35'(prod_ir) + (inverse ? 35'sd16384 : 35'sd32768);
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (inverse) begin
        turn_re <= acc_re[33:15];
        turn_im <= acc_im[33:15];
      end else begin
        turn_re <= 19'(acc_re[34:16]);
        turn_im <= 19'(acc_im[34:16]);
      end
      keep3_re <= keep2_re;
      keep3_im <= keep2_im;
    end
  end

  // Saturate, after the final add and round when inverse
  always_comb begin
    upper_re = 20'(keep3_re) + 20'(turn_re) + 20'sd1;
    upper_im = 20'(keep3_im) + 20'(turn_im) + 20'sd1;
    lower_re = 20'(keep3_re) - 20'(turn_re) + 20'sd1;
    lower_im = 20'(keep3_im) - 20'(turn_im) + 20'sd1;
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      if (inverse) begin
        x_re <= saturate(upper_re >>> 1);
        x_im <= saturate(upper_im >>> 1);
        y_re <= saturate(lower_re >>> 1);
        y_im <= saturate(lower_im >>> 1);
      end else begin
        x_re <= keep3_re;
        x_im <= keep3_im;
        y_re <= saturate(20'(turn_re));
        y_im <= saturate(20'(turn_im));
      end
    end
  end

endmodule
