// Carrier combiner

module combiner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         enable,

  // partition pins
  input  logic signed [15:0] wc_re [4],
  input  logic signed [15:0] wc_im [4],
  input  logic [3:0]         wc_valid,
  input  logic [3:0]         wc_first,

  // carrier flags one edge after the pins
  output logic               early_valid,
  output logic               early_first,

  // combined carrier two edges after the pins
  output logic               sum_valid,
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im
);

  logic signed [15:0] carrier_re [4];
  logic signed [15:0] carrier_im [4];
  logic [3:0]         carrier_valid;
  logic [3:0]         carrier_first;
  logic signed [17:0] total_re;
  logic signed [17:0] total_im;

  // register the partition outputs before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        carrier_re[b] <= '0;
        carrier_im[b] <= '0;
      end
      carrier_valid <= '0;
      carrier_first <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        carrier_re[b] <= wc_re[b];
        carrier_im[b] <= wc_im[b];
      end
      carrier_valid <= wc_valid;
      carrier_first <= wc_first;
    end
  end

  assign early_valid = |(carrier_valid & enable);
  assign early_first = |(carrier_valid & carrier_first & enable);

  // add the enabled branches
  always_comb begin
    total_re = 18'sd0;
    total_im = 18'sd0;
    for (int b = 0; b < 4; b++) begin
      if (enable[b]) begin
        total_re = total_re + 18'(carrier_re[b]);
        total_im = total_im + 18'(carrier_im[b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_re    <= '0;
      sum_im    <= '0;
    end else begin
      sum_valid <= early_valid;
      sum_re    <= round_2_sat_16(total_re);
      sum_im    <= round_2_sat_16(total_im);
    end
  end

  function automatic logic signed [15:0] round_2_sat_16(input logic signed [17:0] value);
    logic signed [18:0] biased;
    logic signed [16:0] rounded;
    biased  = 19'(value) + 19'sd2;
    rounded = biased[18:2];
    if (rounded > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (rounded < -17'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Check that every enabled branch sends in lockstep, from 100 ns on. From a
  // random power-up state a domain runs for up to two edges before its
  // synchronized reset asserts.
  lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    ((carrier_valid & enable) == '0 || (carrier_valid & enable) == enable))
    else $error("enabled branches are out of lockstep");

endmodule
