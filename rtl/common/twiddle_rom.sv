// Twiddle table

module twiddle_rom (
  input  logic        [10:0] index,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

endmodule
