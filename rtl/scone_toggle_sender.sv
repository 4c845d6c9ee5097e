// Toggle handshake sender

module scone_toggle_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             send,
  input  logic [WIDTH-1:0] data,
  output logic             toggle,
  output logic [WIDTH-1:0] held_data
);

  logic load;
  logic held_clk;

  assign load = send & ~reset;

  // Flip the toggle for each word
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else if (load) begin
      toggle <= ~toggle;
    end
  end

  // Hold the word
  // The held word has no reset, so a reset on this side never changes what
  // the other side may still be loading.
  scone_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= data;
  end

endmodule
