// Ring commands and counters

module scone_command
  import scone_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Ring command interface
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_op,
  input  logic [9:0]          cmd_node,
  output logic                cmd_done,
  output logic [170:0]        cmd_data,
  input  logic [10:0]         node_count,

  // Clear
  output logic                hold,
  output logic                clear_commit,
  input  logic                engine_idle,

  // Node read
  output logic                ring_request,
  output logic [9:0]          ring_node,
  input  logic                ring_grant,
  input  logic [1:0]          lane_hit,
  input  logic [1:0][31:0]    lane_node_word,
  input  logic [1:0][127:0]   lane_point_word,

  // Counted events
  input  logic [1:0]          visit_count,
  input  logic                query_dispatch,
  input  logic                insert_commit,
  input  logic                insert_reject
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    READ,
    WAIT
  } state_t;

  state_t state_q;
  logic [9:0]  node_q;
  logic [31:0] cycles_q;
  logic [31:0] visits_q;
  logic [31:0] queries_q;
  logic [31:0] inserts_q;
  logic [31:0] rejects_q;
  logic [1:0]  visit_count_q;

  logic snapshot;
  logic read_lane1;
  logic read_back;

  assign snapshot = state_q == IDLE && cmd_valid && cmd_op == CMD_SNAPSHOT;
  assign read_lane1 = lane_hit[1];
  assign read_back = state_q == WAIT && (lane_hit[0] || lane_hit[1]);
  assign clear_commit = state_q == CLEAR && engine_idle;
  assign hold = state_q == CLEAR;
  assign ring_request = state_q == READ;
  assign ring_node = node_q;

  // Command sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= snapshot || clear_commit || read_back;
      case (state_q)
        IDLE: begin
          if (cmd_valid && cmd_op == CMD_CLEAR)
            state_q <= CLEAR;
          else if (cmd_valid && cmd_op == CMD_NODE_READ)
            state_q <= READ;
        end
        CLEAR: begin
          if (engine_idle)
            state_q <= IDLE;
        end
        READ: begin
          if (ring_grant)
            state_q <= WAIT;
        end
        default: begin
          if (read_back)
            state_q <= IDLE;
        end
      endcase
    end
  end

  logic node_clk;

  scone_clock_gate u_node_gate (
    .clk       (clk),
    .enable    (cmd_valid),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_q <= cmd_node;
  end

  // Command results
  logic data_clk;

  scone_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (snapshot || read_back),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (snapshot)
      cmd_data[159:0] <= {rejects_q, inserts_q, queries_q, visits_q, cycles_q};
    else if (read_lane1)
      cmd_data[159:0] <= {lane_point_word[1], lane_node_word[1]};
    else
      cmd_data[159:0] <= {lane_point_word[0], lane_node_word[0]};
  end

  // Take the node count with every result
  // The ring keeps it only from a snapshot, so a node read needs no mux here.
  always_ff @(posedge data_clk) begin
    cmd_data[170:160] <= node_count;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_q <= '0;
    end else begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  // Register the visit count ahead of its adder. The count lags the grants by one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      visit_count_q <= '0;
    end else begin
      visit_count_q <= visit_count;
    end
  end

  logic visits_clk;
  logic queries_clk;
  logic inserts_clk;
  logic rejects_clk;

  scone_clock_gate u_visits_gate (
    .clk       (clk),
    .enable    (reset || visit_count_q != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (visits_clk)
  );

  always_ff @(posedge visits_clk) begin
    if (reset)
      visits_q <= '0;
    else
      visits_q <= visits_q + {30'd0, visit_count_q};
  end

  scone_clock_gate u_queries_gate (
    .clk       (clk),
    .enable    (reset || query_dispatch),
    .scan_en   (scan_en),
    .gated_clk (queries_clk)
  );

  always_ff @(posedge queries_clk) begin
    if (reset)
      queries_q <= '0;
    else
      queries_q <= queries_q + 32'd1;
  end

  scone_clock_gate u_inserts_gate (
    .clk       (clk),
    .enable    (reset || insert_commit),
    .scan_en   (scan_en),
    .gated_clk (inserts_clk)
  );

  always_ff @(posedge inserts_clk) begin
    if (reset)
      inserts_q <= '0;
    else
      inserts_q <= inserts_q + 32'd1;
  end

  scone_clock_gate u_rejects_gate (
    .clk       (clk),
    .enable    (reset || insert_reject),
    .scan_en   (scan_en),
    .gated_clk (rejects_clk)
  );

  always_ff @(posedge rejects_clk) begin
    if (reset)
      rejects_q <= '0;
    else
      rejects_q <= rejects_q + 32'd1;
  end

endmodule
