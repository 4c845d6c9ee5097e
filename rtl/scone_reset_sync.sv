// Reset synchronizer

module scone_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic reset
);

  logic sync_reset;
  logic reset_q;
  logic early_reset;

  // Synchronize assertion and release alike
  scone_sync u_sync (
    .clk      (clk),
    .async_in (~rst_n),
    .sync_out (sync_reset)
  );

  // Hold the logic in reset one cycle after the ports are closed, so a
  // transfer that a port accepted on the last open edge is still taken.
  always_ff @(posedge clk) begin
    reset_q <= sync_reset;
  end

  // Bypass the synchronizer in test mode
  assign early_reset = sync_reset | reset_q;

  scone_reset_bypass u_port_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .sync_reset (early_reset),
    .reset      (port_reset)
  );

  scone_reset_bypass u_logic_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .sync_reset (reset_q),
    .reset      (reset)
  );

endmodule
