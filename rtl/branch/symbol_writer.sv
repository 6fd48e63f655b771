// Symbol writer and guard correlation

module symbol_writer (
  input  logic               clk,
  input  logic               rst_n,

  // window control at the pins
  input  logic               slot,
  input  logic               window_start,
  input  logic        [1:0]  window_kind,
  input  logic               enable,

  // banks are free for the writer
  input  logic               allowed,

  // rotated sample
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               y_valid,

  // symbol bank access
  output logic               bank_request,
  output logic               bank_write,
  output logic               bank_select,
  output logic        [8:0]  bank_address,
  output logic        [63:0] bank_wdata,
  output logic        [63:0] bank_wmask,
  input  logic        [63:0] bank_rdata [2],

  // end of a PRS or data window
  output logic               window_end,
  output logic               window_end_prs,

  // guard correlation
  output logic signed [31:0] guard_re,
  output logic signed [31:0] guard_im,
  output logic               guard_done
);

  localparam logic [1:0] KIND_PRS   = 2'd1;
  localparam logic [1:0] KIND_DATA  = 2'd2;
  localparam logic [1:0] KIND_GUARD = 2'd3;

  logic               pending;
  logic        [1:0]  pending_kind;
  logic               active;
  logic        [1:0]  kind;
  logic        [11:0] index;
  logic               blind;
  logic               start_now;
  logic        [1:0]  kind_now;
  logic        [11:0] index_now;
  logic               blind_now;
  logic               symbol_kind;
  logic               store;
  logic               fetch;
  logic               last;
  logic signed [15:0] write_re;
  logic signed [15:0] write_im;
  logic               lane;
  logic               guard_last;
  logic        [10:0] step;
  logic signed [15:0] stored_re;
  logic signed [15:0] stored_im;
  logic        [31:0] stored_word;
  logic signed [15:0] mul_left;
  logic signed [15:0] mul_right;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] product;
  logic signed [32:0] addend;
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;
  logic               finish;
  logic signed [40:0] round_re;
  logic signed [40:0] round_im;

  // Note a window start until its first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_kind <= '0;
    end else if (slot) begin
      pending      <= window_start & enable & (window_kind != 2'd0);
      pending_kind <= window_kind;
    end else if (y_valid) begin
      pending <= 1'b0;
    end
  end

  // Place this sample in its window. A guard window that starts while the
  // banks still hold a phase reference stores nothing and gives no result,
  // because its first 504 samples would overwrite the reference.
  assign start_now = pending;
  assign kind_now  = pending ? pending_kind : kind;
  assign index_now = pending ? 12'd0 : index + 12'd1;
  assign blind_now = pending ? (pending_kind == KIND_GUARD) & ~allowed : blind;

  assign symbol_kind = (kind_now == KIND_PRS) || (kind_now == KIND_DATA);
  assign store = (start_now || active) && allowed &&
                 (symbol_kind ? (index_now < 12'd2048)
                              : (index_now < 12'd504) && !blind_now);
  assign fetch = (start_now || active) && allowed && !symbol_kind && !blind_now &&
                 (index_now >= 12'd2048);
  assign last  = (start_now || active) &&
                 (symbol_kind ? (index_now == 12'd2047) : (index_now == 12'd2551));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      kind   <= '0;
      index  <= '0;
      blind  <= 1'b0;
    end else if (y_valid && (start_now || active)) begin
      kind   <= kind_now;
      index  <= index_now;
      blind  <= blind_now;
      active <= ~last;
    end
  end

  // Request one lane write or one read a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= 1'b0;
      bank_write   <= 1'b0;
      bank_select  <= 1'b0;
      bank_address <= '0;
      write_re     <= '0;
      write_im     <= '0;
      lane         <= 1'b0;
    end else begin
      bank_request <= y_valid & (store | fetch);
      bank_write   <= y_valid & store;
      if (y_valid && (store || fetch)) begin
        bank_select  <= ^index_now[10:1];
        bank_address <= index_now[10:2];
        write_re     <= y_re;
        write_im     <= y_im;
        lane         <= index_now[0];
      end
    end
  end

  assign bank_wdata = {write_im, write_re, write_im, write_re};
  assign bank_wmask = lane ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Signal the end of a PRS or data window after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_end     <= 1'b0;
      window_end_prs <= 1'b0;
      guard_last     <= 1'b0;
    end else begin
      window_end     <= 1'b0;
      if (y_valid && last && symbol_kind) begin
        window_end     <= 1'b1;
        window_end_prs <= (kind_now == KIND_PRS);
      end
      if (y_valid && fetch) begin
        guard_last <= last;
      end
    end
  end

  // Sequence the correlation of one fetched sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[9:0], y_valid & fetch};
    end
  end

  assign stored_word = lane ? bank_rdata[bank_select][63:32] : bank_rdata[bank_select][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_re <= '0;
      stored_im <= '0;
    end else if (step[2]) begin
      stored_re <= stored_word[15:0];
      stored_im <= stored_word[31:16];
    end
  end

  // Load operands y.re*s.re, y.im*s.im, y.im*s.re, y.re*s.im
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_left  <= '0;
      mul_right <= '0;
    end else begin
      if (step[3]) begin
        mul_left  <= y_re;
        mul_right <= stored_re;
      end
      if (step[4]) begin
        mul_left  <= y_im;
        mul_right <= stored_im;
      end
      if (step[5]) begin
        mul_left  <= y_im;
        mul_right <= stored_re;
      end
      if (step[6]) begin
        mul_left  <= y_re;
        mul_right <= stored_im;
      end
    end
  end

  // Multiply by each half of the stored part and add, to keep both stages short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      partial_low  <= mul_left * $signed({1'b0, mul_right[7:0]});
      partial_high <= mul_left * $signed(mul_right[15:8]);
      product      <= (32'(partial_high) <<< 8) + 32'(partial_low);
    end
  end

  // Negate the last product, then accumulate over the window from its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend <= '0;
    end else if (step[9]) begin
      addend <= -33'(product);
    end else begin
      addend <= 33'(product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      if (y_valid && start_now) begin
        sum_re <= '0;
        sum_im <= '0;
      end
      if (step[7] || step[8]) begin
        sum_re <= sum_re + 41'(addend);
      end
      if (step[9] || step[10]) begin
        sum_im <= sum_im + 41'(addend);
      end
    end
  end

  // Round and give the result after the last slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= step[10];
    end
  end

  assign round_re = sum_re + 41'sd512;
  assign round_im = sum_im + 41'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_re   <= '0;
      guard_im   <= '0;
      guard_done <= 1'b0;
    end else begin
      guard_done <= finish & guard_last;
      if (finish && guard_last) begin
        guard_re <= 32'(round_re >>> 10);
        guard_im <= 32'(round_im >>> 10);
      end
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  // Check that every sample of a PRS or data window is stored
  symbol_stored: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    y_valid && (start_now || active) && symbol_kind |-> store);

endmodule
