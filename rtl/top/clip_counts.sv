// Clip counters

module clip_counts (
  input  logic        clk,
  input  logic        rst_n,

  // clip strobes from the sample ports
  input  logic [3:0]  strobe,

  // register fields
  output logic [15:0] count [4]
);

  // advance each branch's count, wrapping at 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          count[b] <= count[b] + 16'd1;
        end
      end
    end
  end

endmodule
