// Result merger unit testbench

module scone_merger_tb;

  localparam int SOURCES = 9;
  localparam int WAIT_SLOT = SOURCES - 1;
  localparam int WAIT_OFFERED = 2 * WAIT_SLOT + 1;
  localparam int SEQUENCE_BITS = 28;

  logic                     clk = 1'b0;
  logic                     reset = 1'b1;
  logic [SOURCES-1:0]       source_valid = '0;
  logic [SOURCES-1:0][63:0] source_data = '0;
  logic [SOURCES-1:0]       source_take;
  logic                     fifo_ready = 1'b0;
  logic                     fifo_write;
  logic [63:0]              fifo_data;

  scone_merger #(
    .SOURCES (SOURCES)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .source_valid (source_valid),
    .source_data  (source_data),
    .source_take  (source_take),
    .fifo_ready   (fifo_ready),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_data)
  );

  // Clock, drive and sample edges
  //
  // Inputs change three quarters into the cycle and outputs are sampled half
  // a quarter later. The clock-gate latch is open while the clock is low, so
  // an input that changed on the falling edge itself could be missed.
  logic drive_edge = 1'b0;
  logic sample_edge = 1'b0;

  initial begin : clock
    forever begin
      clk = 1'b1;
      #2.0;
      clk = 1'b0;
      #1.0;
      drive_edge = 1'b1;
      #0.5;
      sample_edge = 1'b1;
      #0.5;
      drive_edge = 1'b0;
      sample_edge = 1'b0;
    end
  end

  // Pseudo-random numbers from +seed
  int seed = 1;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t ps] MISMATCH %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // Stimulus settings, written by the main sequence
  string phase = "reset";
  bit    offers_on = 1'b0;
  int    low_percent = 0;
  int    longest_low = 0;
  int    reset_left = 4;

  // Stimulus state
  int          gap_limit [SOURCES];
  int          idle_left [SOURCES];
  int unsigned next_sequence [SOURCES];
  int          low_left = 0;

  logic                     next_reset = 1'b1;
  logic [SOURCES-1:0]       next_valid = '0;
  logic [SOURCES-1:0][63:0] next_data = '0;
  logic                     next_ready = 1'b0;

  // Source in bits 63:60, sequence below it, random bits at the bottom
  function automatic logic [63:0] result_word(int source, int unsigned number);
    return {4'(source), SEQUENCE_BITS'(number), random32()};
  endfunction

  function automatic int word_sequence(logic [63:0] word);
    return int'(word[59:32]);
  endfunction

  // Slots and offers as seen at the ports
  bit          slot_full [SOURCES];
  logic [63:0] slot_word [SOURCES];
  longint      slot_offered [SOURCES];
  longint      slot_filled [SOURCES];
  int          slot_ready_offered [SOURCES];
  int          slot_ready_filled [SOURCES];

  bit          offer_open [SOURCES];
  longint      offer_cycle [SOURCES];
  int          offer_ready [SOURCES];

  longint cycle = 0;
  longint ready_since = -1;

  // Figures, per phase and for the run
  longint phase_written = 0;
  longint phase_measured = 0;
  int     phase_worst_offered = 0;
  int     phase_worst_slot = 0;
  int     phase_worst_ready_offered = 0;
  int     phase_worst_ready_slot = 0;
  longint run_written = 0;
  longint run_measured = 0;
  int     run_worst_offered = 0;
  int     run_worst_slot = 0;

  function automatic void clear_model();
    for (int s = 0; s < SOURCES; s++) begin
      slot_full[s] = 1'b0;
      offer_open[s] = 1'b0;
    end
  endfunction

  function automatic bit model_empty();
    for (int s = 0; s < SOURCES; s++)
      if (slot_full[s] || offer_open[s])
        return 1'b0;
    return 1'b1;
  endfunction

  // A wait runs from the cycle of the first offer, or the first cycle in the
  // slot, to the cycle before the write. Only cycles with fifo_ready high
  // count against the bounds, so they hold under any fifo_ready pattern, and
  // with fifo_ready high from the cycle before the offer the count is the
  // elapsed wait. A result fails in the first cycle that takes its count
  // above a bound while it is unwritten, so one that is never written fails.
  function automatic void check_waiting();
    for (int s = 0; s < SOURCES; s++) begin
      if (offer_open[s] && offer_ready[s] > WAIT_OFFERED)
        fail($sformatf("source %0d: result %0d not taken %0d cycles after its first offer, %0d of them with fifo_ready high, above W_offered = %0d",
                       s, word_sequence(source_data[s]), cycle - offer_cycle[s] + 1, offer_ready[s], WAIT_OFFERED));
      if (slot_full[s] && slot_ready_offered[s] > WAIT_OFFERED)
        fail($sformatf("source %0d: result %0d not written %0d cycles after its first offer, %0d of them with fifo_ready high, above W_offered = %0d",
                       s, word_sequence(slot_word[s]), cycle - slot_offered[s] + 1, slot_ready_offered[s], WAIT_OFFERED));
      if (slot_full[s] && slot_ready_filled[s] > WAIT_SLOT)
        fail($sformatf("source %0d: result %0d not written %0d cycles after it filled its slot, %0d of them with fifo_ready high, above W_slot = %0d",
                       s, word_sequence(slot_word[s]), cycle - slot_filled[s] + 1, slot_ready_filled[s], WAIT_SLOT));
    end
  endfunction

  // Record the waits of a written result
  function automatic void record_write(int source);
    int offered;
    int in_slot;

    offered = int'(cycle - slot_offered[source]);
    in_slot = int'(cycle - slot_filled[source]);
    phase_written++;
    if (slot_ready_offered[source] > phase_worst_ready_offered)
      phase_worst_ready_offered = slot_ready_offered[source];
    if (slot_ready_filled[source] > phase_worst_ready_slot)
      phase_worst_ready_slot = slot_ready_filled[source];
    if (ready_since >= 0 && ready_since <= slot_offered[source] - 1) begin
      phase_measured++;
      if (offered > phase_worst_offered)
        phase_worst_offered = offered;
      if (in_slot > phase_worst_slot)
        phase_worst_slot = in_slot;
    end
  endfunction

  // Check one cycle at the ports
  function automatic void check_cycle();
    bit any_full;
    int written;

    if (fifo_ready)
      ready_since = ready_since < 0 ? cycle : ready_since;
    else
      ready_since = -1;

    any_full = 1'b0;
    for (int s = 0; s < SOURCES; s++)
      any_full |= slot_full[s];

    // Check the write against the slots
    if (fifo_write !== (fifo_ready && any_full)) begin
      if (!fifo_ready)
        fail($sformatf("wrote %h with fifo_ready low", fifo_data));
      else if (any_full)
        fail("wrote nothing with a full slot and fifo_ready high");
      else
        fail($sformatf("wrote %h with every slot empty", fifo_data));
    end

    written = -1;
    if (fifo_write === 1'b1) begin
      for (int s = 0; s < SOURCES; s++)
        if (slot_full[s] && slot_word[s] === fifo_data)
          written = s;
      if (written < 0) begin
        fail($sformatf("wrote %h, which no full slot holds", fifo_data));
      end else begin
        record_write(written);
        slot_full[written] = 1'b0;
      end
    end

    // Open new offers
    for (int s = 0; s < SOURCES; s++)
      if (source_valid[s] && !offer_open[s]) begin
        offer_open[s] = 1'b1;
        offer_cycle[s] = cycle;
        offer_ready[s] = 0;
      end

    // Count this cycle against every waiting result
    for (int s = 0; s < SOURCES; s++) begin
      if (fifo_ready && slot_full[s]) begin
        slot_ready_offered[s]++;
        slot_ready_filled[s]++;
      end
      if (fifo_ready && offer_open[s])
        offer_ready[s]++;
    end

    // Move offers into their slots
    for (int s = 0; s < SOURCES; s++) begin
      if (source_take[s] !== 1'b0 && !source_valid[s])
        fail($sformatf("source %0d: take %b without an offer", s, source_take[s]));
      else if (source_valid[s] && source_take[s] === 1'b1 && slot_full[s])
        fail($sformatf("source %0d: result %0d moved into a slot whose result %0d stays", s,
                       word_sequence(source_data[s]), word_sequence(slot_word[s])));
      else if (source_valid[s] && source_take[s] !== 1'b1 && !slot_full[s])
        fail($sformatf("source %0d: result %0d not taken, its slot %s", s, word_sequence(source_data[s]),
                       written == s ? "empties in this cycle" : "is empty"));

      if (source_valid[s] && source_take[s] === 1'b1) begin
        slot_full[s] = 1'b1;
        slot_word[s] = source_data[s];
        slot_offered[s] = offer_cycle[s];
        slot_filled[s] = cycle + 1;
        slot_ready_offered[s] = offer_ready[s];
        slot_ready_filled[s] = 0;
        offer_open[s] = 1'b0;
      end
    end

    check_waiting();
  endfunction

  // Plan the inputs of the next cycle
  function automatic void plan_inputs();
    next_reset = reset_left > 0;
    if (reset_left > 0)
      reset_left--;

    // Drive random words and fifo_ready during reset
    if (next_reset) begin
      for (int s = 0; s < SOURCES; s++) begin
        next_valid[s] = random32() % 2 == 0;
        next_data[s] = {random32(), random32()};
        idle_left[s] = 0;
      end
      next_ready = random32() % 2 == 0;
      low_left = 0;
      return;
    end

    // Hold an offer until it is taken, then idle for a random gap
    for (int s = 0; s < SOURCES; s++) begin
      if (source_valid[s] && source_take[s] !== 1'b1 && !reset)
        continue;
      if (source_valid[s] && !reset)
        idle_left[s] = random_below(gap_limit[s] + 1);
      next_valid[s] = 1'b0;
      if (idle_left[s] > 0)
        idle_left[s]--;
      else if (offers_on) begin
        next_valid[s] = 1'b1;
        next_data[s] = result_word(s, next_sequence[s]);
        next_sequence[s]++;
      end
    end

    // Hold fifo_ready high, with random low stretches
    if (low_left == 0 && random_below(100) < low_percent)
      low_left = 1 + random_below(longest_low);
    next_ready = low_left == 0;
    if (low_left > 0)
      low_left--;
  endfunction

  always @(posedge sample_edge) begin
    if (reset) begin
      clear_model();
      ready_since = -1;
    end else begin
      check_cycle();
    end
    cycle++;
    plan_inputs();
  end

  always @(posedge drive_edge) begin
    reset = next_reset;
    source_valid = next_valid;
    source_data = next_data;
    fifo_ready = next_ready;
  end

  // Wait for whole cycles
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_phase(string name, int gap, int low, int low_length);
    phase = name;
    offers_on = 1'b1;
    low_percent = low;
    longest_low = low_length;
    for (int s = 0; s < SOURCES; s++)
      gap_limit[s] = random_below(gap + 1);
    phase_written = 0;
    phase_measured = 0;
    phase_worst_offered = 0;
    phase_worst_slot = 0;
    phase_worst_ready_offered = 0;
    phase_worst_ready_slot = 0;
  endtask

  // Stop the offers and let every result out with fifo_ready high
  task automatic drain();
    int waited;
    offers_on = 1'b0;
    low_percent = 0;
    low_left = 0;
    waited = 0;
    while (!model_empty() && waited < 20 * SOURCES) begin
      cycles(1);
      waited++;
    end
    if (!model_empty())
      fail($sformatf("phase %s: results still waiting %0d cycles after the offers stopped", phase, waited));
    cycles(2);
  endtask

  task automatic end_phase();
    $display("[%0t ps] phase %s: %0d results written, worst %0d and %0d cycles with fifo_ready high offered-to-write and in the slot",
             $time, phase, phase_written, phase_worst_ready_offered, phase_worst_ready_slot);
    $display("[%0t ps] phase %s: %0d results with fifo_ready high throughout, worst %0d cycles offered-to-write and %0d in the slot",
             $time, phase, phase_measured, phase_worst_offered, phase_worst_slot);
    run_written += phase_written;
    run_measured += phase_measured;
    if (phase_worst_offered > run_worst_offered)
      run_worst_offered = phase_worst_offered;
    if (phase_worst_slot > run_worst_slot)
      run_worst_slot = phase_worst_slot;
  endtask

  task automatic random_phase(string name, int length, int gap, int low, int low_length);
    start_phase(name, gap, low, low_length);
    cycles(length);
    drain();
    end_phase();
  endtask

  initial begin : watchdog
    #1000000.0;
    fail($sformatf("watchdog: still running at %0t ps in phase %s", $time, phase));
    $finish;
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4)
      void'(random32());
    for (int s = 0; s < SOURCES; s++) begin
      idle_left[s] = 0;
      next_sequence[s] = 0;
      gap_limit[s] = 0;
    end
    clear_model();
    $display("[%0t ps] merger unit seed %0d, %0d sources, W_slot %0d, W_offered %0d", $time, seed, SOURCES,
             WAIT_SLOT, WAIT_OFFERED);

    // Reset under random inputs, then run the phases
    wait (reset === 1'b1);
    wait (reset === 1'b0);
    cycles(2);

    random_phase("sparse", 10000, 40, 5, 3);
    random_phase("busy", 10000, 4, 10, 8);
    random_phase("stalled", 10000, 2, 25, 30);
    random_phase("steady", 5000, 1, 0, 1);

    // Keep every slot full, with every source offering again as soon as its
    // result moves in. From the third turn on every result waits both bounds.
    // Fail the run if the phase falls short, because it would then no longer
    // test them.
    start_phase("worst case", 0, 0, 1);
    cycles(40 * SOURCES);
    if (phase_worst_offered != WAIT_OFFERED || phase_worst_slot != WAIT_SLOT)
      fail($sformatf("worst case reached %0d cycles offered-to-write and %0d in the slot, not W_offered = %0d and W_slot = %0d",
                     phase_worst_offered, phase_worst_slot, WAIT_OFFERED, WAIT_SLOT));

    // Reset with every slot full, then run traffic again
    end_phase();
    offers_on = 1'b0;
    reset_left = 2;
    cycles(4);
    random_phase("after reset", 10000, 3, 10, 6);

    $display("merger unit: worst %0d cycles offered-to-write, %0d in the slot, over %0d results (%0d written)",
             run_worst_offered, run_worst_slot, run_measured, run_written);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
