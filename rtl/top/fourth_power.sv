// Fourth-power sum of a data symbol

module fourth_power (
  input  logic               clk,
  input  logic               rst_n,

  // start of a data readout
  input  logic               clear,

  // soft values of a data symbol
  input  logic               soft_valid,
  input  logic               soft_send,
  input  logic signed [7:0]  soft_re,
  input  logic signed [7:0]  soft_im,

  // sum over the sent carriers, held until the next data symbol
  output logic signed [44:0] z4_re,
  output logic signed [44:0] z4_im
);

  // square, A = u*u - v*v and B = 2*u*v
  logic               valid_1;
  logic               send_1;
  logic signed [15:0] square_re;
  logic signed [16:0] square_im;

  // products of the squares, split on the bytes of one factor
  logic               valid_2;
  logic               send_2;
  logic signed [23:0] high_aa;
  logic signed [24:0] low_aa;
  logic signed [25:0] high_bb;
  logic signed [25:0] low_bb;
  logic signed [24:0] high_ab;
  logic signed [24:0] low_ab;

  logic signed [44:0] term_re;
  logic signed [44:0] term_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      send_1    <= 1'b0;
      square_re <= '0;
      square_im <= '0;
    end else begin
      valid_1   <= soft_valid;
      send_1    <= soft_send;
      square_re <= 16'(soft_re * soft_re) - 16'(soft_im * soft_im);
      square_im <= 17'(soft_re * soft_im) <<< 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      send_2  <= 1'b0;
      high_aa <= '0;
      low_aa  <= '0;
      high_bb <= '0;
      low_bb  <= '0;
      high_ab <= '0;
      low_ab  <= '0;
    end else begin
      valid_2 <= valid_1;
      send_2  <= send_1;
      high_aa <= square_re * $signed(square_re[15:8]);
      low_aa  <= square_re * $signed({1'b0, square_re[7:0]});
      high_bb <= square_im * $signed(square_im[16:8]);
      low_bb  <= square_im * $signed({1'b0, square_im[7:0]});
      high_ab <= square_re * $signed(square_im[16:8]);
      low_ab  <= square_re * $signed({1'b0, square_im[7:0]});
    end
  end

  // z**4 = (A*A - B*B, 2*A*B), counted only for sent carriers
  assign term_re = send_2 ? (45'(high_aa) <<< 8) + 45'(low_aa) - (45'(high_bb) <<< 8) - 45'(low_bb) : 45'sd0;
  assign term_im = send_2 ? ((45'(high_ab) <<< 8) + 45'(low_ab)) <<< 1 : 45'sd0;

  // Restart the sum at every data readout start. The last carrier of the
  // previous symbol has long passed by then, and a readout that sends no
  // carrier leaves a zero sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z4_re <= '0;
      z4_im <= '0;
    end else if (clear) begin
      z4_re <= '0;
      z4_im <= '0;
    end else if (valid_2) begin
      z4_re <= z4_re + term_re;
      z4_im <= z4_im + term_im;
    end
  end

endmodule
