// Descent context

module scone_context
  import scone_pkg::*;
#(
  parameter int RESULT_ENTRIES = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Dispatch
  input  logic              start,
  input  logic              start_radius,
  input  logic [15:0]       start_tag,
  input  logic [95:0]       start_query,
  input  logic [36:0]       start_radius2,
  input  logic [10:0]       start_snapshot,
  output logic              idle,

  // Bank requests
  output logic              request,
  output logic [9:0]        request_node,
  output logic [2:0]        request_dim,
  input  logic              grant,

  // Lane read registers
  input  logic [1:0]        lane_hit,
  input  logic [1:0][31:0]  lane_node_word,
  input  logic [1:0][15:0]  lane_point_dim,

  // Lane distances
  input  logic [1:0]        distance_hit,
  input  logic [1:0][9:0]   distance_node,
  input  logic [1:0][34:0]  distance_value,
  input  logic [1:0][8:0]   distance_code,

  // Query coordinates for the lanes
  output logic [95:0]       query,

  // Results
  output logic              result_valid,
  output logic [63:0]       result_data,
  input  logic              result_take
);

  localparam int POINTER_BITS = (RESULT_ENTRIES > 2) ? $clog2(RESULT_ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(RESULT_ENTRIES + 1);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    FINISH
  } state_t;

  // Round the square of a magnitude down, squaring its top six bits by table.
  // The result is never above the exact square and rises with the magnitude.
  function automatic logic [8:0] square_code(input logic [15:0] magnitude);
    logic [20:0] padded;
    logic [5:0]  top;
    logic [3:0]  square;
    square_code = '0;
    padded = {magnitude, 5'b00000};
    for (int k = 0; k < 16; k++) begin
      if (magnitude[k]) begin
        top = padded[k+5 -: 6];
        case (top[4:0])
          5'd0: square = 4'b0000;
          5'd1: square = 4'b0000;
          5'd2: square = 4'b0001;
          5'd3: square = 4'b0001;
          5'd4: square = 4'b0010;
          5'd5: square = 4'b0010;
          5'd6: square = 4'b0011;
          5'd7: square = 4'b0011;
          5'd8: square = 4'b0100;
          5'd9: square = 4'b0101;
          5'd10: square = 4'b0101;
          5'd11: square = 4'b0110;
          5'd12: square = 4'b0111;
          5'd13: square = 4'b0111;
          5'd14: square = 4'b1000;
          5'd15: square = 4'b1000;
          5'd16: square = 4'b1001;
          5'd17: square = 4'b1001;
          5'd18: square = 4'b1001;
          5'd19: square = 4'b1010;
          5'd20: square = 4'b1010;
          5'd21: square = 4'b1010;
          5'd22: square = 4'b1011;
          5'd23: square = 4'b1011;
          5'd24: square = 4'b1100;
          5'd25: square = 4'b1100;
          5'd26: square = 4'b1101;
          5'd27: square = 4'b1101;
          5'd28: square = 4'b1110;
          5'd29: square = 4'b1110;
          5'd30: square = 4'b1111;
          default: square = 4'b1111;
        endcase
        square_code = {6'(2 * k + 1) + {5'b0, square[3]}, square[2:0]};
      end
    end
  endfunction

  // Expand a code to the value it stands for
  function automatic logic [36:0] code_value(input logic [8:0] code);
    logic [39:0] shifted;
    shifted = {36'b0, 1'b1, code[2:0]} << (code[8:3] - 6'd1);
    code_value = (code[8:3] == 6'd0) ? 37'd0 : shifted[39:3];
  endfunction

  // Largest magnitude whose rounded square does not exceed a code. The table
  // gives one more than the largest top six bits for each parity of the exponent.
  function automatic logic [15:0] magnitude_threshold(input logic [8:0] code);
    logic [5:0]  exponent;
    logic [6:0]  top;
    logic [21:0] scaled;
    exponent = code[8:3] - 6'd1;
    if (exponent[0]) begin
      case (code[2:0])
        3'd0: top = 7'd48;
        3'd1: top = 7'd51;
        3'd2: top = 7'd54;
        3'd3: top = 7'd56;
        3'd4: top = 7'd58;
        3'd5: top = 7'd60;
        3'd6: top = 7'd62;
        default: top = 7'd64;
      endcase
    end else begin
      case (code[2:0])
        3'd0: top = 7'd34;
        3'd1: top = 7'd36;
        3'd2: top = 7'd38;
        3'd3: top = 7'd40;
        3'd4: top = 7'd41;
        3'd5: top = 7'd43;
        3'd6: top = 7'd44;
        default: top = 7'd46;
      endcase
    end
    scaled = ({15'b0, top} << exponent[5:1]) - 22'd1;
    if (code[8:3] == 6'd0)
      magnitude_threshold = 16'd0;
    else if (exponent[5:1] >= 5'd16)
      magnitude_threshold = 16'hFFFF;
    else
      magnitude_threshold = scaled[20:5];
  endfunction

  state_t state_q;

  logic        radius_q;
  logic [15:0] tag_q;
  logic [15:0] query_q [6];
  logic [10:0] snapshot_q;
  logic [36:0] limit_q;
  logic [8:0]  limit_code_q;
  logic [9:0]  best_node_q;
  logic [15:0] threshold_q;
  logic        limit_changed_q;
  logic        limit_recent_q;
  logic        started_q;

  logic        next_valid_q;
  logic [9:0]  next_node_q;
  logic [2:0]  next_dim_q;
  logic [8:0]  next_bound_q;

  logic [15:0] visit_value_q;
  logic [2:0]  visit_dim_q;
  logic [8:0]  visit_bound_q;
  logic        drop_q;
  logic [1:0]  in_flight_q;

  logic [62:0] entry [RESULT_ENTRIES];
  logic [RESULT_ENTRIES-1:0] entry_last_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;
  logic        held_q;

  for (genvar d = 0; d < 6; d++) begin : g_query
    assign query[16*d +: 16] = query_q[d];
  end

  // Select cycle inputs
  logic        select_lane1;
  logic        select;
  logic [31:0] node_word;
  logic [15:0] point_value;

  assign select_lane1 = lane_hit[1];
  assign select = lane_hit[0] || lane_hit[1];
  assign node_word = select_lane1 ? lane_node_word[1] : lane_node_word[0];
  assign point_value = select_lane1 ? lane_point_dim[1] : lane_point_dim[0];

  // Choose near and far children
  logic [9:0]  left_node;
  logic [9:0]  right_node;
  logic        left_visible;
  logic        right_visible;
  logic [16:0] forward;
  logic [16:0] backward;
  logic        go_left;
  logic [15:0] magnitude;
  logic        near_visible;
  logic        far_visible;
  logic [9:0]  near_node;
  logic [9:0]  far_node;
  logic        far_live;
  logic [8:0]  far_bound;
  logic [2:0]  child_dim;

  assign left_node = node_word[NODE_LEFT_LSB +: NODE_ID_BITS];
  assign right_node = node_word[NODE_RIGHT_LSB +: NODE_ID_BITS];
  assign left_visible = node_word[NODE_LEFT_VALID] && {1'b0, left_node} < snapshot_q && !drop_q;
  assign right_visible = node_word[NODE_RIGHT_VALID] && {1'b0, right_node} < snapshot_q && !drop_q;

  assign forward = {visit_value_q[15], visit_value_q} - {point_value[15], point_value};
  assign backward = {point_value[15], point_value} - {visit_value_q[15], visit_value_q};
  assign go_left = forward[16];
  assign magnitude = go_left ? backward[15:0] : forward[15:0];

  assign near_visible = go_left ? left_visible : right_visible;
  assign far_visible = go_left ? right_visible : left_visible;
  assign near_node = go_left ? left_node : right_node;
  assign far_node = go_left ? right_node : left_node;
  assign far_live = magnitude <= threshold_q;
  assign far_bound = square_code(magnitude);
  assign child_dim = (visit_dim_q == 3'd5) ? 3'd0 : visit_dim_q + 3'd1;

  // Decide the next node
  logic        push;
  logic        take_far;
  logic        pop;
  logic        top_valid;
  logic [9:0]  top_node;
  logic [2:0]  top_dim;
  logic [8:0]  top_bound;
  logic        found;
  logic [8:0]  limit_code;

  assign push = select && near_visible && far_visible && far_live;
  assign take_far = select && !near_visible && far_visible && far_live;
  assign pop = select && !near_visible && !take_far;
  assign found = near_visible || take_far || top_valid;
  assign limit_code = limit_code_q;

  scone_stack u_stack (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_node  (far_node),
    .push_dim   (child_dim),
    .push_bound (far_bound),
    .pop        (pop),
    .recompute  (limit_changed_q || limit_recent_q),
    .limit_code (limit_code),
    .top_valid  (top_valid),
    .top_node   (top_node),
    .top_dim    (top_dim),
    .top_bound  (top_bound)
  );

  // Distance arrivals
  logic        arrival_lane1;
  logic        arrival;
  logic [9:0]  arrival_node;
  logic [36:0] arrival_distance;
  logic        better;
  logic        hit;

  assign arrival_lane1 = distance_hit[1];
  assign arrival = distance_hit[0] || distance_hit[1];
  assign arrival_node = arrival_lane1 ? distance_node[1] : distance_node[0];
  assign arrival_distance = {2'b00, arrival_lane1 ? distance_value[1] : distance_value[0]};
  assign better = arrival && !radius_q &&
                  (arrival_distance < limit_q || (arrival_distance == limit_q && arrival_node < best_node_q));
  assign hit = arrival && radius_q && arrival_distance <= limit_q;

  // Take the arriving distance's code, rounded in the lane, to give the stack
  // the new limit code in the cycle after an update. The cycle after a start
  // rounds the starting limit instead, when no distance can arrive.
  logic [8:0] start_code;
  logic [8:0] rounded_limit;

  scone_round_down u_start_round (
    .value (limit_q),
    .code  (start_code)
  );

  always_comb begin
    if (started_q)
      rounded_limit = start_code;
    else if (arrival_lane1)
      rounded_limit = distance_code[1];
    else
      rounded_limit = distance_code[0];
  end

  // Result entry bookkeeping
  logic [COUNT_BITS-1:0] free_entries;
  logic        finish_ready;
  logic        final_write;
  logic        mark_last;
  logic        entry_write;
  logic [62:0] entry_data;
  logic        entry_taken;
  logic [POINTER_BITS-1:0] held_pointer;

  assign free_entries = COUNT_BITS'(RESULT_ENTRIES) - count_q;
  assign finish_ready = state_q == FINISH && in_flight_q == 2'd0;
  assign mark_last = finish_ready && radius_q && held_q;
  assign final_write = finish_ready && !mark_last && count_q != COUNT_BITS'(RESULT_ENTRIES);
  assign entry_write = hit || final_write;
  assign entry_taken = result_take && result_valid;
  assign held_pointer = (write_pointer_q == '0) ? POINTER_BITS'(RESULT_ENTRIES - 1) : write_pointer_q - 1'b1;

  always_comb begin
    if (hit)
      entry_data = {tag_q, arrival_node, arrival_distance};
    else if (radius_q)
      entry_data = {tag_q, 10'd0, NO_POINT};
    else
      entry_data = {tag_q, best_node_q, limit_q};
  end

  // Issue only while free entries outnumber visits in flight
  assign request = state_q == SEARCH && next_valid_q && free_entries > COUNT_BITS'(in_flight_q);
  assign request_node = next_node_q;
  assign request_dim = next_dim_q;
  assign idle = state_q == IDLE;

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      next_valid_q <= 1'b0;
      in_flight_q <= 2'd0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      held_q <= 1'b0;
      limit_changed_q <= 1'b0;
      limit_recent_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      started_q <= start;
      limit_changed_q <= better || started_q;
      limit_recent_q <= limit_changed_q;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= (start_snapshot == 11'd0) ? FINISH : SEARCH;
          end
        end
        SEARCH: begin
          if (select && !found) begin
            state_q <= FINISH;
          end
        end
        default: begin
          if (mark_last || final_write) begin
            state_q <= IDLE;
          end
        end
      endcase

      if (start) begin
        next_valid_q <= start_snapshot != 11'd0;
      end else if (select) begin
        next_valid_q <= found;
      end else if (grant) begin
        next_valid_q <= 1'b0;
      end

      if (grant && !arrival) begin
        in_flight_q <= in_flight_q + 2'd1;
      end else if (arrival && !grant) begin
        in_flight_q <= in_flight_q - 2'd1;
      end

      if (entry_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(RESULT_ENTRIES - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (entry_taken) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(RESULT_ENTRIES - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      if (entry_write && !entry_taken) begin
        count_q <= count_q + 1'b1;
      end else if (entry_taken && !entry_write) begin
        count_q <= count_q - 1'b1;
      end

      if (hit) begin
        held_q <= 1'b1;
      end else if (mark_last) begin
        held_q <= 1'b0;
      end
    end
  end

  // Query registers
  logic query_clk;

  scone_clock_gate u_query_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (query_clk)
  );

  always_ff @(posedge query_clk) begin
    radius_q <= start_radius;
    tag_q <= start_tag;
    snapshot_q <= start_snapshot;
    for (int d = 0; d < 6; d++) begin
      query_q[d] <= start_query[16*d +: 16];
    end
  end

  // Pruning limit and best node
  logic limit_clk;

  scone_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (start || better),
    .scan_en   (scan_en),
    .gated_clk (limit_clk)
  );

  // Select the start values by the idle state rather than by the late start
  // pulse. No distance arrives while the context is idle.
  always_ff @(posedge limit_clk) begin
    if (idle) begin
      limit_q <= start_radius ? start_radius2 : NO_POINT;
      best_node_q <= 10'd0;
    end else begin
      limit_q <= arrival_distance;
      best_node_q <= arrival_node;
    end
  end

  logic limit_code_clk;

  scone_clock_gate u_limit_code_gate (
    .clk       (clk),
    .enable    (started_q || better),
    .scan_en   (scan_en),
    .gated_clk (limit_code_clk)
  );

  always_ff @(posedge limit_code_clk) begin
    limit_code_q <= rounded_limit;
  end

  // Magnitude threshold for the push decision, one cycle behind the limit code.
  // A stale threshold is larger than the current one, so it only keeps more
  // entries live.
  logic threshold_clk;

  scone_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (limit_changed_q),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_q <= magnitude_threshold(limit_code);
  end

  // Next node register
  logic next_clk;

  scone_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (start || select),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (idle) begin
      next_node_q <= 10'd0;
      next_dim_q <= 3'd0;
      next_bound_q <= 9'd0;
    end else if (near_visible) begin
      next_node_q <= near_node;
      next_dim_q <= child_dim;
      next_bound_q <= 9'd0;
    end else if (take_far) begin
      next_node_q <= far_node;
      next_dim_q <= child_dim;
      next_bound_q <= far_bound;
    end else begin
      next_node_q <= top_node;
      next_dim_q <= top_dim;
      next_bound_q <= top_bound;
    end
  end

  // Visit registers
  logic        visit_clk;
  logic [15:0] next_value;

  always_comb begin
    case (next_dim_q)
      3'd0: next_value = query_q[0];
      3'd1: next_value = query_q[1];
      3'd2: next_value = query_q[2];
      3'd3: next_value = query_q[3];
      3'd4: next_value = query_q[4];
      default: next_value = query_q[5];
    endcase
  end


  scone_clock_gate u_visit_gate (
    .clk       (clk),
    .enable    (grant),
    .scan_en   (scan_en),
    .gated_clk (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_value_q <= next_value;
    visit_dim_q <= next_dim_q;
    visit_bound_q <= next_bound_q;
  end

  // Compare a popped bound with the exact limit before its node is selected
  always_ff @(posedge clk) begin
    drop_q <= code_value(visit_bound_q) > limit_q;
  end

  // Result entries
  for (genvar i = 0; i < RESULT_ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [62:0] entry_q;

    scone_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write && write_pointer_q == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_data;
    end

    assign entry[i] = entry_q;
  end

  logic last_clk;

  scone_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (entry_write || mark_last),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    for (int i = 0; i < RESULT_ENTRIES; i++) begin
      if (entry_write && write_pointer_q == POINTER_BITS'(i)) begin
        entry_last_q[i] <= final_write;
      end else if (mark_last && held_pointer == POINTER_BITS'(i)) begin
        entry_last_q[i] <= 1'b1;
      end
    end
  end

  // Oldest entry to the merger
  assign result_valid = count_q > COUNT_BITS'(held_q);

  always_comb begin
    result_data = {entry[0], entry_last_q[0]};
    for (int i = 1; i < RESULT_ENTRIES; i++) begin
      if (read_pointer_q == POINTER_BITS'(i)) begin
        result_data = {entry[i], entry_last_q[i]};
      end
    end
  end

endmodule
