// Null-symbol detector

module null_detector (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [11:0] x_re,
  input  logic signed [11:0] x_im,
  input  logic               x_valid,
  input  logic        [3:0]  threshold,

  output logic               null_end
);

  logic        [1:0]  square_step;
  logic signed [11:0] operand;
  logic signed [23:0] product;
  logic        [22:0] square;
  logic        [1:0]  square_valid;
  logic        [6:0]  count;
  logic        [29:0] energy;
  logic               block_end;
  logic               started;
  logic        [29:0] mean;
  logic        [4:0]  scale_step;
  logic        [33:0] limit;
  logic signed [30:0] difference;
  logic               low;
  logic        [4:0]  low_blocks;

  // Square both parts in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_step <= '0;
      operand     <= '0;
    end else begin
      square_step <= {square_step[0], x_valid};
      if (x_valid) begin
        operand <= x_re;
      end
      if (square_step[0]) begin
        operand <= x_im;
      end
    end
  end

  assign product = operand * operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square       <= '0;
      square_valid <= '0;
    end else begin
      square_valid <= square_step;
      if (|square_step) begin
        square <= product[22:0];
      end
    end
  end

  // Sum 64 slots, two squares each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      energy    <= '0;
      block_end <= 1'b0;
    end else begin
      block_end <= (square_valid[1]) && (count == 7'd127);
      if (|square_valid) begin
        count <= count + 7'd1;
        if (count == 7'd0) begin
          energy <= 30'(square);
        end else begin
          energy <= energy + 30'(square);
        end
      end
    end
  end

  // Scale the mean by the threshold, one bit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_step <= '0;
      limit      <= '0;
    end else begin
      scale_step <= {scale_step[3:0], block_end & started};
      if (block_end) begin
        limit <= '0;
      end
      for (int b = 0; b < 4; b++) begin
        if (scale_step[b] && threshold[b]) begin
          limit <= limit + (34'(mean) << b);
        end
      end
    end
  end

  assign low = {energy, 4'b0000} < limit;

  // Classify the block and follow the mean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      mean       <= '0;
      difference <= '0;
      low_blocks <= '0;
      null_end   <= 1'b0;
    end else begin
      null_end <= 1'b0;
      if (block_end) begin
        started    <= 1'b1;
        difference <= $signed({1'b0, energy}) - $signed({1'b0, mean});
        if (!started) begin
          mean <= energy;
        end
      end
      if (scale_step[4]) begin
        if (low) begin
          if (low_blocks != 5'd20) begin
            low_blocks <= low_blocks + 5'd1;
          end
        end else begin
          mean       <= mean + 30'(difference >>> 3);
          null_end   <= (low_blocks == 5'd20);
          low_blocks <= '0;
        end
      end
    end
  end

endmodule
