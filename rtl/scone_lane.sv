// Visit lane

module scone_lane #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Read cycle, from the crossbar
  input  logic                          read_valid,
  input  logic [3:0]                    read_source,
  input  logic [9:0]                    read_node,
  input  logic [2:0]                    read_dim,
  input  logic [31:0]                   read_node_word,
  input  logic [127:0]                  read_point_word,

  // Query coordinates of every context
  input  logic [NUM_CONTEXTS-1:0][95:0] context_query,

  // Read register, seen in the select cycle
  output logic [NUM_CONTEXTS+1:0]       select_target,
  output logic [31:0]                   select_node_word,
  output logic [127:0]                  select_point_word,
  output logic [15:0]                   select_point_dim,

  // Exact squared distance
  output logic [NUM_CONTEXTS-1:0]       distance_target,
  output logic [9:0]                    distance_node,
  output logic [34:0]                   distance_value,
  output logic [8:0]                    distance_code
);

  logic [9:0]   node_q;
  logic [95:0]  query_q;
  logic [31:0]  node_word_q;
  logic [127:0] point_word_q;
  logic [15:0]  point_dim_q;
  logic [NUM_CONTEXTS+1:0] target_q;
  logic         read_clk;

  // Decode the reader ahead of the select cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      target_q <= '0;
    end else begin
      for (int i = 0; i < NUM_CONTEXTS + 2; i++) begin
        target_q[i] <= read_valid && read_source == 4'(i);
      end
    end
  end

  // Capture the read, pre-select the split coordinate and take the reader's query
  logic [15:0] point_dim;
  logic [95:0] query;

  always_comb begin
    query = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (read_source == 4'(c)) begin
        query = context_query[c];
      end
    end
  end

  always_comb begin
    case (read_dim)
      3'd0: point_dim = read_point_word[15:0];
      3'd1: point_dim = read_point_word[31:16];
      3'd2: point_dim = read_point_word[47:32];
      3'd3: point_dim = read_point_word[63:48];
      3'd4: point_dim = read_point_word[79:64];
      default: point_dim = read_point_word[95:80];
    endcase
  end

  scone_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    node_q <= read_node;
    node_word_q <= read_node_word;
    point_word_q <= read_point_word;
    point_dim_q <= point_dim;
    query_q <= query;
  end

  assign select_target = target_q;
  assign select_node_word = node_word_q;
  assign select_point_word = point_word_q;
  assign select_point_dim = point_dim_q;

  scone_distance #(
    .TARGETS (NUM_CONTEXTS)
  ) u_distance (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_target    (target_q[NUM_CONTEXTS-1:0]),
    .in_node      (node_q),
    .in_query     (query_q),
    .in_point     (point_word_q[95:0]),
    .out_target   (distance_target),
    .out_node     (distance_node),
    .out_distance (distance_value)
  );

  // Round the distance for the pruning limit
  scone_round_down u_round (
    .value ({2'b00, distance_value}),
    .code  (distance_code)
  );

endmodule
