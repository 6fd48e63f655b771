// Clock and reset roots

module clock_reset (
  input  logic clk_core,
  input  logic clk_axi,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  output logic core_clock,
  output logic axi_clock,
  output logic core_reset_n,
  output logic axi_reset_n
);

  // select the shift clock at both roots in scan mode
  clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clock)
  );

  clock_mux u_axi_mux (
    .clk_func    (clk_axi),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (axi_clock)
  );

  // synchronize each reset to its own clock
  reset_sync u_core_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_axi_sync (
    .clk       (axi_clock),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_reset_n)
  );

endmodule
