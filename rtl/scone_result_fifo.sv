// Result FIFO and output register

module scone_result_fifo (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic        ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int DEPTH = 16;

  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [63:0] entry [DEPTH];

  logic not_empty;

  assign not_empty = write_pointer_q != read_pointer_q;
  assign ready = (write_pointer_q - read_pointer_q) != 5'd16;

  // Write side
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 5'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    scone_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write && write_pointer_q[3:0] == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry[i] = entry_q;
  end

  // Let res_ready reach the output load and the read pointer through one
  // gate, because a registered ready would drop or repeat a result
  logic load;
  logic load_clk;

  assign load = (res_ready || !res_valid) && not_empty;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= not_empty || (res_valid && !res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= '0;
    end else if (load) begin
      read_pointer_q <= read_pointer_q + 5'd1;
    end
  end

  scone_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    res_data <= entry[read_pointer_q[3:0]];
  end

endmodule
