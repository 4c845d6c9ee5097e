// Toggle handshake receiver

module scone_toggle_receiver (
  input  logic clk,
  input  logic reset,
  input  logic remote_reset,
  input  logic remote_toggle,
  input  logic ready,
  output logic remote_in_reset,
  output logic received
);

  logic       toggle_sync;
  logic [1:0] toggle_delay;
  logic       follow;
  logic       seen;

  // Synchronize the remote reset and toggle
  scone_sync u_remote_reset_sync (
    .clk      (clk),
    .async_in (remote_reset),
    .sync_out (remote_in_reset)
  );

  scone_sync u_toggle_sync (
    .clk      (clk),
    .async_in (remote_toggle),
    .sync_out (toggle_sync)
  );

  // Delay the toggle behind the remote reset
  // A remote reset clears the remote toggle one cycle after it reaches its
  // own logic, and the two synchronizers can resolve a cycle apart. Two more
  // stages make sure the reset is seen here before that edge. The own reset
  // fills them with the synchronized level, so no old edge is left in them.
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_delay <= {toggle_sync, toggle_sync};
    end else begin
      toggle_delay <= {toggle_delay[0], toggle_sync};
    end
  end

  // Compare with the last toggle seen
  assign follow = reset | remote_in_reset;
  assign received = ready & ~follow & (toggle_delay[1] != seen);

  // Follow the toggle during either reset
  always_ff @(posedge clk) begin
    if (follow | received) begin
      seen <= toggle_delay[1];
    end
  end

endmodule
