// Ring command port, core side

module scone_command_port (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // From the ring domain
  input  logic         ring_reset,
  input  logic         command_toggle,
  input  logic [11:0]  command_held,

  // To the ring domain
  output logic         result_toggle,
  output logic [170:0] result_held,

  // Core command interface
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [9:0]   cmd_node,
  input  logic         cmd_done,
  input  logic [170:0] cmd_data
);

  logic ring_in_reset;
  logic start;
  logic busy;
  logic orphan;
  logic command_clk;
  logic send;

  // Receive commands one at a time
  scone_toggle_receiver u_command_receiver (
    .clk             (clk),
    .reset           (core_reset),
    .remote_reset    (ring_reset),
    .remote_toggle   (command_toggle),
    .ready           (~busy),
    .remote_in_reset (ring_in_reset),
    .received        (start)
  );

  // Present the command to the core
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= start;
    end
  end

  scone_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start | core_reset),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (core_reset) begin
      cmd_op <= 2'd0;
      cmd_node <= 10'd0;
    end else begin
      cmd_op <= command_held[11:10];
      cmd_node <= command_held[9:0];
    end
  end

  // Track the command in the core
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (cmd_done) begin
      busy <= 1'b0;
    end
  end

  // Drop the result of a command taken before a ring reset
  // The ring has forgotten such a command, and a new one may already be
  // waiting behind it, so its result must never be returned.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      orphan <= 1'b0;
    end else if (~busy | cmd_done) begin
      orphan <= 1'b0;
    end else if (ring_in_reset) begin
      orphan <= 1'b1;
    end
  end

  // Return the result
  assign send = busy & cmd_done & ~orphan & ~ring_in_reset;

  scone_toggle_sender #(
    .WIDTH (171)
  ) u_result_sender (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .send      (send),
    .data      (cmd_data),
    .toggle    (result_toggle),
    .held_data (result_held)
  );

endmodule
