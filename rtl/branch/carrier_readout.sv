// Carrier weighting and readout

module carrier_readout (
  input  logic               clk,
  input  logic               rst_n,

  // data symbol readout
  input  logic               start,
  input  logic               stop,
  input  logic               read_enable,
  output logic               finished,
  output logic               busy,

  // symbol bank reads
  output logic               bank_request,
  output logic               bank_select,
  output logic        [8:0]  bank_address,
  input  logic        [63:0] bank_rdata [2],

  // weight bank reads
  output logic               weight_request,
  output logic        [8:0]  weight_address,
  input  logic        [63:0] weight_rdata,

  // reference carriers from the phase-reference unit
  input  logic               prs_valid,
  input  logic               prs_first,
  input  logic signed [15:0] prs_x_re,
  input  logic signed [15:0] prs_x_im,
  input  logic signed [9:0]  prs_w_re,
  input  logic signed [9:0]  prs_w_im,

  // weighted carriers
  output logic signed [15:0] carrier_re,
  output logic signed [15:0] carrier_im,
  output logic               carrier_valid,
  output logic               carrier_first
);

  logic               active;
  logic        [10:0] position;
  logic        [8:0]  word;
  logic        [1:0]  lane;
  logic               issue;
  logic        [10:0] bin;
  logic        [10:0] index;
  logic        [2:0]  fetch_valid;
  logic        [2:0]  fetch_first;
  logic        [2:0]  fetch_lane;
  logic        [2:0]  fetch_select;
  logic        [1:0]  weight_lane [3];
  logic        [31:0] sample_word;
  logic        [19:0] weight_field;
  logic signed [15:0] operand_x_re;
  logic signed [15:0] operand_x_im;
  logic signed [9:0]  operand_w_re;
  logic signed [9:0]  operand_w_im;
  logic               operand_valid;
  logic               operand_first;
  logic signed [25:0] product_rr;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_ir;
  logic signed [25:0] product_ri;
  logic               product_valid;
  logic               product_first;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;
  logic signed [20:0] round_re;
  logic signed [20:0] round_im;

  // Walk the output order
  assign issue = active & read_enable & ~stop;
  assign bin   = (position < 11'd768) ? position + 11'd1280 : position - 11'd767;

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      index[b] = bin[10 - b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= '0;
      word     <= '0;
      lane     <= '0;
      finished <= 1'b0;
    end else begin
      finished <= issue && (position == 11'd1535);
      if (start) begin
        active   <= 1'b1;
        position <= '0;
        word     <= '0;
        lane     <= '0;
      end else if (stop) begin
        active <= 1'b0;
      end else if (issue) begin
        position <= position + 11'd1;
        if (lane == 2'd2) begin
          lane <= '0;
          word <= word + 9'd1;
        end else begin
          lane <= lane + 2'd1;
        end
        if (position == 11'd1535) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Request the bin and its weight word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request   <= 1'b0;
      bank_select    <= 1'b0;
      bank_address   <= '0;
      weight_request <= 1'b0;
      weight_address <= '0;
      fetch_valid    <= '0;
      fetch_first    <= '0;
      fetch_lane     <= '0;
      fetch_select   <= '0;
      weight_lane[0] <= '0;
      weight_lane[1] <= '0;
      weight_lane[2] <= '0;
    end else begin
      bank_request   <= issue;
      weight_request <= issue;
      if (issue) begin
        bank_select    <= ^index[10:1];
        bank_address   <= index[10:2];
        weight_address <= word;
      end
      fetch_valid    <= {fetch_valid[1:0], issue};
      fetch_first    <= {fetch_first[1:0], issue && (position == 11'd0)};
      fetch_lane     <= {fetch_lane[1:0], index[0]};
      fetch_select   <= {fetch_select[1:0], ^index[10:1]};
      weight_lane[0] <= lane;
      weight_lane[1] <= weight_lane[0];
      weight_lane[2] <= weight_lane[1];
    end
  end

  // Pick the lanes of the returned words
  assign sample_word = fetch_lane[2] ? bank_rdata[fetch_select[2]][63:32]
                                     : bank_rdata[fetch_select[2]][31:0];

  always_comb begin
    case (weight_lane[2])
      2'd1:    weight_field = weight_rdata[40:21];
      2'd2:    weight_field = weight_rdata[61:42];
      default: weight_field = weight_rdata[19:0];
    endcase
  end

  // Load operands from the banks or from the reference pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x_re  <= '0;
      operand_x_im  <= '0;
      operand_w_re  <= '0;
      operand_w_im  <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_valid <= fetch_valid[2] | prs_valid;
      operand_first <= fetch_first[2] | (prs_valid & prs_first);
      if (prs_valid) begin
        operand_x_re <= prs_x_re;
        operand_x_im <= prs_x_im;
        operand_w_re <= prs_w_re;
        operand_w_im <= prs_w_im;
      end else if (fetch_valid[2]) begin
        operand_x_re <= sample_word[15:0];
        operand_x_im <= sample_word[31:16];
        operand_w_re <= weight_field[9:0];
        operand_w_im <= weight_field[19:10];
      end
    end
  end

  // Multiply by the conjugate weight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr    <= '0;
      product_ii    <= '0;
      product_ir    <= '0;
      product_ri    <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      if (operand_valid) begin
        product_rr <= operand_x_re * operand_w_re;
        product_ii <= operand_x_im * operand_w_im;
        product_ir <= operand_x_im * operand_w_re;
        product_ri <= operand_x_re * operand_w_im;
      end
    end
  end

  // Round by 6 bits and limit to 16
  assign sum_re   = 27'(product_rr) + 27'(product_ii) + 27'sd32;
  assign sum_im   = 27'(product_ir) - 27'(product_ri) + 27'sd32;
  assign round_re = 21'(sum_re >>> 6);
  assign round_im = 21'(sum_im >>> 6);

  function automatic logic signed [15:0] limit16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_re    <= '0;
      carrier_im    <= '0;
      carrier_valid <= 1'b0;
      carrier_first <= 1'b0;
    end else begin
      carrier_valid <= product_valid;
      carrier_first <= product_first;
      if (product_valid) begin
        carrier_re <= limit16(round_re);
        carrier_im <= limit16(round_im);
      end
    end
  end

  assign busy = active | finished | bank_request | (|fetch_valid) | operand_valid |
                product_valid | carrier_valid;

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  // Check that data reads and reference carriers never meet
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100) !(prs_valid && fetch_valid[2]));

endmodule
