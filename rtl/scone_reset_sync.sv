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
  assign port_reset = test_mode ? ~rst_n : (sync_reset | reset_q);
  assign reset = test_mode ? ~rst_n : reset_q;

endmodule
