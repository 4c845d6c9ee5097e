// Reset from unknown state testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.8;
  localparam real RING_PERIOD_NS = 10.0;
  // The internal resets assert up to 4 own cycles after the pin, so outputs
  // are judged from the sixth cycle of a reset on.
  localparam int ACT_CYCLES = 6;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_RING_CYCLES = 60;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode;
  logic         req_valid = 1'b0;
  logic [159:0] req_data = '0;
  // Hold res_ready low so that no unknown valid is masked by the ready term
  logic         res_ready = 1'b0;
  logic [3:0]   ring_station = 4'd3;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          req_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [15:0]  scan_out;

  scone_kdt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_station   (ring_station),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // Judged windows, opened once each reset has acted
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_req_ready = 0;
  int unknown_res_valid = 0;
  int unknown_ring_out_valid = 0;
  realtime first_unknown = -1;
  string phase = "start";
  bit start_unknown;

  // Sample between rising edges
  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      if ($isunknown(req_ready)) begin
        unknown_req_ready++;
        note_unknown("req_ready");
      end
      if ($isunknown(res_valid)) begin
        unknown_res_valid++;
        note_unknown("res_valid");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_out_valid++;
        note_unknown("ring_out_valid");
      end
    end
  end

  function automatic void note_unknown(string name);
    if (first_unknown < 0) begin
      first_unknown = $realtime;
      $display("reset x: %s unknown at %0.3f ns (%s)", name, $realtime, phase);
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Hold one or both resets for the minimum length and judge the outputs once the reset has acted
  task automatic reset_phase(string name, bit core, bit ring);
    phase = name;
    $display("reset x: %s at %0.3f ns", name, $realtime);
    @(negedge ring_clk);
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    fork
      if (core) begin
        core_cycles(ACT_CYCLES);
        core_judged = 1'b1;
      end
      if (ring) begin
        ring_cycles(ACT_CYCLES);
        ring_judged = 1'b1;
      end
    join
    ring_cycles(RESET_RING_CYCLES - ACT_CYCLES);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = {name, ", released"};
    ring_cycles(RUN_RING_CYCLES);
  endtask

  initial begin
    if (!$value$plusargs("test_mode=%b", test_mode)) test_mode = 1'b0;
    $display("reset x: test_mode %0b, core period %0.4f ns, ring period %0.1f ns", test_mode, CORE_PERIOD_NS,
             RING_PERIOD_NS);

    // Check that the run starts from unknown state
    #(CORE_PERIOD_NS / 4);
    $display("reset x: before the first edge req_ready %b, res_valid %b, ring_out_valid %b", req_ready, res_valid,
             ring_out_valid);
    start_unknown = $isunknown(req_ready) && $isunknown(res_valid) && $isunknown(ring_out_valid);

    // Both resets from the unknown start, then each alone
    reset_phase("both resets from unknown start", 1'b1, 1'b1);
    reset_phase("core reset alone", 1'b1, 1'b0);
    reset_phase("ring reset alone", 1'b0, 1'b1);

    // Pass a flit to this station and one past it once the ring runs again
    phase = "ring traffic";
    ring_in_data = {1'b0, 1'b0, 4'd3, 10'h000, 32'd0};
    ring_in_valid = 1'b1;
    ring_cycles(1);
    ring_in_data = {1'b0, 1'b0, 4'd5, 10'h001, 32'd0};
    ring_cycles(1);
    ring_in_valid = 1'b0;
    ring_cycles(20);

    $display("reset x: %0d core samples, req_ready unknown in %0d, res_valid unknown in %0d",
             core_samples, unknown_req_ready, unknown_res_valid);
    $display("reset x: %0d ring samples, ring_out_valid unknown in %0d", ring_samples, unknown_ring_out_valid);
    if (!start_unknown) begin
      $error("reset x: the outputs were known before any reset, so the start was not unknown");
      $display("RESET X FAIL");
    end else if (core_samples == 0 || ring_samples == 0) begin
      $error("reset x: no output was judged");
      $display("RESET X FAIL");
    end else if (unknown_req_ready + unknown_res_valid + unknown_ring_out_valid != 0) begin
      $error("reset x: control outputs unknown after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
