// Scone-KDT testbench pins

interface scone_kdt_pins;

  // Clocks, driven by the testbench top
  logic         clocks_running = 1'b0;
  logic         clk;
  logic         ring_clk;

  // Design outputs
  logic         req_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

endinterface
