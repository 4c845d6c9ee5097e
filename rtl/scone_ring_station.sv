// Register ring station

module scone_ring_station
  import scone_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_port_reset,
  input  logic                     scan_en,
  input  logic [STATION_BITS-1:0]  ring_station,

  // Ring links
  input  logic                     ring_in_valid,
  input  logic [FLIT_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [FLIT_BITS-1:0]     ring_out_data,

  // Register access
  output logic                     access_valid,
  output logic                     access_write,
  output logic [REG_ADDR_BITS-1:0] access_addr,
  output logic [31:0]              access_data,
  input  logic [31:0]              read_data
);

  logic                 addressed;
  logic [FLIT_BITS-1:0] answer;
  logic                 out_clk;

  // Decode the flit
  assign addressed = ~ring_in_data[FLIT_RESPONSE]
                   & (ring_in_data[FLIT_STATION_LSB +: STATION_BITS] == ring_station);
  assign access_write = ring_in_data[FLIT_WRITE];
  assign access_addr = ring_in_data[FLIT_ADDR_LSB +: REG_ADDR_BITS];
  assign access_data = ring_in_data[FLIT_DATA_LSB +: 32];

  // Take accesses only while the port is open
  // The port closes one cycle before the registers enter reset, so a write
  // takes effect only when its answer also leaves.
  assign access_valid = ring_in_valid & addressed & ~ring_port_reset;

  // Build the answer
  always_comb begin
    answer = ring_in_data;
    answer[FLIT_RESPONSE] = 1'b1;
    if (~access_write) begin
      answer[FLIT_DATA_LSB +: 32] = read_data;
    end
  end

  // Forward every flit one cycle later
  always_ff @(posedge ring_clk) begin
    if (ring_port_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  scone_clock_gate u_out_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (addressed) begin
      ring_out_data <= answer;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
