// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Take both edges of the pin through the synchronizer. Assertion is then
  // launched by a clock edge like release, so recovery and removal checks time
  // every flop of the domain, port registers included.
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Hold the domain out of reset while scan shifts or captures
  assign rst_out_n = synced_n | scan_mode;

endmodule
