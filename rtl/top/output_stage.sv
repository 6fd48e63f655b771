// Soft-bit output stage

module output_stage (
  input  logic        clk,
  input  logic        rst_n,

  // soft values from the demodulator
  input  logic        beat_valid,
  input  logic        beat_strobe,
  input  logic [15:0] beat_data,

  // east-edge pins
  output logic [15:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sym_strobe,

  // readout enable to the partitions
  output logic        rd_en,

  // beats sent since the last strobe
  output logic [10:0] carriers
);

  localparam int DEPTH     = 32;
  localparam int HEADROOM  = 16;
  localparam int FILL_STOP = DEPTH - HEADROOM;

  logic [16:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic [5:0]  count_next;
  logic        empty;
  logic        load;
  logic        pop;
  logic        bypass;
  logic        push;
  logic [16:0] head;

  // sb_ready goes straight to the load enable and the FIFO read side
  assign load   = ~sb_valid | sb_ready;
  assign empty  = count == 6'd0;
  assign pop    = load & ~empty;
  assign bypass = load & empty & beat_valid;
  assign push   = beat_valid & ~bypass;
  assign head   = entry[read_pointer];

  assign count_next = count + 6'(push) - 6'(pop);

  // FIFO of strobe and soft values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < DEPTH; n++) begin
        entry[n] <= '0;
      end
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        entry[write_pointer] <= {beat_strobe, beat_data};
        write_pointer        <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count_next;
    end
  end

  // output registers next to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid   <= 1'b0;
      sb_data    <= '0;
      sym_strobe <= 1'b0;
    end else if (load) begin
      sb_valid <= ~empty | beat_valid;
      if (!empty) begin
        {sym_strobe, sb_data} <= head;
      end else if (beat_valid) begin
        {sym_strobe, sb_data} <= {beat_strobe, beat_data};
      end else begin
        sym_strobe <= 1'b0;
      end
    end
  end

  // Withdraw the readout while fewer than 16 entries are free. The flag
  // follows the count after this edge, so the partitions see a stall one
  // cycle sooner than from the count register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= count_next <= 6'(FILL_STOP);
    end
  end

  // count beats that left the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carriers <= '0;
    end else if (sb_valid && sb_ready) begin
      carriers <= sym_strobe ? 11'd1 : carriers + 11'd1;
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !(push && !pop && count == 6'(DEPTH)))
    else $error("output FIFO overflow, a carrier was dropped");

endmodule
