// Bank crossbar

module scone_crossbar (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Grant cycle
  input  logic                  write_valid,
  input  logic [9:0]            write_node,
  input  logic                  write_point,
  input  logic [31:0]           write_node_word,
  input  logic [127:0]          write_point_word,
  input  logic [1:0]            lane_valid,
  input  logic [1:0][3:0]       lane_source,
  input  logic [1:0][9:0]       lane_node,
  input  logic [1:0][2:0]       lane_dim,

  // Bank pins
  output logic [3:0]            node_enable,
  output logic [3:0]            point_enable,
  output logic [3:0]            bank_write,
  output logic [3:0][7:0]       bank_row,
  output logic [31:0]           bank_node_word,
  output logic [127:0]          bank_point_word,
  input  logic [3:0][31:0]      node_read_data,
  input  logic [3:0][127:0]     point_read_data,
  output logic                  write_pending,

  // Read cycle, to the lanes
  output logic [1:0]            read_valid,
  output logic [1:0][3:0]       read_source,
  output logic [1:0][9:0]       read_node,
  output logic [1:0][2:0]       read_dim,
  output logic [1:0][31:0]      read_node_word,
  output logic [1:0][127:0]     read_point_word
);

  // Steer the grants to the banks
  logic [3:0]      node_enable_next;
  logic [3:0]      point_enable_next;
  logic [3:0]      write_next;
  logic [3:0][7:0] row_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      node_enable_next[b] = 1'b0;
      point_enable_next[b] = 1'b0;
      write_next[b] = 1'b0;
      row_next[b] = bank_row[b];
      if (write_valid && write_node[1:0] == 2'(b)) begin
        node_enable_next[b] = 1'b1;
        point_enable_next[b] = write_point;
        write_next[b] = 1'b1;
        row_next[b] = write_node[9:2];
      end else if (lane_valid[0] && lane_node[0][1:0] == 2'(b)) begin
        node_enable_next[b] = 1'b1;
        point_enable_next[b] = 1'b1;
        row_next[b] = lane_node[0][9:2];
      end else if (lane_valid[1] && lane_node[1][1:0] == 2'(b)) begin
        node_enable_next[b] = 1'b1;
        point_enable_next[b] = 1'b1;
        row_next[b] = lane_node[1][9:2];
      end
    end
  end

  // Address registers
  always_ff @(posedge clk) begin
    if (reset) begin
      node_enable <= '0;
      point_enable <= '0;
      bank_write <= '0;
    end else begin
      node_enable <= node_enable_next;
      point_enable <= point_enable_next;
      bank_write <= write_next;
    end
  end

  logic row_clk;

  scone_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (|node_enable_next),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    bank_row <= row_next;
  end

  assign write_pending = |bank_write;

  // Write data register, shared by the banks
  logic write_clk;

  scone_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_node_word <= write_node_word;
    bank_point_word <= write_point_word;
  end

  // Lane tags through the address and read cycles
  logic [1:0]      address_valid_q;
  logic [1:0]      read_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid_q <= '0;
      read_valid_q <= '0;
    end else begin
      address_valid_q <= lane_valid;
      read_valid_q <= address_valid_q;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic       address_clk;
    logic       read_clk;
    logic [3:0] address_source_q;
    logic [9:0] address_node_q;
    logic [2:0] address_dim_q;
    logic [3:0] read_source_q;
    logic [9:0] read_node_q;
    logic [2:0] read_dim_q;

    scone_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (lane_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_source_q <= lane_source[l];
      address_node_q <= lane_node[l];
      address_dim_q <= lane_dim[l];
    end

    scone_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (address_valid_q[l]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_source_q <= address_source_q;
      read_node_q <= address_node_q;
      read_dim_q <= address_dim_q;
    end

    // Read-data muxes
    assign read_node_word[l] = node_read_data[read_node_q[1:0]];
    assign read_point_word[l] = point_read_data[read_node_q[1:0]];
    assign read_source[l] = read_source_q;
    assign read_node[l] = read_node_q;
    assign read_dim[l] = read_dim_q;
  end

  assign read_valid = read_valid_q;

endmodule
