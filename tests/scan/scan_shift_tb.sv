// Scan shift testbench

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_CYCLES = 96;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;
  wire          req_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  scone_kdt dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .req_valid      (1'b0),
    .req_data       (160'd0),
    .req_ready      (req_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_station   (4'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  int max_length;
  int total_cycles;
  bit [15:0] pattern [];
  int first_known [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown_after [CHAIN_COUNT];
  int failed_chains;

  initial begin
    max_length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > max_length) max_length = CHAIN_LENGTH[chain];
      first_known[chain] = -1;
      mismatches[chain] = 0;
      unknown_after[chain] = 0;
    end
    total_cycles = max_length + PATTERN_CYCLES;
    pattern = new[total_cycles];
    foreach (pattern[cycle]) pattern[cycle] = 16'($urandom);
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAIN_COUNT, max_length, total_cycles);

    // Shift in at the falling edge, look at the outputs just before the rising edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2 - 0.5);
      // Bit b enters at the edge ending cycle b, so it is seen in cycle b + length
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          if (first_known[chain] >= 0) unknown_after[chain]++;
        end else begin
          if (first_known[chain] < 0) first_known[chain] = cycle;
          if (cycle < CHAIN_LENGTH[chain] ||
              scan_out[chain] !== (pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain]))
            mismatches[chain]++;
        end
      end
      if (cycle % 256 == 255) $display("scan shift: %0d of %0d cycles", cycle + 1, total_cycles);
    end

    // Judge each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit pass = first_known[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0
                           && unknown_after[chain] == 0;
      $display("scan shift: chain %0d traced %0d flops, first known output after %s shifts, %0d mismatches, %0d unknown: %s",
               chain, CHAIN_LENGTH[chain], first_known[chain] < 0 ? "no" : $sformatf("%0d", first_known[chain]),
               mismatches[chain], unknown_after[chain], pass ? "PASS" : "FAIL");
      if (!pass) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
