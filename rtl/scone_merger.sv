// Result merger

module scone_merger #(
  parameter int SOURCES = 7
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [SOURCES-1:0]       source_valid,
  input  logic [SOURCES-1:0][63:0] source_data,
  output logic [SOURCES-1:0]       source_take,

  input  logic                     fifo_ready,
  output logic                     fifo_write,
  output logic [63:0]              fifo_data
);

  localparam int POINTER_BITS = $clog2(SOURCES);

  logic [SOURCES-1:0]       slot_valid_q;
  logic [63:0]              slot [SOURCES];
  logic [POINTER_BITS-1:0]  pointer_q;

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  // Pick a slot round-robin
  logic [SOURCES-1:0] mask;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] winner;
  logic [POINTER_BITS-1:0] winner_index;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      mask[i] = i >= int'(pointer_q);
    end
    masked = slot_valid_q & mask;
    winner = '0;
    if (fifo_ready) begin
      winner = (masked != '0) ? lowest(masked) : lowest(slot_valid_q);
    end
  end

  always_comb begin
    winner_index = '0;
    fifo_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      winner_index = winner_index | ({POINTER_BITS{winner[i]}} & POINTER_BITS'(i));
      fifo_data = fifo_data | ({64{winner[i]}} & slot[i]);
    end
  end

  assign fifo_write = winner != '0;

  // Refill a slot that is empty or leaving
  logic [SOURCES-1:0] slot_open;

  assign slot_open = ~slot_valid_q | winner;
  assign source_take = source_valid & slot_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_q <= '0;
      pointer_q <= '0;
    end else begin
      slot_valid_q <= (slot_valid_q & ~winner) | source_take;
      if (fifo_write) begin
        pointer_q <= (winner_index == POINTER_BITS'(SOURCES - 1)) ? '0 : winner_index + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SOURCES; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_q;

    scone_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (source_take[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= source_data[i];
    end

    assign slot[i] = slot_q;
  end

endmodule
