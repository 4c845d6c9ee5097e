// Scone-KDT testbench top

module scone_kdt_tb;

  import scone_kdt_bench_pkg::*;

  scone_kdt_pins pins ();
  scone_kdt_bench bench;

  // Design inputs. Only the drive processes below write them: the simulator
  // does not always wake the design's combinational logic for a write made
  // from a process that can suspend, such as a class task.
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [159:0] req_data = '0;
  logic         res_ready = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   ring_station = 4'd0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Drive clocks rise a quarter period after each falling edge
  logic         core_drive = 1'b0;
  logic         ring_drive = 1'b0;

  scone_kdt dut (
    .clk            (pins.clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (pins.req_ready),
    .res_valid      (pins.res_valid),
    .res_data       (pins.res_data),
    .res_ready      (res_ready),
    .ring_clk       (pins.ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_station   (ring_station),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (pins.ring_out_valid),
    .ring_out_data  (pins.ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core clock from +period_ns
  initial begin : core_clock
    real high_ns;
    real quarter_ns;
    real low_ns;
    pins.clk = 1'b0;
    wait (pins.clocks_running === 1'b1);
    high_ns = bench.clk_period_ns / 2.0;
    quarter_ns = bench.clk_period_ns / 4.0;
    low_ns = bench.clk_period_ns - high_ns - quarter_ns;
    forever begin
      #(low_ns);
      core_drive = 1'b0;
      pins.clk = 1'b1;
      #(high_ns);
      pins.clk = 1'b0;
      #(quarter_ns);
      core_drive = 1'b1;
    end
  end

  // Ring clock, at a phase that the seed picks
  initial begin : ring_clock
    pins.ring_clk = 1'b0;
    wait (pins.clocks_running === 1'b1);
    #(bench.ring_phase_ns);
    forever begin
      #(bench.ring_period_ns / 4.0);
      ring_drive = 1'b0;
      pins.ring_clk = 1'b1;
      #(bench.ring_period_ns / 2.0);
      pins.ring_clk = 1'b0;
      #(bench.ring_period_ns / 4.0);
      ring_drive = 1'b1;
    end
  end

  // Count rising edges
  always @(posedge pins.clk)
    if (pins.clocks_running === 1'b1 && bench != null)
      bench.core_posedge();

  always @(posedge pins.ring_clk)
    if (pins.clocks_running === 1'b1 && bench != null)
      bench.ring_posedge();

  // Sample outputs and drive inputs between the edges. The clock-gate latch
  // opens on the falling edge, and an enable that changes in that same time
  // step would be missed until the next clock change.
  always @(posedge core_drive) if (bench != null) begin
    bench.core_drive_edge();
    rst_n = bench.drive_rst_n;
    req_valid = bench.drive_req_valid;
    req_data = bench.drive_req_data;
    res_ready = bench.drive_res_ready;
    test_mode = bench.drive_test_mode;
  end

  always @(posedge ring_drive) if (bench != null) begin
    bench.ring_drive_edge();
    ring_rst_n = bench.drive_ring_rst_n;
    if (bench.strap_lead_ns == 0.0)
      ring_station = bench.drive_ring_station;
    ring_in_valid = bench.drive_ring_in_valid;
    ring_in_data = bench.drive_ring_in_data;
  end

  // Drive the strap strap_lead_ns before the next drive edge when a lead is
  // set. Only the late strap fault sets one, because it must change the
  // strap between two drive edges.
  always @(posedge ring_drive) if (bench != null && bench.strap_lead_ns > 0.0) begin
    #(bench.ring_period_ns - bench.strap_lead_ns);
    ring_station = bench.drive_ring_station;
  end

  initial begin : main
    real period_ns;
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(pins, period_ns);
    bench.setup();
    ring_station = bench.drive_ring_station;
    bench.main();
  end

  // Station strap rule: ring_station changes only while ring_rst_n is low,
  // from 40 ns after it falls, and holds for 10 ns before it rises. The
  // value applied at time 0 comes with power.
  realtime ring_reset_fall_ns = 0.0;
  realtime station_change_ns = 0.0;

  always @(negedge ring_rst_n)
    ring_reset_fall_ns = $realtime;

  always @(ring_station) begin
    if ($realtime > 0.0) begin
      station_change_ns = $realtime;
      assert (ring_rst_n === 1'b0 && $realtime - ring_reset_fall_ns >= 40.0)
        else $error("ring_station changed to %0d with ring_rst_n %b, %0.1f ns after it fell", ring_station,
                    ring_rst_n, $realtime - ring_reset_fall_ns);
    end
  end

  always @(posedge ring_rst_n)
    assert ($realtime - station_change_ns >= 10.0)
      else $error("ring_rst_n released %0.1f ns after ring_station changed", $realtime - station_change_ns);

endmodule
