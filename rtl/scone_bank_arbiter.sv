// Bank arbiter

module scone_bank_arbiter #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                         clk,
  input  logic                         reset,

  // Insert writes always win
  input  logic                         write_valid,
  input  logic [1:0]                   write_bank,

  // Insert descent reads
  input  logic                         insert_request,
  input  logic [9:0]                   insert_node,
  input  logic [2:0]                   insert_dim,
  output logic                         insert_grant,

  // Ring node reads
  input  logic                         ring_request,
  input  logic [9:0]                   ring_node,
  output logic                         ring_grant,

  // Context visits
  input  logic [NUM_CONTEXTS-1:0]      context_request,
  input  logic [NUM_CONTEXTS-1:0][9:0] context_node,
  input  logic [NUM_CONTEXTS-1:0][2:0] context_dim,
  output logic [NUM_CONTEXTS-1:0]      context_grant,

  // Lane grants
  output logic [1:0]                   lane_valid,
  output logic [1:0][3:0]              lane_source,
  output logic [1:0][9:0]              lane_node,
  output logic [1:0][2:0]              lane_dim,
  output logic [1:0]                   visit_count
);

  localparam int POINTER_BITS = (NUM_CONTEXTS > 1) ? $clog2(NUM_CONTEXTS) : 1;
  localparam logic [3:0] INSERT_SOURCE = 4'(NUM_CONTEXTS);
  localparam logic [3:0] RING_SOURCE = 4'(NUM_CONTEXTS + 1);

  logic [POINTER_BITS-1:0] pointer_q;

  function automatic logic [NUM_CONTEXTS-1:0] lowest(input logic [NUM_CONTEXTS-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  // Pick the first requester at or after the pointer, else the first overall
  function automatic logic [NUM_CONTEXTS-1:0] round_robin(input logic [NUM_CONTEXTS-1:0] vector,
                                                          input logic [POINTER_BITS-1:0] pointer);
    logic [NUM_CONTEXTS-1:0] mask;
    logic [NUM_CONTEXTS-1:0] masked;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      mask[i] = i >= int'(pointer);
    end
    masked = vector & mask;
    round_robin = (masked != '0) ? lowest(masked) : lowest(vector);
  endfunction

  // Fixed-priority readers
  logic [3:0] write_busy;
  logic [3:0] insert_busy;
  logic [3:0] fixed_busy;

  always_comb begin
    write_busy = '0;
    if (write_valid) begin
      write_busy[write_bank] = 1'b1;
    end
  end

  assign insert_grant = insert_request && !write_busy[insert_node[1:0]];

  always_comb begin
    insert_busy = write_busy;
    if (insert_grant) begin
      insert_busy[insert_node[1:0]] = 1'b1;
    end
  end

  assign ring_grant = ring_request && !insert_busy[ring_node[1:0]];

  always_comb begin
    fixed_busy = insert_busy;
    if (ring_grant) begin
      fixed_busy[ring_node[1:0]] = 1'b1;
    end
  end

  // Contexts in round-robin order, at most one per bank
  logic [NUM_CONTEXTS-1:0] eligible;
  logic [NUM_CONTEXTS-1:0] first;
  logic [NUM_CONTEXTS-1:0] second_eligible;
  logic [NUM_CONTEXTS-1:0] second;
  logic [1:0] first_bank;
  logic [1:0] fixed_lanes;

  assign fixed_lanes = {1'b0, insert_grant} + {1'b0, ring_grant};

  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      eligible[i] = context_request[i] && !fixed_busy[context_node[i][1:0]];
    end
  end

  assign first = (fixed_lanes < 2'd2) ? round_robin(eligible, pointer_q) : '0;

  always_comb begin
    first_bank = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      first_bank = first_bank | ({2{first[i]}} & context_node[i][1:0]);
    end
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      second_eligible[i] = eligible[i] && !first[i] && context_node[i][1:0] != first_bank;
    end
  end

  assign second = (fixed_lanes == 2'd0) ? round_robin(second_eligible, pointer_q) : '0;
  assign context_grant = first | second;

  // Lane tags, in priority order
  logic        first_valid;
  logic [3:0]  first_source;
  logic [9:0]  first_node;
  logic [2:0]  first_dim;
  logic        second_valid;
  logic [3:0]  second_source;
  logic [9:0]  second_node;
  logic [2:0]  second_dim;

  always_comb begin
    first_valid = first != '0;
    first_source = '0;
    first_node = '0;
    first_dim = '0;
    second_valid = second != '0;
    second_source = '0;
    second_node = '0;
    second_dim = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      first_source = first_source | ({4{first[i]}} & 4'(i));
      first_node = first_node | ({10{first[i]}} & context_node[i]);
      first_dim = first_dim | ({3{first[i]}} & context_dim[i]);
      second_source = second_source | ({4{second[i]}} & 4'(i));
      second_node = second_node | ({10{second[i]}} & context_node[i]);
      second_dim = second_dim | ({3{second[i]}} & context_dim[i]);
    end
  end

  always_comb begin
    lane_valid = '0;
    lane_source = '0;
    lane_node = '0;
    lane_dim = '0;
    if (insert_grant) begin
      lane_valid[0] = 1'b1;
      lane_source[0] = INSERT_SOURCE;
      lane_node[0] = insert_node;
      lane_dim[0] = insert_dim;
      if (ring_grant) begin
        lane_valid[1] = 1'b1;
        lane_source[1] = RING_SOURCE;
        lane_node[1] = ring_node;
      end else begin
        lane_valid[1] = first_valid;
        lane_source[1] = first_source;
        lane_node[1] = first_node;
        lane_dim[1] = first_dim;
      end
    end else if (ring_grant) begin
      lane_valid[0] = 1'b1;
      lane_source[0] = RING_SOURCE;
      lane_node[0] = ring_node;
      lane_valid[1] = first_valid;
      lane_source[1] = first_source;
      lane_node[1] = first_node;
      lane_dim[1] = first_dim;
    end else begin
      lane_valid[0] = first_valid;
      lane_source[0] = first_source;
      lane_node[0] = first_node;
      lane_dim[0] = first_dim;
      lane_valid[1] = second_valid;
      lane_source[1] = second_source;
      lane_node[1] = second_node;
      lane_dim[1] = second_dim;
    end
  end

  assign visit_count = {1'b0, insert_grant} + {1'b0, first_valid} + {1'b0, second_valid};

  // Move the pointer past the last context granted
  logic [NUM_CONTEXTS-1:0] last;
  logic [POINTER_BITS-1:0] next_pointer;

  assign last = second_valid ? second : first;

  always_comb begin
    next_pointer = '0;
    for (int i = 0; i < NUM_CONTEXTS - 1; i++) begin
      next_pointer = next_pointer | ({POINTER_BITS{last[i]}} & POINTER_BITS'(i + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= '0;
    end else if (first_valid) begin
      pointer_q <= next_pointer;
    end
  end

endmodule
