// Insert unit

module scone_insert
  import scone_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Dispatch
  input  logic              start,
  input  logic [1:0]        start_op,
  input  logic [15:0]       start_tag,
  input  logic [95:0]       start_point,
  input  logic [9:0]        start_parent,
  input  logic [10:0]       count,
  output logic              idle,
  output logic              busy,

  // Descent reads
  output logic              read_request,
  output logic [9:0]        read_node,
  output logic [2:0]        read_dim,
  input  logic              read_grant,

  // Lane read registers
  input  logic [1:0]        lane_hit,
  input  logic [1:0][31:0]  lane_node_word,
  input  logic [1:0][15:0]  lane_point_dim,

  // Writes, which always win arbitration
  output logic              write_valid,
  output logic [9:0]        write_node,
  output logic              write_point,
  output logic [31:0]       write_node_word,
  output logic [127:0]      write_point_word,

  // Outcome
  output logic              commit,
  output logic              reject,
  output logic              result_valid,
  output logic [63:0]       result_data,
  input  logic              result_take
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    WRITE_NEW,
    WRITE_PARENT,
    RESULT
  } state_t;

  state_t state_q;

  logic [15:0] tag_q;
  logic [15:0] point_q [6];
  logic [9:0]  parent_q;
  logic [9:0]  node_q;
  logic [2:0]  dim_q;
  logic [4:0]  depth_q;
  logic [15:0] value_q;
  logic [9:0]  new_node_q;
  logic [31:0] parent_word_q;
  logic [9:0]  result_node_q;
  logic [2:0]  status_q;

  // Checks at dispatch, in order
  logic [2:0] start_status;

  always_comb begin
    if (start_op == OP_RESERVED)
      start_status = 3'(STATUS_RESERVED);
    else if (count == 11'(MAX_NODES))
      start_status = 3'(STATUS_FULL);
    else if (count != 11'd0 && {1'b0, start_parent} >= count)
      start_status = 3'(STATUS_PARENT);
    else
      start_status = 3'(STATUS_INSERTED);
  end

  // Coordinate of the split dimension
  logic [15:0] split_value;

  always_comb begin
    case (dim_q)
      3'd0: split_value = point_q[0];
      3'd1: split_value = point_q[1];
      3'd2: split_value = point_q[2];
      3'd3: split_value = point_q[3];
      3'd4: split_value = point_q[4];
      default: split_value = point_q[5];
    endcase
  end

  // Select the child on the near path
  logic        select_lane1;
  logic        select;
  logic [31:0] node_word;
  logic [15:0] point_value;
  logic [16:0] difference;
  logic        go_left;
  logic        child_valid;
  logic [9:0]  child_node;
  logic [2:0]  child_dim;
  logic [31:0] linked_word;

  assign select_lane1 = lane_hit[1];
  assign select = state_q == WAIT && (lane_hit[0] || lane_hit[1]);
  assign node_word = select_lane1 ? lane_node_word[1] : lane_node_word[0];
  assign point_value = select_lane1 ? lane_point_dim[1] : lane_point_dim[0];
  assign difference = {value_q[15], value_q} - {point_value[15], point_value};
  assign go_left = difference[16];
  assign child_valid = go_left ? node_word[NODE_LEFT_VALID] : node_word[NODE_RIGHT_VALID];
  assign child_node = go_left ? node_word[NODE_LEFT_LSB +: NODE_ID_BITS] : node_word[NODE_RIGHT_LSB +: NODE_ID_BITS];
  assign child_dim = (dim_q == 3'd5) ? 3'd0 : dim_q + 3'd1;

  always_comb begin
    linked_word = node_word;
    if (go_left) begin
      linked_word[NODE_LEFT_LSB +: NODE_ID_BITS] = count[9:0];
      linked_word[NODE_LEFT_VALID] = 1'b1;
    end else begin
      linked_word[NODE_RIGHT_LSB +: NODE_ID_BITS] = count[9:0];
      linked_word[NODE_RIGHT_VALID] = 1'b1;
    end
  end

  logic too_deep;

  assign too_deep = depth_q == 5'(MAX_DEPTH);

  // State machine
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            if (start_status != 3'(STATUS_INSERTED))
              state_q <= RESULT;
            else if (count == 11'd0)
              state_q <= WRITE_NEW;
            else
              state_q <= READ;
          end
        end
        READ: begin
          if (read_grant)
            state_q <= WAIT;
        end
        WAIT: begin
          if (select) begin
            if (child_valid)
              state_q <= READ;
            else if (too_deep)
              state_q <= RESULT;
            else
              state_q <= WRITE_NEW;
          end
        end
        WRITE_NEW: begin
          state_q <= (new_node_q == 10'd0) ? RESULT : WRITE_PARENT;
        end
        WRITE_PARENT: begin
          state_q <= RESULT;
        end
        default: begin
          if (result_take)
            state_q <= IDLE;
        end
      endcase
    end
  end

  // Request registers
  logic request_clk;

  scone_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tag_q <= start_tag;
    parent_q <= start_parent;
    for (int d = 0; d < 6; d++) begin
      point_q[d] <= start_point[16*d +: 16];
    end
  end

  // Descent registers
  logic descent_clk;
  logic descent_enable;

  assign descent_enable = start || read_grant || select;

  scone_clock_gate u_descent_gate (
    .clk       (clk),
    .enable    (descent_enable),
    .scan_en   (scan_en),
    .gated_clk (descent_clk)
  );

  always_ff @(posedge descent_clk) begin
    if (start) begin
      node_q <= 10'd0;
      dim_q <= 3'd0;
      depth_q <= 5'd0;
      new_node_q <= count[9:0];
      result_node_q <= (start_status == 3'(STATUS_INSERTED)) ? count[9:0] : 10'd0;
      status_q <= start_status;
    end else if (read_grant) begin
      value_q <= split_value;
    end else if (child_valid) begin
      node_q <= child_node;
      dim_q <= child_dim;
      depth_q <= depth_q + 5'd1;
    end else begin
      dim_q <= child_dim;
      parent_word_q <= linked_word;
      if (too_deep) begin
        result_node_q <= 10'd0;
        status_q <= 3'(STATUS_DEPTH);
      end
    end
  end

  assign read_request = state_q == READ;
  assign read_node = node_q;
  assign read_dim = dim_q;

  // Write the new node and its point, then the parent's link
  logic [31:0] new_word;

  assign write_valid = state_q == WRITE_NEW || state_q == WRITE_PARENT;
  assign write_point = state_q == WRITE_NEW;
  assign write_node = (state_q == WRITE_NEW) ? new_node_q : node_q;
  always_comb begin
    new_word = '0;
    new_word[NODE_VALID] = 1'b1;
    new_word[NODE_DIM_LSB +: DIM_BITS] = dim_q;
    write_point_word = '0;
    write_point_word[POINT_PARENT_LSB +: NODE_ID_BITS] = parent_q;
    for (int d = 0; d < DIMS; d++) begin
      write_point_word[COORD_BITS*d +: COORD_BITS] = point_q[d];
    end
  end

  assign write_node_word = (state_q == WRITE_NEW) ? new_word : parent_word_q;

  assign commit = (state_q == WRITE_NEW && new_node_q == 10'd0) || state_q == WRITE_PARENT;
  assign reject = (state_q == IDLE && start && start_status != 3'(STATUS_INSERTED)) || (select && !child_valid && too_deep);

  assign idle = state_q == IDLE;
  assign busy = state_q != IDLE && state_q != RESULT;
  assign result_valid = state_q == RESULT;
  assign result_data = {tag_q, result_node_q, 34'b0, status_q, 1'b1};

endmodule
