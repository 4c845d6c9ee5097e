// Squared distance pipeline

module scone_distance #(
  parameter int TARGETS = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [TARGETS-1:0] in_target,
  input  logic [9:0]  in_node,
  input  logic [95:0] in_query,
  input  logic [95:0] in_point,

  output logic [TARGETS-1:0] out_target,
  output logic [9:0]  out_node,
  output logic [34:0] out_distance
);

  localparam int DIMS = 6;

  logic [TARGETS-1:0] magnitude_target_q;
  logic [9:0]  magnitude_node_q;
  logic [15:0] magnitude_q [DIMS];

  logic [TARGETS-1:0] product_target_q;
  logic [9:0]  product_node_q;
  logic [15:0] high_square_q [DIMS];
  logic [11:0] cross_low_q [DIMS];
  logic [11:0] cross_high_q [DIMS];
  logic [15:0] low_square_q [DIMS];

  logic [TARGETS-1:0] carry_save_target_q;
  logic [9:0]  carry_save_node_q;
  logic [34:0] sum_q;
  logic [34:0] carry_q;

  logic [TARGETS-1:0] distance_target_q;
  logic [9:0]  distance_node_q;
  logic [34:0] distance_q;

  logic magnitude_clk;
  logic product_clk;
  logic carry_save_clk;
  logic distance_clk;

  // Reader of each stage, zero when empty
  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_target_q <= '0;
      product_target_q <= '0;
      carry_save_target_q <= '0;
      distance_target_q <= '0;
    end else begin
      magnitude_target_q <= in_target;
      product_target_q <= magnitude_target_q;
      carry_save_target_q <= product_target_q;
      distance_target_q <= carry_save_target_q;
    end
  end

  // Stage 1: absolute coordinate differences
  scone_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (|in_target),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  logic [15:0] magnitude [DIMS];

  always_comb begin
    for (int d = 0; d < DIMS; d++) begin
      logic [16:0] forward;
      logic [16:0] backward;
      forward = {in_query[16*d+15], in_query[16*d +: 16]} - {in_point[16*d+15], in_point[16*d +: 16]};
      backward = {in_point[16*d+15], in_point[16*d +: 16]} - {in_query[16*d+15], in_query[16*d +: 16]};
      magnitude[d] = forward[16] ? backward[15:0] : forward[15:0];
    end
  end

  always_ff @(posedge magnitude_clk) begin
    magnitude_node_q <= in_node;
    for (int d = 0; d < DIMS; d++) begin
      magnitude_q[d] <= magnitude[d];
    end
  end

  // Stage 2: partial products of each square, the cross product in two halves
  scone_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (|magnitude_target_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_node_q <= magnitude_node_q;
    for (int d = 0; d < DIMS; d++) begin
      high_square_q[d] <= magnitude_q[d][15:8] * magnitude_q[d][15:8];
      cross_low_q[d] <= magnitude_q[d][15:8] * magnitude_q[d][3:0];
      cross_high_q[d] <= magnitude_q[d][15:8] * magnitude_q[d][7:4];
      low_square_q[d] <= magnitude_q[d][7:0] * magnitude_q[d][7:0];
    end
  end

  // Stage 3: carry-save tree over eighteen terms. Each square is
  // {high, low} + (cross low << 9) + (cross high << 13), three terms per dimension.
  logic [34:0] term [18];
  logic [34:0] level0 [12];
  logic [34:0] level1 [8];
  logic [34:0] level2 [6];
  logic [34:0] level3 [4];
  logic [34:0] level4 [3];
  logic [34:0] level5 [2];

  function automatic logic [34:0] csa_sum(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [34:0] csa_carry(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    csa_carry = {majority[33:0], 1'b0};
  endfunction

  always_comb begin
    for (int d = 0; d < DIMS; d++) begin
      term[3*d] = {3'b000, high_square_q[d], low_square_q[d]};
      term[3*d+1] = {14'b0, cross_low_q[d], 9'b0};
      term[3*d+2] = {10'b0, cross_high_q[d], 13'b0};
    end

    // Reduce 18 to 12
    for (int g = 0; g < 6; g++) begin
      level0[2*g] = csa_sum(term[3*g], term[3*g+1], term[3*g+2]);
      level0[2*g+1] = csa_carry(term[3*g], term[3*g+1], term[3*g+2]);
    end

    // Reduce 12 to 8
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(level0[3*g], level0[3*g+1], level0[3*g+2]);
      level1[2*g+1] = csa_carry(level0[3*g], level0[3*g+1], level0[3*g+2]);
    end

    // Reduce 8 to 6
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    // Reduce 6 to 4
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    // Reduce 4 to 3
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    // Reduce 3 to 2
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  end

  scone_clock_gate u_carry_save_gate (
    .clk       (clk),
    .enable    (|product_target_q),
    .scan_en   (scan_en),
    .gated_clk (carry_save_clk)
  );

  always_ff @(posedge carry_save_clk) begin
    carry_save_node_q <= product_node_q;
    sum_q <= level5[0];
    carry_q <= level5[1];
  end

  // Stage 4: carry-propagate add
  scone_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (|carry_save_target_q),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  // Build the sum as a Kogge-Stone prefix tree of six levels
  // The tree is written out because synthesis built the plain sum as a carry chain 33 cells deep.
  logic [34:0] group_generate [7];
  logic [34:0] group_propagate [7];
  logic [34:0] distance;

  always_comb begin
    group_generate[0] = sum_q & carry_q;
    group_propagate[0] = sum_q ^ carry_q;
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < 35; position++) begin
        if (position >= (1 << level)) begin
          group_generate[level+1][position] = group_generate[level][position]
            | (group_propagate[level][position] & group_generate[level][position-(1<<level)]);
          group_propagate[level+1][position] = group_propagate[level][position]
            & group_propagate[level][position-(1<<level)];
        end else begin
          group_generate[level+1][position] = group_generate[level][position];
          group_propagate[level+1][position] = group_propagate[level][position];
        end
      end
    end
    distance = group_propagate[0] ^ {group_generate[6][33:0], 1'b0};
  end

  always_ff @(posedge distance_clk) begin
    distance_node_q <= carry_save_node_q;
    distance_q <= distance;
  end

  assign out_target = distance_target_q;
  assign out_node = distance_node_q;
  assign out_distance = distance_q;

endmodule
