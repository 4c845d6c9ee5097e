// Scone-KDT top level

module scone_kdt #(
  parameter int NUM_CONTEXTS = 8
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Requests
  input  logic         req_valid,
  input  logic [159:0] req_data,
  output logic         req_ready,

  // Results
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   ring_station,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_port_reset;
  logic         core_reset;
  logic         ring_port_reset;
  logic         ring_reset;

  logic         ctrl_enable;
  logic [3:0]   ctrl_contexts;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [9:0]   cmd_node;
  logic         cmd_done;
  logic [170:0] cmd_data;

  // Resets
  scone_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  scone_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  // Search engine
  scone_core #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_core (
    .clk           (clk),
    .port_reset    (core_port_reset),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ctrl_enable   (ctrl_enable),
    .ctrl_contexts (ctrl_contexts),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_node      (cmd_node),
    .cmd_done      (cmd_done),
    .cmd_data      (cmd_data)
  );

  // Register ring
  scone_ring #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_port_reset (ring_port_reset),
    .ring_reset      (ring_reset),
    .ring_station    (ring_station),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .ctrl_enable     (ctrl_enable),
    .ctrl_contexts   (ctrl_contexts),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_node        (cmd_node),
    .cmd_done        (cmd_done),
    .cmd_data        (cmd_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
