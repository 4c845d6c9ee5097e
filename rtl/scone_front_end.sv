// Request front end

module scone_front_end
  import scone_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    port_reset,
  input  logic                    reset,
  input  logic                    scan_en,

  // Request port
  input  logic                    req_valid,
  input  logic [159:0]            req_data,
  output logic                    req_ready,

  // Control
  input  logic                    ctrl_enable,
  input  logic [3:0]              ctrl_contexts,
  input  logic                    hold,
  input  logic                    clear_commit,

  // Contexts
  input  logic [NUM_CONTEXTS-1:0] context_idle,
  output logic [NUM_CONTEXTS-1:0] context_start,

  // Insert unit
  input  logic                    insert_idle,
  input  logic                    insert_busy,
  input  logic                    insert_commit,
  output logic                    insert_start,

  // Dispatched request
  output logic [1:0]              dispatch_op,
  output logic [15:0]             dispatch_tag,
  output logic [95:0]             dispatch_point,
  output logic [36:0]             dispatch_argument,
  output logic [10:0]             count,
  output logic                    query_dispatch
);

  // The reserved low bits of a request are not kept
  localparam int WIDTH = REQ_BITS - REQ_ARG_LSB;

  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] spare_q;
  logic [10:0]      count_q;
  logic [NUM_CONTEXTS-1:0] active_q;
  logic             enable_q;

  // Decode the head request
  logic head_query;
  logic [NUM_CONTEXTS-1:0] available;
  logic [NUM_CONTEXTS-1:0] chosen;
  logic open;
  logic dispatch;

  assign dispatch_op = head_q[REQ_OP_LSB - REQ_ARG_LSB +: 2];
  assign dispatch_tag = head_q[REQ_TAG_LSB - REQ_ARG_LSB +: TAG_BITS];
  assign dispatch_point = head_q[REQ_COORD_LSB - REQ_ARG_LSB +: DIMS * COORD_BITS];
  assign dispatch_argument = head_q[0 +: DIST_BITS];
  assign head_query = dispatch_op == OP_NEAREST || dispatch_op == OP_RADIUS;

  assign available = context_idle & active_q;
  assign chosen = available & (~available + 1'b1);
  assign open = head_valid_q && enable_q && !hold;

  // Queries wait for every earlier insert to finish its writes
  assign query_dispatch = open && head_query && !insert_busy && available != '0;
  assign insert_start = open && !head_query && insert_idle;
  assign context_start = query_dispatch ? chosen : '0;
  assign dispatch = query_dispatch || insert_start;
  assign count = count_q;

  // Skid buffer
  logic accept;
  logic head_free;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  assign accept = req_valid && req_ready;
  assign head_free = !head_valid_q || dispatch;
  assign head_load = head_free && (spare_valid_q || accept);
  assign spare_load = accept && !(head_free && !spare_valid_q);

  always_comb begin
    head_valid_next = head_valid_q;
    spare_valid_next = spare_valid_q;
    if (head_free) begin
      head_valid_next = spare_valid_q || accept;
      spare_valid_next = spare_valid_q && accept;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ctrl_enable && !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  logic head_clk;
  logic spare_clk;

  scone_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : req_data[REQ_BITS-1:REQ_ARG_LSB];
  end

  scone_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= req_data[REQ_BITS-1:REQ_ARG_LSB];
  end

  // Control levels, with the active contexts clamped to 1 .. NUM_CONTEXTS
  logic [3:0] active_count;

  always_comb begin
    if (ctrl_contexts == 4'd0)
      active_count = 4'd1;
    else if (ctrl_contexts > 4'(NUM_CONTEXTS))
      active_count = 4'(NUM_CONTEXTS);
    else
      active_count = ctrl_contexts;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      active_q <= '0;
    end else begin
      enable_q <= ctrl_enable;
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        active_q[i] <= 4'(i) < active_count;
      end
    end
  end

  // Node count
  logic count_clk;

  scone_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (reset || insert_commit || clear_commit),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || clear_commit) begin
      count_q <= 11'd0;
    end else begin
      count_q <= count_q + 11'd1;
    end
  end

endmodule
