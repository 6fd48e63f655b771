// Differential demodulator

module demodulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // carriers from the combiner
  input  logic               early_valid,
  input  logic               early_first,
  input  logic               sum_valid,
  input  logic signed [15:0] sum_re,
  input  logic signed [15:0] sum_im,

  // readout start and kind from the alignment
  input  logic               rd_start,
  input  logic               rd_prs,
  input  logic               rd_send,

  input  logic [4:0]         soft_shift,

  // soft values of a data symbol
  output logic               soft_valid,
  output logic               soft_first,
  output logic               soft_send,
  output logic signed [7:0]  soft_re,
  output logic signed [7:0]  soft_im
);

  // position counters
  logic [10:0] next_position;
  logic [1:0]  next_bank;
  logic [8:0]  next_address;
  logic [10:0] limit;
  logic [10:0] position;
  logic [1:0]  bank;
  logic [8:0]  address;

  // stage 2, next to the combined carrier
  logic        first_2;
  logic        blank_2;
  logic        prs_2;
  logic        send_2;
  logic [1:0]  bank_2;
  logic [8:0]  address_2;

  // previous-symbol banks
  logic [2:0]  bank_read;
  logic [2:0]  bank_write;
  logic [2:0]  bank_select;
  logic [8:0]  bank_address [3];
  logic [31:0] bank_data [3];

  // stage 3, read data valid
  logic               valid_3;
  logic               first_3;
  logic               blank_3;
  logic               send_3;
  logic [1:0]         bank_3;
  logic signed [15:0] current_re_3;
  logic signed [15:0] current_im_3;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;

  // stage 4, partial products on each byte of the previous carrier
  logic               valid_4;
  logic               first_4;
  logic               blank_4;
  logic               send_4;
  logic signed [23:0] high_rr;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_ir;
  logic signed [23:0] high_ri;
  logic signed [24:0] low_rr;
  logic signed [24:0] low_ii;
  logic signed [24:0] low_ir;
  logic signed [24:0] low_ri;

  // stage 5, differential product
  logic               valid_5;
  logic               first_5;
  logic               blank_5;
  logic               send_5;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic [4:0]         shift;
  logic [4:0]         shift_5;
  logic signed [33:0] half;

  // restart the count on wc_first as well as at the readout start
  assign position = early_first ? 11'd0 : next_position;
  assign bank     = early_first ? 2'd0 : next_bank;
  assign address  = early_first ? 9'd0 : next_address;

  // Take the limit at each readout start rather than at the first carrier.
  // A readout that ends before its first carrier then leaves a limit of 0,
  // so the next symbol is all blank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
      next_bank     <= '0;
      next_address  <= '0;
      limit         <= '0;
    end else if (rd_start) begin
      next_position <= '0;
      next_bank     <= '0;
      next_address  <= '0;
      limit         <= next_position;
    end else if (early_valid) begin
      next_position <= position + 11'd1;
      if (bank == 2'd2) begin
        next_bank    <= 2'd0;
        next_address <= address + 9'd1;
      end else begin
        next_bank    <= bank + 2'd1;
        next_address <= address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_2   <= 1'b0;
      blank_2   <= 1'b0;
      prs_2     <= 1'b0;
      send_2    <= 1'b0;
      bank_2    <= '0;
      address_2 <= '0;
    end else begin
      first_2   <= position == 11'd0;
      blank_2   <= position >= limit;
      prs_2     <= rd_prs;
      send_2    <= rd_send;
      bank_2    <= bank;
      address_2 <= address;
    end
  end

  // Read position p at stage 1 and write the carrier one stage later. The
  // write therefore lands on p - 1 while p is read, so one bank never sees
  // both in a cycle.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bank_read[k]    = early_valid & ~rd_prs & (bank == 2'(k));
      bank_write[k]   = sum_valid & (bank_2 == 2'(k));
      bank_select[k]  = bank_read[k] | bank_write[k];
      bank_address[k] = bank_write[k] ? address_2 : address;
    end
  end

  sram_512x32 u_prev0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_select[0]),
    .we      (bank_write[0]),
    .addr    (bank_address[0]),
    .wdata   ({sum_im, sum_re}),
    .wmask   ('1),
    .rdata   (bank_data[0])
  );

  sram_512x32 u_prev1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_select[1]),
    .we      (bank_write[1]),
    .addr    (bank_address[1]),
    .wdata   ({sum_im, sum_re}),
    .wmask   ('1),
    .rdata   (bank_data[1])
  );

  sram_512x32 u_prev2 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_select[2]),
    .we      (bank_write[2]),
    .addr    (bank_address[2]),
    .wdata   ({sum_im, sum_re}),
    .wmask   ('1),
    .rdata   (bank_data[2])
  );

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  start_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !(rd_start && early_valid))
    else $error("carrier at the top in the cycle of a readout start");
  first_at_zero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !(early_valid && early_first && next_position != 11'd0))
    else $error("wc_first away from position 0");
  bank_one_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    (bank_read & bank_write) == 3'b000)
    else $error("a previous-symbol bank read and written in one cycle");

  // delay the carrier to its read data, PRS carriers end here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3      <= 1'b0;
      first_3      <= 1'b0;
      blank_3      <= 1'b0;
      send_3       <= 1'b0;
      bank_3       <= '0;
      current_re_3 <= '0;
      current_im_3 <= '0;
    end else begin
      valid_3      <= sum_valid & ~prs_2;
      first_3      <= first_2;
      blank_3      <= blank_2;
      send_3       <= send_2;
      bank_3       <= bank_2;
      current_re_3 <= sum_re;
      current_im_3 <= sum_im;
    end
  end

  // select the bank that was read
  always_comb begin
    case (bank_3)
      2'd1:    {previous_im, previous_re} = bank_data[1];
      2'd2:    {previous_im, previous_re} = bank_data[2];
      default: {previous_im, previous_re} = bank_data[0];
    endcase
  end

  // Multiply by the conjugate of the previous carrier in two stages. Each
  // 16x16 product is split on the bytes of the read data, and the halves are
  // added with the complex sum in the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      blank_4 <= 1'b0;
      send_4  <= 1'b0;
      high_rr <= '0;
      high_ii <= '0;
      high_ir <= '0;
      high_ri <= '0;
      low_rr  <= '0;
      low_ii  <= '0;
      low_ir  <= '0;
      low_ri  <= '0;
    end else begin
      valid_4 <= valid_3;
      first_4 <= first_3;
      blank_4 <= blank_3;
      send_4  <= send_3;
      high_rr <= current_re_3 * $signed(previous_re[15:8]);
      high_ii <= current_im_3 * $signed(previous_im[15:8]);
      high_ir <= current_im_3 * $signed(previous_re[15:8]);
      high_ri <= current_re_3 * $signed(previous_im[15:8]);
      low_rr  <= current_re_3 * $signed({1'b0, previous_re[7:0]});
      low_ii  <= current_im_3 * $signed({1'b0, previous_im[7:0]});
      low_ir  <= current_im_3 * $signed({1'b0, previous_re[7:0]});
      low_ri  <= current_re_3 * $signed({1'b0, previous_im[7:0]});
    end
  end

  // Add the rounding half here, so the last stage only shifts and limits.
  // A local copy of the shift keeps the shadow register's load off this
  // path, and the shift travels with the carrier so both stages use one value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= soft_shift;
    end
  end

  assign half = (shift == 5'd0) ? 34'sd0 : 34'sd1 <<< (shift - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5    <= 1'b0;
      first_5    <= 1'b0;
      blank_5    <= 1'b0;
      send_5     <= 1'b0;
      product_re <= '0;
      product_im <= '0;
      shift_5    <= '0;
    end else begin
      valid_5    <= valid_4;
      first_5    <= first_4;
      blank_5    <= blank_4;
      send_5     <= send_4;
      product_re <= (34'(high_rr) <<< 8) + 34'(low_rr) + (34'(high_ii) <<< 8) + 34'(low_ii) + half;
      product_im <= (34'(high_ir) <<< 8) + 34'(low_ir) - (34'(high_ri) <<< 8) - 34'(low_ri) + half;
      shift_5    <= shift;
    end
  end

  // scale to soft values, zero beyond the last position written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_first <= 1'b0;
      soft_send  <= 1'b0;
      soft_re    <= '0;
      soft_im    <= '0;
    end else begin
      soft_valid <= valid_5;
      soft_first <= first_5;
      soft_send  <= send_5;
      soft_re    <= blank_5 ? 8'sd0 : scale(product_re, shift_5);
      soft_im    <= blank_5 ? 8'sd0 : scale(product_im, shift_5);
    end
  end

  function automatic logic signed [7:0] scale(input logic signed [33:0] biased, input logic [4:0] shift);
    logic signed [33:0] shifted;
    shifted = biased >>> shift;
    if (shifted > 34'sd127) begin
      return 8'sh7F;
    end else if (shifted < -34'sd128) begin
      return 8'sh80;
    end
    return shifted[7:0];
  endfunction

endmodule
