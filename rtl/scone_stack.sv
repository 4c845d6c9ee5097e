// Backtracking stack

module scone_stack (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       push,
  input  logic [9:0] push_node,
  input  logic [2:0] push_dim,
  input  logic [8:0] push_bound,
  input  logic       pop,
  input  logic       recompute,
  input  logic [8:0] limit_code,

  output logic       top_valid,
  output logic [9:0] top_node,
  output logic [2:0] top_dim,
  output logic [8:0] top_bound
);

  localparam int ENTRIES = 32;

  logic [5:0]  pointer_q;
  logic [ENTRIES-1:0] live_q;
  logic        pending_q;
  logic [4:0]  pending_index_q;
  logic [9:0]  pending_node_q;
  logic [2:0]  pending_dim_q;
  logic [8:0]  pending_bound_q;
  logic [9:0]  node [ENTRIES];
  logic [2:0]  dim [ENTRIES];
  logic [8:0]  bound [ENTRIES];

  // Find the top live entry
  logic [ENTRIES-1:0] above;
  logic [ENTRIES-1:0] top_select;
  logic [4:0] top_index;

  always_comb begin
    above[ENTRIES-1] = 1'b0;
    for (int i = ENTRIES - 2; i >= 0; i--) begin
      above[i] = above[i+1] | live_q[i+1];
    end
    top_select = live_q & ~above;
  end

  always_comb begin
    top_valid = |live_q;
    top_index = '0;
    top_node = '0;
    top_dim = '0;
    top_bound = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      top_index = top_index | ({5{top_select[i]}} & 5'(i));
      top_node = top_node | ({10{top_select[i]}} & node[i]);
      top_dim = top_dim | ({3{top_select[i]}} & dim[i]);
      top_bound = top_bound | ({9{top_select[i]}} & bound[i]);
    end
  end

  // Update pointer and live bits
  logic [ENTRIES-1:0] push_select;
  logic [ENTRIES-1:0] live_next;
  logic state_enable;
  logic state_clk;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      push_select[i] = push && (pointer_q == 6'(i));
    end
  end

  // Compare every bound with the limit, taking the held bound for an entry still being written
  logic [ENTRIES-1:0] above_limit;
  logic pending_above_limit;

  assign pending_above_limit = pending_bound_q > limit_code;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      above_limit[i] = (pending_q && pending_index_q == 5'(i)) ? pending_above_limit : bound[i] > limit_code;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live_next[i] = live_q[i];
      if (recompute && above_limit[i]) begin
        live_next[i] = 1'b0;
      end
      if (pop && top_select[i]) begin
        live_next[i] = 1'b0;
      end
      if (push_select[i]) begin
        live_next[i] = 1'b1;
      end
    end
  end

  assign state_enable = reset | push | pop | recompute;

  scone_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // A pop that finds no live entry sets the pointer to zero. Every query ends
  // that way, and the next one starts on an empty stack without a clear.
  always_ff @(posedge state_clk) begin
    if (reset) begin
      pointer_q <= '0;
      live_q <= '0;
    end else begin
      live_q <= live_next;
      if (push) begin
        pointer_q <= pointer_q + 6'd1;
      end else if (pop) begin
        pointer_q <= {1'b0, top_index};
      end
    end
  end

  // Hold a push for one cycle before it reaches its entry, which takes the
  // fan-out to the entries off the select cycle. The next pop comes at least
  // four cycles after a push, and recompute reads the held bound meanwhile.
  logic pending_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= push;
    end
  end

  scone_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_index_q <= pointer_q[4:0];
    pending_node_q <= push_node;
    pending_dim_q <= push_dim;
    pending_bound_q <= push_bound;
  end

  // Store entries, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic [9:0] node_q;
    logic [2:0] dim_q;
    logic [8:0] bound_q;

    scone_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pending_q && pending_index_q == 5'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      node_q <= pending_node_q;
      dim_q <= pending_dim_q;
      bound_q <= pending_bound_q;
    end

    assign node[i] = node_q;
    assign dim[i] = dim_q;
    assign bound[i] = bound_q;
  end

endmodule
