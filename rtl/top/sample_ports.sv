// Sample port registers

module sample_ports (
  input  logic        clk,
  input  logic        rst_n,

  // west-edge pins
  input  logic [11:0] pin_i [4],
  input  logic [11:0] pin_q [4],
  input  logic [3:0]  pin_valid,

  // clip strobes to the counters
  output logic [3:0]  clip_strobe,

  // feed of the partition pins
  output logic [11:0] smp_i [4],
  output logic [11:0] smp_q [4],
  output logic [3:0]  smp_valid
);

  logic [11:0] port_i [4];
  logic [11:0] port_q [4];
  logic [3:0]  port_valid;

  // register at the pins, then once more toward the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        port_i[b] <= '0;
        port_q[b] <= '0;
        smp_i[b]  <= '0;
        smp_q[b]  <= '0;
      end
      port_valid <= '0;
      smp_valid  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        port_i[b] <= pin_i[b];
        port_q[b] <= pin_q[b];
        smp_i[b]  <= port_i[b];
        smp_q[b]  <= port_q[b];
      end
      port_valid <= pin_valid;
      smp_valid  <= port_valid;
    end
  end

  // flag a valid sample at either full-scale code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_strobe <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        clip_strobe[b] <= port_valid[b] &
                          (port_i[b] == 12'h800 | port_i[b] == 12'h7FF |
                           port_q[b] == 12'h800 | port_q[b] == 12'h7FF);
      end
    end
  end

endmodule
