// Sample slot timebase

module timebase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] cfg_mask,
  input  logic [3:0] smp_valid,
  output logic       slot_late,
  output logic       slot_end
);

  logic       locked;
  logic [5:0] phase;

  // Lock to the first enabled strobe after reset. That strobe's cycle is
  // cycle 0 of slot 0, so slot_end falls 56 cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked   <= 1'b0;
      phase    <= '0;
      slot_end <= 1'b0;
    end else begin
      if (!locked) begin
        if ((smp_valid & cfg_mask) != 4'b0) begin
          locked <= 1'b1;
          phase  <= 6'd1;
        end
      end else if (phase == 6'd56) begin
        phase <= '0;
      end else begin
        phase <= phase + 6'd1;
      end
      slot_end <= locked && phase == 6'd55;
    end
  end

  // Cycle before the last of a slot, for outputs registered with slot_end
  assign slot_late = locked && phase == 6'd55;

endmodule
