// Core status flags

module status_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // partition pins
  input  logic [3:0]  sts_overrun,
  input  logic [3:0]  sts_missed,
  input  logic [31:0] cir_peak_pwr [4],

  // impulse results that the shared peak takes
  input  logic [3:0]  peak_taken,

  // enabled branches
  input  logic [3:0]  enable,

  // W1C request from the register file
  input  logic        clear_toggle,
  input  logic [4:0]  clear_bits,

  // register fields
  output logic        overrun,
  output logic [3:0]  missed,
  output logic [31:0] peak_pwr [4]
);

  logic [3:0] overrun_pulse;
  logic [3:0] missed_pulse;
  logic       clear_seen;
  logic       clear_now;
  logic [4:0] clear_mask;
  logic       overrun_fresh;
  logic [3:0] missed_fresh;

  // take one W1C request per AXI write
  assign clear_now  = (clear_toggle ^ clear_seen) & axi_rst_n;
  assign clear_mask = clear_now ? clear_bits : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pulse <= '0;
      missed_pulse  <= '0;
      clear_seen    <= 1'b0;
      overrun       <= 1'b0;
      missed        <= '0;
      overrun_fresh <= 1'b0;
      missed_fresh  <= '0;
    end else begin
      overrun_pulse <= sts_overrun;
      missed_pulse  <= sts_missed;
      clear_seen    <= clear_toggle;
      overrun_fresh <= |overrun_pulse;
      missed_fresh  <= missed_pulse & enable;

      // A W1C write reaches the core one edge after the AXI edge at which it
      // takes effect. Spare a flag set at that AXI edge, so that an event and
      // a clear at the same edge leave the flag set.
      overrun <= |overrun_pulse | (overrun & ~(clear_mask[0] & ~overrun_fresh));
      missed  <= (missed_pulse & enable) | (missed & ~(clear_mask[4:1] & ~missed_fresh));
    end
  end

  // Hold each branch's last peak power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        peak_pwr[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (peak_taken[b]) begin
          peak_pwr[b] <= cir_peak_pwr[b];
        end
      end
    end
  end

endmodule
