// Ring control levels, core side

module scone_control_sync #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic       control_enable,
  input  logic [3:0] control_contexts,
  output logic       ctrl_enable,
  output logic [3:0] ctrl_contexts
);

  logic [4:0] control_sync;
  logic [3:0] contexts_sample;
  logic       agree;
  logic       contexts_clk;

  // Synchronize the levels
  scone_sync #(
    .WIDTH (5)
  ) u_control_sync (
    .clk      (clk),
    .async_in ({control_contexts, control_enable}),
    .sync_out (control_sync)
  );

  assign ctrl_enable = control_sync[0];

  // Take the context count when two samples agree
  always_ff @(posedge clk) begin
    if (core_reset) begin
      contexts_sample <= 4'(NUM_CONTEXTS);
    end else begin
      contexts_sample <= control_sync[4:1];
    end
  end

  assign agree = (control_sync[4:1] == contexts_sample);

  // Keep the last agreed count through a core reset
  // A constant reset here would differ from the ring register for two cycles
  // after a core reset, so the count has none and loads only on agreement.
  // With both domains in reset, the ring reset value is agreed on within
  // three cycles.
  scone_clock_gate u_contexts_gate (
    .clk       (clk),
    .enable    (agree),
    .scan_en   (scan_en),
    .gated_clk (contexts_clk)
  );

  always_ff @(posedge contexts_clk) begin
    ctrl_contexts <= control_sync[4:1];
  end

endmodule
