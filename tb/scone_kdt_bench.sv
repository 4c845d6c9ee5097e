// Scone-KDT testbench sequences

package scone_kdt_bench_pkg;

  import scone_pkg::*;
  import scone_kdt_ref_pkg::*;

  class scone_kdt_bench;

    virtual scone_kdt_pins pins;

    // Run selection
    string test_name = "random";
    int seed = 1;
    real clk_period_ns = 0.8888;
    real ring_period_ns = 10.0;
    real ring_phase_ns = 3.0;
    real reset_ns = 80.0;
    real watchdog_us = 2000.0;

    // Values the testbench top puts on the design's inputs at each drive edge
    logic         drive_rst_n = 1'b0;
    logic         drive_req_valid = 1'b0;
    logic [159:0] drive_req_data = '0;
    logic         drive_res_ready = 1'b0;
    logic         drive_ring_rst_n = 1'b0;
    logic [3:0]   drive_ring_station = 4'd0;
    logic         drive_ring_in_valid = 1'b0;
    logic [47:0]  drive_ring_in_data = '0;
    logic         drive_test_mode = 1'b0;

    // Lead of a strap change over the next ring drive edge, 0 to change it
    // at the drive edge
    real          strap_lead_ns = 0.0;

    // Reset inputs as last applied
    logic         applied_rst_n = 1'b0;
    logic         applied_ring_rst_n = 1'b0;

    function new(virtual scone_kdt_pins bench_pins, real period_ns);
      pins = bench_pins;
      clk_period_ns = period_ns;
    endfunction

    // ------------------------------------------------------------------
    // Pass and fail bookkeeping

    int errors = 0;
    longint checks = 0;

    function void fail(string message);
      errors++;
      $display("[%0t ps] MISMATCH %s", $time, message);
      $display("BENCH FAIL");
      $error("%s", message);
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    // ------------------------------------------------------------------
    // Pseudo-random numbers, seeded from +seed so that runs repeat

    logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

    function logic [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function bit random_bit();
      logic [31:0] value;
      value = random32();
      return value[0];
    endfunction

    function int random_coord();
      logic [31:0] value;
      value = random32();
      return int'(signed'(value[15:0]));
    endfunction

    function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random32() % 32'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // ------------------------------------------------------------------
    // Cycle counts

    longint core_cycle = 0;

    // ------------------------------------------------------------------
    // Reset windows. The logic behind the ports is in reset from the fourth
    // edge after the reset input falls to the third edge after it rises
    // (two synchronizer stages and the port stage).

    int core_low_edges = 0;
    int core_high_edges = 0;
    bit core_armed = 0;
    int ring_low_edges = 0;
    int ring_high_edges = 0;
    bit ring_armed = 0;
    bit ring_low_at_edge = 1;

    function void core_posedge();
      core_cycle++;
      if (applied_rst_n !== 1'b1) begin
        core_low_edges++;
        core_high_edges = 0;
        if (core_low_edges >= 4)
          core_armed = 1;
      end else begin
        core_high_edges++;
        core_low_edges = 0;
        if (core_high_edges >= 4)
          core_armed = 0;
      end
    endfunction

    function void ring_posedge();
      ring_low_at_edge = (applied_ring_rst_n !== 1'b1);
      if (ring_low_at_edge) begin
        ring_low_edges++;
        ring_high_edges = 0;
        if (ring_low_edges >= 4)
          ring_armed = 1;
      end else begin
        ring_high_edges++;
        ring_low_edges = 0;
        if (ring_high_edges >= 4)
          ring_armed = 0;
      end
    endfunction

    // With test_mode high both resets follow their pins, so a port is
    // closed exactly after the edges at which its reset pin was low
    function bit core_reset_at_next_edge();
      if (drive_test_mode === 1'b1)
        return applied_rst_n !== 1'b1;
      if (drive_rst_n !== 1'b1)
        return core_low_edges + 1 >= 4;
      return core_armed && core_high_edges + 1 <= 3;
    endfunction

    function bit ring_reset_at_last_edge();
      if (drive_test_mode === 1'b1)
        return ring_low_at_edge;
      if (ring_low_at_edge)
        return ring_low_edges >= 4;
      return ring_armed && ring_high_edges <= 3;
    endfunction

    // Outputs are judged only once the first reset has acted
    bit core_judged = 0;
    bit ring_judged = 0;

    // ------------------------------------------------------------------
    // Reference and scoreboard

    scone_kdt_ref reference;
    scone_kdt_ref empty_reference;

    typedef struct packed {
      int     start;
      int     length;
      int     alt_start;
      int     alt_length;
      int     received;
      bit     primary_ok;
      bit     alt_ok;
      bit     in_phase;
      logic [1:0] op;
      int     index;
    } pending_t;

    logic [RES_BITS-1:0] expect_pool [$];
    pending_t pending [int];
    bit tag_in_use [int];
    int resolved_alt [int];
    logic [15:0] next_tag = 16'd1;
    int last_tag = 0;

    // Requests dispatched after a clear that is in flight may see either tree,
    // but dispatch keeps acceptance order, so no request that saw the old
    // tree may follow one that saw the empty tree
    bit alt_empty_window = 0;
    longint first_empty_index = 0;
    longint last_old_index = 0;

    // Results kept for directed cases
    logic [RES_BITS-1:0] result_log [$];
    bit log_results = 0;

    // Counters as the engine should report them since the last core reset
    longint expect_queries = 0;
    longint expect_inserts = 0;
    longint expect_rejects = 0;
    longint insert_visits = 0;
    longint results_checked = 0;
    longint requests_accepted = 0;

    // Sustained-phase measurement
    bit phase_active = 0;
    longint phase_first_accept = -1;
    longint phase_last_result = -1;
    longint phase_visits = 0;

    // First request taken after a core reset
    longint core_release_cycle = 0;
    longint first_accept_after_release = 0;

    // Cycles from acceptance to the last result, by tag
    longint accept_cycle_by_tag [int];
    longint latency_by_tag [int];

    // Last accepted request, for tests that time a single request
    longint last_accept_cycle = 0;
    longint last_complete_cycle = 0;

    function logic [15:0] allocate_tag();
      while (tag_in_use.exists(int'(next_tag)) || next_tag == 16'd0)
        next_tag++;
      tag_in_use[int'(next_tag)] = 1;
      return next_tag++;
    endfunction

    function logic [159:0] build_request(logic [1:0] op, int point [DIMS], longint argument);
      logic [159:0] request;
      request = '0;
      request[REQ_OP_LSB +: 2] = op;
      request[REQ_TAG_LSB +: TAG_BITS] = allocate_tag();
      last_tag = int'(request[REQ_TAG_LSB +: TAG_BITS]);
      for (int d = 0; d < DIMS; d++)
        request[REQ_COORD_LSB + COORD_BITS*d +: COORD_BITS] = COORD_BITS'(point[d]);
      if (op == OP_INSERT)
        request[REQ_PARENT_LSB +: NODE_ID_BITS] = NODE_ID_BITS'(argument);
      else
        request[REQ_ARG_LSB +: DIST_BITS] = DIST_BITS'(argument);
      return request;
    endfunction

    function string show_result(logic [RES_BITS-1:0] result);
      return $sformatf("tag %0d node %0d dist %0d last %0d", result[RES_TAG_LSB +: TAG_BITS],
                       result[RES_NODE_LSB +: NODE_ID_BITS], result[RES_DIST_LSB +: DIST_BITS], result[0]);
    endfunction

    function void accept(logic [159:0] request);
      logic [RES_BITS-1:0] results [$];
      logic [RES_BITS-1:0] alt_results [$];
      int visits;
      int alt_visits;
      int tag;
      logic [1:0] op;
      pending_t entry;

      tag = int'(request[REQ_TAG_LSB +: TAG_BITS]);
      op = request[REQ_OP_LSB +: 2];
      if (pending.exists(tag))
        fail($sformatf("tag %0d accepted twice by the bench", tag));

      reference.apply(request, results, visits);
      entry = '0;
      entry.op = op;
      entry.start = expect_pool.size();
      entry.length = results.size();
      foreach (results[i])
        expect_pool.push_back(results[i]);
      entry.primary_ok = 1;

      // Either tree is acceptable while a clear is in flight
      if (alt_empty_window) begin
        empty_reference.clear();
        empty_reference.apply(request, alt_results, alt_visits);
        entry.alt_start = expect_pool.size();
        entry.alt_length = alt_results.size();
        foreach (alt_results[i])
          expect_pool.push_back(alt_results[i]);
        entry.alt_ok = 1;
      end

      entry.in_phase = phase_active;
      entry.index = int'(requests_accepted);
      pending[tag] = entry;
      accept_cycle_by_tag[tag] = core_cycle + 1;
      latency_by_tag.delete(tag);
      requests_accepted++;
      last_accept_cycle = core_cycle + 1;
      if (first_accept_after_release < 0)
        first_accept_after_release = core_cycle + 1;
      if (phase_active) begin
        if (phase_first_accept < 0)
          phase_first_accept = core_cycle + 1;
        phase_visits += visits;
      end

      case (op)
        OP_NEAREST, OP_RADIUS: expect_queries++;
        OP_INSERT: begin
          insert_visits += visits;
          if (results[0][RES_DIST_LSB +: DIST_BITS] == STATUS_INSERTED)
            expect_inserts++;
          else
            expect_rejects++;
        end
        default: expect_rejects++;
      endcase
    endfunction

    function void consume(logic [RES_BITS-1:0] result);
      int tag;
      int index;
      bit primary_match;
      bit alt_match;
      pending_t entry;

      results_checked++;
      if ($isunknown(result)) begin
        fail($sformatf("result with unknown bits %h", result));
        return;
      end
      tag = int'(result[RES_TAG_LSB +: TAG_BITS]);
      if (!pending.exists(tag)) begin
        fail($sformatf("result for no outstanding request: %s", show_result(result)));
        return;
      end
      if (log_results)
        result_log.push_back(result);
      entry = pending[tag];
      index = entry.received;
      primary_match = entry.primary_ok && index < entry.length &&
                      expect_pool[entry.start + index] == result;
      alt_match = entry.alt_ok && index < entry.alt_length &&
                  expect_pool[entry.alt_start + index] == result;
      checks++;
      if (!primary_match && !alt_match) begin
        if (entry.primary_ok && index < entry.length)
          fail($sformatf("result %0d of op %0d: got %s, expected %s", index, entry.op,
                         show_result(result), show_result(expect_pool[entry.start + index])));
        else
          fail($sformatf("result %0d of op %0d: got %s beyond the expected stream", index, entry.op,
                         show_result(result)));
        pending.delete(tag);
        tag_in_use.delete(tag);
        return;
      end
      entry.primary_ok = primary_match;
      entry.alt_ok = alt_match;
      entry.received = index + 1;

      if ((primary_match && index + 1 == entry.length) || (alt_match && index + 1 == entry.alt_length)) begin
        resolved_alt[tag] = (alt_match && !primary_match) ? 1 : (alt_match ? 2 : 0);
        if (entry.alt_length > 0 && alt_match && !primary_match && entry.index < first_empty_index)
          first_empty_index = entry.index;
        if (entry.alt_length > 0 && primary_match && !alt_match && entry.index > last_old_index)
          last_old_index = entry.index;
        pending.delete(tag);
        tag_in_use.delete(tag);
        last_complete_cycle = core_cycle + 1;
        if (accept_cycle_by_tag.exists(tag))
          latency_by_tag[tag] = core_cycle + 1 - accept_cycle_by_tag[tag];
        if (entry.in_phase)
          phase_last_result = core_cycle + 1;
      end else begin
        pending[tag] = entry;
      end
    endfunction

    // Forget every request the core dropped in its reset
    function void drop_outstanding();
      foreach (pending[tag])
        tag_in_use.delete(tag);
      pending.delete();
      reference.clear();
      expect_queries = 0;
      expect_inserts = 0;
      expect_rejects = 0;
      insert_visits = 0;
    endfunction

    // ------------------------------------------------------------------
    // Request and result ports

    logic [159:0] req_queue [$];
    bit request_presented = 0;
    int request_gap_percent = 0;
    bit core_random_stimulus = 1;

    typedef enum int {READY_ALWAYS, READY_1010, READY_1100, READY_RANDOM, READY_LOW} ready_mode_t;
    ready_mode_t ready_mode = READY_ALWAYS;
    int ready_percent = 50;

    bit last_res_valid = 0;
    bit last_res_taken = 0;
    logic [63:0] last_res_data = '0;
    bit last_core_window = 0;

    function void core_drive_edge();
      bit window;
      bit ready_value;

      window = core_reset_at_next_edge();
      if (core_low_edges >= 4)
        core_judged = 1;

      // Judge the ports against the reset window
      if (core_judged) begin
        if (window) begin
          check(pins.req_ready === 1'b0, "req_ready high while the core logic is in reset");
          check(pins.res_valid === 1'b0, "res_valid high while the core logic is in reset");
        end else begin
          check(!$isunknown(pins.req_ready), "req_ready unknown after reset");
          check(!$isunknown(pins.res_valid), "res_valid unknown after reset");
          if (last_res_valid && !last_res_taken && !last_core_window && !window) begin
            check(pins.res_valid === 1'b1, "res_valid dropped before the result was taken");
            check(pins.res_data === last_res_data, "res_data changed before the result was taken");
          end
        end
      end

      if (core_random_stimulus) begin
        drive_req_valid = random_bit();
        drive_req_data = {random32(), random32(), random32(), random32(), random32()};
        drive_res_ready = random_bit();
        last_res_valid = 0;
      end else begin
        // Present the next request, holding it until it is taken
        if (!request_presented && req_queue.size() > 0 && !chance(request_gap_percent)) begin
          drive_req_data = req_queue.pop_front();
          request_presented = 1;
        end
        drive_req_valid = request_presented;
        if (request_presented && pins.req_ready === 1'b1) begin
          accept(drive_req_data);
          request_presented = 0;
        end

        // Choose res_ready for the next edge
        case (ready_mode)
          READY_ALWAYS: ready_value = 1;
          READY_1010: ready_value = core_cycle[0];
          READY_1100: ready_value = core_cycle[1];
          READY_RANDOM: ready_value = chance(ready_percent);
          default: ready_value = 0;
        endcase
        drive_res_ready = ready_value;
        if (pins.res_valid === 1'b1 && ready_value && !window)
          consume(pins.res_data);
        last_res_valid = (pins.res_valid === 1'b1);
        last_res_taken = ready_value;
        last_res_data = pins.res_data;
      end
      last_core_window = window;
      if (drive_rst_n === 1'b1 && applied_rst_n !== 1'b1) begin
        core_release_cycle = core_cycle;
        first_accept_after_release = -1;
      end
      applied_rst_n = drive_rst_n;
    endfunction

    // ------------------------------------------------------------------
    // Ignored-write flag (STATUS[3]) as the bench expects it. A COMMAND write
    // that starts its command is the default. One that may meet busy or the
    // core reset is declared by flit id, and the flag is then unknown until
    // a clear or a ring reset.

    typedef enum int {COMMAND_STARTS, COMMAND_IGNORED, COMMAND_EITHER} command_outcome_t;

    bit ignored_flag = 0;
    bit ignored_flag_known = 1;
    command_outcome_t command_outcome [int];
    logic [47:0] last_write_judged = '0;

    function void set_ignored_flag(bit value);
      ignored_flag = value;
      ignored_flag_known = 1;
    endfunction

    // Judge a write that this station answered
    function void judge_write(logic [47:0] flit, int id);
      logic [9:0] address;
      command_outcome_t outcome;
      address = flit[FLIT_ADDR_LSB +: 10];
      outcome = command_outcome.exists(id) ? command_outcome[id] : COMMAND_STARTS;
      last_write_judged = flit;
      if (address == REG_STATUS) begin
        if (flit[3])
          set_ignored_flag(0);
      end else if (address == REG_COMMAND) begin
        if (flit[1:0] == 2'd0 || outcome == COMMAND_IGNORED)
          set_ignored_flag(1);
        else if (outcome == COMMAND_EITHER && !(ignored_flag_known && ignored_flag))
          ignored_flag_known = 0;
      end else if (address != REG_CONTROL && address != REG_NODE_ADDR) begin
        set_ignored_flag(1);
      end
    endfunction

    // Check every STATUS answer against the expected flag
    function void check_status_answer(logic [31:0] data);
      check(data[31:4] === 28'h0, $sformatf("STATUS %h, bits [31:4] not 0", data));
      if (ignored_flag_known)
        check(data[3] === ignored_flag, $sformatf("STATUS %h, ignored flag expected %0d since write flit %h", data,
                                                  ignored_flag, last_write_judged));
    endfunction

    function logic [31:0] expected_status(logic [2:0] low);
      return {28'h0, ignored_flag, low};
    endfunction

    // ------------------------------------------------------------------
    // Ring port. Every flit leaves one ring cycle after it enters.

    logic [47:0] ring_queue [$];
    int ring_queue_id [$];
    int ring_next_id = 1;
    bit ring_random_stimulus = 1;
    logic [47:0] ring_response [int];
    bit ring_dropped [int];

    bit ring_sent_valid = 0;
    logic [47:0] ring_sent_flit = '0;
    int ring_sent_id = 0;
    longint ring_flits_answered = 0;
    longint ring_flits_passed = 0;

    function void ring_drive_edge();
      bit window;
      bit either;
      logic [47:0] expected;

      window = ring_reset_at_last_edge();
      either = ring_low_at_edge && ring_low_edges == 3 && drive_test_mode !== 1'b1;
      if (ring_low_edges >= 4)
        ring_judged = 1;

      // Judge what left the station at the last edge
      if (ring_judged) begin
        if (window) begin
          check(pins.ring_out_valid === 1'b0, "ring_out_valid high while the ring logic is in reset");
          set_ignored_flag(0);
          last_write_judged = '0;
          if (ring_sent_valid && ring_sent_id != 0)
            ring_dropped[ring_sent_id] = 1;
        end else if (either && pins.ring_out_valid !== 1'b1) begin
          if (ring_sent_valid && ring_sent_id != 0)
            ring_dropped[ring_sent_id] = 1;
        end else begin
          check(pins.ring_out_valid === ring_sent_valid,
                $sformatf("ring_out_valid %b one cycle after ring_in_valid %b", pins.ring_out_valid, ring_sent_valid));
          if (ring_sent_valid && pins.ring_out_valid === 1'b1) begin
            if (!ring_sent_flit[FLIT_RESPONSE] && ring_sent_flit[FLIT_STATION_LSB +: 4] == drive_ring_station) begin
              expected = ring_sent_flit;
              expected[FLIT_RESPONSE] = 1'b1;
              check(pins.ring_out_data[47:32] === expected[47:32],
                    $sformatf("ring response header %h for request %h", pins.ring_out_data, ring_sent_flit));
              if (ring_sent_flit[FLIT_WRITE])
                check(pins.ring_out_data[31:0] === ring_sent_flit[31:0],
                      $sformatf("write response data %h for written %h", pins.ring_out_data[31:0], ring_sent_flit[31:0]));
              else
                check(!$isunknown(pins.ring_out_data[31:0]), "ring read data unknown");

              // Follow the ignored flag
              if (ring_sent_flit[FLIT_WRITE])
                judge_write(ring_sent_flit, ring_sent_id);
              else if (ring_sent_flit[FLIT_ADDR_LSB +: 10] == REG_STATUS)
                check_status_answer(pins.ring_out_data[31:0]);
              ring_flits_answered++;
            end else begin
              check(pins.ring_out_data === ring_sent_flit,
                    $sformatf("passing flit changed from %h to %h", ring_sent_flit, pins.ring_out_data));
              ring_flits_passed++;
            end
            if (ring_sent_id != 0)
              ring_response[ring_sent_id] = pins.ring_out_data;
          end
        end
      end

      // Drive the next flit
      if (ring_random_stimulus) begin
        drive_ring_in_valid = random_bit();
        drive_ring_in_data = {random32(), random32()};
        ring_sent_valid = 0;
        ring_sent_id = 0;
      end else begin
        if (ring_queue.size() > 0) begin
          ring_sent_flit = ring_queue.pop_front();
          ring_sent_id = ring_queue_id.pop_front();
          ring_sent_valid = 1;
        end else begin
          ring_sent_valid = 0;
          ring_sent_id = 0;
          ring_sent_flit = {random32(), random32()};
        end
        drive_ring_in_valid = ring_sent_valid;
        drive_ring_in_data = ring_sent_flit;
      end
      applied_ring_rst_n = drive_ring_rst_n;
    endfunction

    function logic [47:0] make_flit(bit write, logic [3:0] station, logic [9:0] address,
                                              logic [31:0] data);
      return {1'b0, write, station, address, data};
    endfunction

    function int ring_post(logic [47:0] flit);
      int id;
      id = ring_next_id++;
      ring_queue.push_back(flit);
      ring_queue_id.push_back(id);
      return id;
    endfunction

    function int post_command(logic [1:0] code, command_outcome_t outcome);
      int id;
      id = ring_post(make_flit(1, drive_ring_station, REG_COMMAND, 32'(code)));
      command_outcome[id] = outcome;
      return id;
    endfunction

    task ring_wait(int id, output logic [47:0] response, output bit dropped);
      int waited;
      waited = 0;
      while (!ring_response.exists(id) && !ring_dropped.exists(id)) begin
        @(negedge pins.ring_clk);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("ring flit %0d never came back", id));
          break;
        end
      end
      dropped = ring_dropped.exists(id);
      response = ring_response.exists(id) ? ring_response[id] : '0;
      ring_response.delete(id);
      ring_dropped.delete(id);
      command_outcome.delete(id);
    endtask

    task ring_read_raw(logic [9:0] address, output logic [31:0] data, output bit dropped);
      logic [47:0] response;
      int id;
      id = ring_post(make_flit(0, drive_ring_station, address, 32'h0));
      ring_wait(id, response, dropped);
      data = response[31:0];
    endtask

    task ring_read(logic [9:0] address, output logic [31:0] data);
      bit dropped;
      ring_read_raw(address, data, dropped);
      check(!dropped, $sformatf("read of register %h dropped", address));
    endtask

    task ring_write(logic [9:0] address, logic [31:0] data);
      logic [47:0] response;
      bit dropped;
      int id;
      id = ring_post(make_flit(1, drive_ring_station, address, data));
      ring_wait(id, response, dropped);
      check(!dropped, $sformatf("write of register %h dropped", address));
    endtask

    task ring_expect(logic [9:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      ring_read(address, data);
      check(data === value, $sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    endtask

    // Read STATUS until the command is no longer busy
    task command_wait(int bound_reads, output logic [31:0] status, output int reads);
      reads = 0;
      do begin
        ring_read(REG_STATUS, status);
        reads++;
      end while (status[1] && reads < bound_reads);
    endtask

    task command(int code, string what);
      logic [31:0] status;
      int reads;
      ring_write(REG_COMMAND, 32'(code));
      command_wait(200, status, reads);
      check(status[2:0] == 3'b101, $sformatf("%s: STATUS %h after %0d reads", what, status, reads));
    endtask

    task clear_tree(string what);
      command(CMD_CLEAR, what);
      reference.clear();
    endtask

    // Read five registers from an address on, one flit per ring cycle
    task ring_read_five(logic [9:0] address, output logic [31:0] data [5]);
      logic [47:0] response;
      bit dropped;
      int ids [5];
      for (int i = 0; i < 5; i++)
        ids[i] = ring_post(make_flit(0, drive_ring_station, address + 10'(i), 32'h0));
      for (int i = 0; i < 5; i++) begin
        ring_wait(ids[i], response, dropped);
        check(!dropped, $sformatf("read of register %h dropped", address + 10'(i)));
        data[i] = response[31:0];
      end
    endtask

    // Release 2.3 register values
    localparam logic [31:0] EXPECTED_ID = 32'h6B64_0308;
    localparam logic [9:0] NODES_REGISTER = 10'h015;

    // Cycles, visits, queries, inserts, rejects
    task snapshot(output logic [31:0] counters [5]);
      command(CMD_SNAPSHOT, "snapshot");
      ring_read_five(REG_CYCLES, counters);
    endtask

    task node_read(int node, output logic [31:0] words [5]);
      ring_write(REG_NODE_ADDR, 32'(node));
      command(CMD_NODE_READ, "node read");
      ring_read_five(REG_NODE_DATA0, words);
    endtask

    function logic [31:0] node_mask(logic [31:0] word);
      logic [31:0] mask;
      mask = '1;
      if (!word[NODE_LEFT_VALID])
        mask[NODE_LEFT_LSB +: NODE_ID_BITS] = '0;
      if (!word[NODE_RIGHT_VALID])
        mask[NODE_RIGHT_LSB +: NODE_ID_BITS] = '0;
      return mask;
    endfunction

    task check_node(int node);
      logic [31:0] words [5];
      logic [31:0] expected_node;
      logic [127:0] expected_point;
      if (node >= reference.count) begin
        fail($sformatf("testbench reads node %0d of a tree of %0d", node, reference.count));
        return;
      end
      node_read(node, words);
      expected_node = reference.node_word(node);
      expected_point = reference.point_word(node);
      check((words[0] & node_mask(expected_node)) === expected_node,
            $sformatf("node %0d word %h, expected %h", node, words[0], expected_node));
      check({words[4], words[3], words[2], words[1]} === expected_point,
            $sformatf("node %0d point %h, expected %h", node, {words[4], words[3], words[2], words[1]},
                      expected_point));
    endtask

    task check_counters(string what);
      logic [31:0] counters [5];
      snapshot(counters);
      check(counters[2] == 32'(expect_queries), $sformatf("%s: QUERIES %0d, expected %0d", what, counters[2], expect_queries));
      check(counters[3] == 32'(expect_inserts), $sformatf("%s: INSERTS %0d, expected %0d", what, counters[3], expect_inserts));
      check(counters[4] == 32'(expect_rejects), $sformatf("%s: REJECTS %0d, expected %0d", what, counters[4], expect_rejects));
      check_nodes(what);
      $display("[%0t ps] %s: cycles %0d visits %0d queries %0d inserts %0d rejects %0d", $time, what,
               counters[0], counters[1], counters[2], counters[3], counters[4]);
    endtask

    // NODES after a snapshot taken with no insert in flight
    task check_nodes(string what);
      logic [31:0] nodes;
      ring_read(NODES_REGISTER, nodes);
      check(nodes === 32'(reference.count), $sformatf("%s: NODES %h, expected %0d nodes", what, nodes, reference.count));
    endtask

    // Snapshot a full tree, which must read 0x400 with bits [31:11] at 0
    task check_full_nodes(string what);
      logic [31:0] nodes;
      command(CMD_SNAPSHOT, what);
      ring_read(NODES_REGISTER, nodes);
      check(nodes[31:11] === 21'h0, $sformatf("%s: NODES %h, bits [31:11] not 0", what, nodes));
      check(nodes[10:0] === 11'h400, $sformatf("%s: NODES %h, expected 400 for 1,024 nodes", what, nodes));
    endtask

    // Inserts taken into the reference with status 0 whose result has not
    // come back yet
    function int inserts_unanswered();
      int unanswered;
      unanswered = 0;
      foreach (pending[tag])
        if (pending[tag].op == OP_INSERT &&
            expect_pool[pending[tag].start][RES_DIST_LSB +: DIST_BITS] == STATUS_INSERTED)
          unanswered++;
      return unanswered;
    endfunction

    // Snapshot while inserts may be in flight. NODES must lie between the
    // inserts answered before the command is posted and those taken by the
    // time done is read. With no clear or core reset since the last
    // snapshot, NODES must also rise by exactly as much as INSERTS.
    task snapshot_in_flight(string what, bit same_tree, logic [31:0] last_nodes, logic [31:0] last_inserts,
                            output logic [31:0] nodes, output logic [31:0] inserts);
      logic [31:0] counters [5];
      logic [31:0] status;
      int reads;
      int answered;
      int accepted;

      answered = reference.count - inserts_unanswered();
      ring_write(REG_COMMAND, 32'(CMD_SNAPSHOT));
      command_wait(200, status, reads);
      accepted = reference.count;
      check(status[2:0] == 3'b101, $sformatf("%s: STATUS %h after %0d reads", what, status, reads));
      ring_read_five(REG_CYCLES, counters);
      ring_read(NODES_REGISTER, nodes);
      inserts = counters[3];
      check(nodes >= 32'(answered) && nodes <= 32'(accepted),
            $sformatf("%s: NODES %h, expected %0d to %0d nodes", what, nodes, answered, accepted));
      if (same_tree)
        check(nodes - last_nodes == inserts - last_inserts,
              $sformatf("%s: NODES rose by %0d and INSERTS by %0d since the last snapshot", what,
                        nodes - last_nodes, inserts - last_inserts));
    endtask

    // ------------------------------------------------------------------
    // Traffic generation

    int num_contexts = 0;

    function void push_request(logic [159:0] request);
      req_queue.push_back(request);
    endfunction

    function void push_op(logic [1:0] op, int point [DIMS], longint argument);
      push_request(build_request(op, point, argument));
    endfunction

    typedef enum int {POINTS_FULL, POINTS_SMALL, POINTS_MIXED} point_kind_t;

    function void random_point(point_kind_t kind, output int point [DIMS]);
      int pick;
      for (int d = 0; d < DIMS; d++) begin
        pick = random_below(100);
        if (kind == POINTS_SMALL || (kind == POINTS_MIXED && pick < 45))
          point[d] = random_range(-24, 24);
        else if (kind == POINTS_MIXED && pick < 55)
          point[d] = (pick % 3 == 0) ? -32768 : ((pick % 3 == 1) ? 32767 : 0);
        else
          point[d] = random_coord();
      end
    endfunction

    // Copy a node's point, sometimes one step off in one coordinate, so
    // that distances tie and coordinates equal the split values
    function void near_existing_point(output int point [DIMS]);
      int node;
      int d;
      node = random_below(reference.count);
      for (int k = 0; k < DIMS; k++)
        point[k] = reference.coord[node][k];
      if (chance(50)) begin
        d = random_below(DIMS);
        point[d] = point[d] + (chance(50) ? 1 : -1);
        if (point[d] > 32767)
          point[d] = 32767;
        if (point[d] < -32768)
          point[d] = -32768;
      end
    endfunction

    function longint random_radius(point_kind_t kind);
      int pick;
      pick = random_below(100);
      if (pick < 10)
        return 0;
      if (pick < 12)
        return longint'(NO_POINT) - 1;
      if (kind == POINTS_SMALL)
        return longint'(random_below(1200));
      return longint'(random32()) * longint'(random_below(4) + 1);
    endfunction

    function bit all_quiet();
      return req_queue.size() == 0 && !request_presented && pending.size() == 0;
    endfunction

    task wait_quiet(longint bound_cycles, string what);
      longint start;
      start = core_cycle;
      while (!all_quiet() && core_cycle - start < bound_cycles)
        @(negedge pins.clk);
      check(all_quiet(), $sformatf("%s: %0d requests queued and %0d outstanding after %0d cycles", what,
                                   req_queue.size(), pending.size(), bound_cycles));
      if (!all_quiet()) begin
        foreach (pending[tag])
          $display("  outstanding tag %0d op %0d received %0d", tag, pending[tag].op, pending[tag].received);
      end
    endtask

    task wait_queue_below(int depth);
      while (req_queue.size() > depth)
        @(negedge pins.clk);
    endtask

    task core_cycles(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    task ring_cycles(int count);
      repeat (count) @(negedge pins.ring_clk);
    endtask

    // Read a directed case: op, parent or radius, then six coordinates per line
    logic [63:0] case_words [0:1023];

    task load_case(string path, output int requests);
      for (int i = 0; i < 1024; i++)
        case_words[i] = '1;
      $readmemh(path, case_words);
      requests = 0;
      while (requests < 128 && case_words[requests * 8] != '1)
        requests++;
      check(requests > 0, $sformatf("no requests read from %s", path));
    endtask

    function void push_case(int index);
      int point [DIMS];
      for (int d = 0; d < DIMS; d++)
        point[d] = int'(signed'(case_words[index * 8 + 2 + d][15:0]));
      push_op(case_words[index * 8][1:0], point, longint'(case_words[index * 8 + 1]));
    endfunction

    // Expected results of a directed case: request index, node, distance, last
    logic [63:0] expect_words [0:1023];
    logic [15:0] case_tags [128];

    // ------------------------------------------------------------------
    // Resets

    // Core clock cycles that cover the minimum reset length
    function int core_reset_cycles();
      return int'($ceil(reset_ns / clk_period_ns));
    endfunction

    // Reset inputs change at the drive edge after the rising edge that the
    // task waits for, so the lengths below are whole clock periods.
    task core_reset_pulse(int cycles, bit randomize_stimulus, bit access_at_release);
      int point [DIMS];
      @(posedge pins.clk);
      drive_rst_n = 1'b0;

      // Wait for the ports to close, then forget what the core dropped
      repeat (4) @(posedge pins.clk);
      drop_outstanding();
      if (randomize_stimulus) begin
        core_random_stimulus = 1;
        request_presented = 0;
      end
      repeat (cycles - 5) @(posedge pins.clk);
      core_random_stimulus = 0;
      if (access_at_release && req_queue.size() == 0 && !request_presented) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = -7 * d;
        push_op(OP_INSERT, point, 0);
      end
      @(posedge pins.clk);
      drive_rst_n = 1'b1;
    endtask

    task ring_reset_pulse(int cycles);
      @(posedge pins.ring_clk);
      drive_ring_rst_n = 1'b0;
      repeat (cycles) @(posedge pins.ring_clk);
      drive_ring_rst_n = 1'b1;
    endtask

    // Read a register until the ring answers, after a ring reset
    task ring_read_when_up(logic [9:0] address, output logic [31:0] data);
      bit dropped;
      int tries;
      tries = 0;
      do begin
        ring_read_raw(address, data, dropped);
        tries++;
      end while (dropped && tries < 20);
      check(!dropped, "ring does not answer after reset");
    endtask

    // Set the active contexts and wait for the core to take the new level
    task set_contexts(int contexts, bit enable);
      ring_write(REG_CONTROL, {24'h0, 4'(contexts), 3'b000, enable});
      ring_cycles(4);
    endtask

    // Check the ring and the core after the run's first reset
    task start_up();
      logic [31:0] id;
      logic [31:0] status;
      int reads;

      ring_read_when_up(REG_ID, id);
      check(id === EXPECTED_ID, $sformatf("ID %h, expected %h", id, EXPECTED_ID));
      num_contexts = int'(id[7:0]);
      check(num_contexts >= 4 && num_contexts <= 8, $sformatf("NUM_CONTEXTS %0d outside 4 to 8", num_contexts));
      reads = 0;
      do begin
        ring_read(REG_STATUS, status);
        reads++;
      end while (status[0] !== 1'b1 && reads < 20);
      check(status == 32'h1, $sformatf("STATUS %h after reset", status));
      ring_expect(REG_CONTROL, {24'h0, 4'(num_contexts), 4'h1}, "CONTROL after reset");
      if (num_contexts != 6)
        set_contexts(num_contexts < 6 ? num_contexts : 6, 1);
      $display("[%0t ps] engine up, %0d contexts built, %0d active", $time, num_contexts,
               num_contexts < 6 ? num_contexts : 6);
    endtask

    // ------------------------------------------------------------------
    // Run 1: random traffic against the reference

    task run_random();
      int point [DIMS];
      int total;
      int op_pick;
      longint radius;
      point_kind_t kind;
      logic [31:0] words [5];

      total = 600;
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      request_gap_percent = 30;
      for (int i = 0; i < total; i++) begin
        kind = (i / 350) % 2 == 0 ? POINTS_MIXED : POINTS_SMALL;
        op_pick = random_below(100);
        random_point(kind, point);
        if (reference.count > 0 && chance(15))
          near_existing_point(point);
        if (op_pick < (reference.count < 250 ? 45 : 15))
          push_op(OP_INSERT, point, random_below(reference.count + 3));
        else if (op_pick < 65)
          push_op(OP_NEAREST, point, 0);
        else if (op_pick < 97) begin
          radius = random_radius(kind);
          push_op(OP_RADIUS, point, radius);
        end else
          push_op(OP_RESERVED, point, random32());

        // Let the queue drain now and then, and change the result pressure
        if (i % 50 == 49) begin
          wait_queue_below(8);
          ready_mode = ready_mode_t'(random_below(4));
          ready_percent = random_range(20, 95);
          request_gap_percent = random_below(3) * 20;
        end
        if (i % 400 == 399) begin
          wait_quiet(400000, "random traffic");
          check_counters("random traffic");
          for (int k = 0; k < 3; k++)
            if (reference.count > 0)
              check_node(random_below(reference.count));
        end
      end
      wait_quiet(400000, "random traffic");
      check_counters("random traffic end");
      check(results_checked > 1500, $sformatf("only %0d results checked", results_checked));
      $display("[%0t ps] random traffic: %0d requests, %0d results, tree of %0d nodes", $time,
               requests_accepted, results_checked, reference.count);
    endtask

    // ------------------------------------------------------------------
    // Directed cases from files, checked against their stated results as
    // well as against the reference

    task run_case(string name);
      int requests;
      int expects;
      int position;
      int seen;
      int stated;
      int count_stated;
      string request_path;
      string expect_path;
      logic [63:0] result;

      request_path = {"tests/cases/", name, ".req"};
      expect_path = {"tests/cases/", name, ".exp"};
      load_case(request_path, requests);
      for (int i = 0; i < 1024; i++)
        expect_words[i] = '1;
      $readmemh(expect_path, expect_words);
      expects = 0;
      while (expects < 250 && expect_words[expects * 4] != '1)
        expects++;
      check(expects > 0, $sformatf("no expected results read from %s", expect_path));

      result_log.delete();
      log_results = 1;
      for (int i = 0; i < requests; i++) begin
        push_case(i);
        case_tags[i] = 16'(last_tag);
      end
      wait_quiet(20000, name);
      log_results = 0;

      // Each request's results in order against the stated ones
      seen = 0;
      for (int i = 0; i < requests; i++) begin
        position = 0;
        stated = 0;
        for (int e = 0; e < expects; e++)
          if (int'(expect_words[e * 4]) == i)
            stated++;
        foreach (result_log[k]) begin
          result = result_log[k];
          if (result[RES_TAG_LSB +: TAG_BITS] != case_tags[i])
            continue;
          count_stated = 0;
          for (int e = 0; e < expects; e++) begin
            if (int'(expect_words[e * 4]) != i)
              continue;
            if (count_stated == position)
              check(result[RES_NODE_LSB +: NODE_ID_BITS] == expect_words[e * 4 + 1][9:0] &&
                    result[RES_DIST_LSB +: DIST_BITS] == expect_words[e * 4 + 2][36:0] &&
                    result[0] == expect_words[e * 4 + 3][0],
                    $sformatf("%s request %0d result %0d: %s, stated node %0d dist %0d last %0d", name, i,
                              position, show_result(result), expect_words[e * 4 + 1],
                              expect_words[e * 4 + 2], expect_words[e * 4 + 3]));
            count_stated++;
          end
          position++;
          seen++;
        end
        check(position == stated, $sformatf("%s request %0d: %0d results, %0d stated", name, i, position, stated));
      end
      check(seen == expects, $sformatf("%s: %0d results, %0d stated", name, seen, expects));
      $display("[%0t ps] case %s: %0d requests, %0d stated results seen", $time, name, requests, seen);
    endtask

    // ------------------------------------------------------------------
    // Run 2: radius streams under backpressure, and the visit interval

    task run_radius();
      int point [DIMS];
      int requests;
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];
      longint time_small;
      longint time_all;
      longint visits_small;
      longint visits_all;
      longint accepted_before;
      real interval;

      // Three-node case with six queries at once, results held back
      accepted_before = requests_accepted;
      ready_mode = READY_LOW;
      request_gap_percent = 0;
      fork
        run_case("r1_three_node");
        begin
          while (requests_accepted < accepted_before + 9 && core_cycle < 20000)
            @(negedge pins.clk);
          core_cycles(100);
          ready_mode = READY_RANDOM;
          ready_percent = 40;
        end
      join
      clear_tree("clear after three-node case");

      // Random tree for the stream and interval checks
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < 64; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(20000, "build of 64 nodes");

      // One query alone, so there is no bank contention
      for (int d = 0; d < DIMS; d++)
        point[d] = 32767;
      snapshot(counts_before);
      push_op(OP_RADIUS, point, 0);
      wait_quiet(20000, "small radius");
      time_small = last_complete_cycle - last_accept_cycle;
      snapshot(counts_after);
      visits_small = longint'(counts_after[1] - counts_before[1]);

      snapshot(counts_before);
      push_op(OP_RADIUS, point, longint'(NO_POINT) - 1);
      wait_quiet(20000, "all-hit radius");
      time_all = last_complete_cycle - last_accept_cycle;
      snapshot(counts_after);
      visits_all = longint'(counts_after[1] - counts_before[1]);
      check(visits_all == 64, $sformatf("all-hit radius visited %0d nodes of 64", visits_all));
      interval = visits_all > visits_small ?
                 real'(time_all - time_small) / real'(visits_all - visits_small) : 99.0;
      $display("[%0t ps] radius alone: %0d visits in %0d cycles, %0d visits in %0d cycles", $time,
               visits_small, time_small, visits_all, time_all);
      $display("FIGURE visit_interval_cycles %0.3f", interval);
      check(interval <= 4.0, $sformatf("radius visit interval %0.3f cycles, above 4", interval));

      // Many streams at once with random backpressure
      for (int round = 0; round < 4; round++) begin
        ready_mode = round == 0 ? READY_LOW : READY_RANDOM;
        ready_percent = 15 + 20 * round;
        for (int i = 0; i < 16; i++) begin
          random_point(POINTS_FULL, point);
          push_op(OP_RADIUS, point, i % 6 == 0 ? longint'(NO_POINT) - 1 : longint'(random32()) * 6);
        end
        if (round == 0) begin
          core_cycles(300);
          ready_mode = READY_RANDOM;
        end
        wait_quiet(100000, "radius streams");
      end
      check_counters("radius streams");

      check_radius_visits();
      check_nearest_visits();
    endtask

    // Radius visits against the rounded-bound rule. Each batch holds two
    // queries per context, all with radii in one class of leading-one parity
    // and three mantissa bits, and none with a far child in the gray zone,
    // so the engine must visit exactly the reference's nodes.
    task check_radius_visits();
      int point [DIMS];
      int query_point [DIMS];
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];
      longint radius;
      longint best_radius;
      longint batch_visits;
      longint engine_visits;
      int exponent;
      int gray;
      int band;
      int best_band;
      int sensitive;

      for (int i = 0; i < 64; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(40000, "build for visit bounds");
      set_contexts(num_contexts, 1);
      ready_mode = READY_ALWAYS;

      sensitive = 0;
      snapshot(counts_before);
      for (int class_index = 0; class_index < 16; class_index++) begin
        batch_visits = 0;
        for (int c = 0; c < 2 * num_contexts; c++) begin
          // Pick the candidate with the most far children just past the gray zone
          best_band = -1;
          best_radius = 0;
          for (int attempt = 0; attempt < 60; attempt++) begin
            random_point(POINTS_FULL, point);
            exponent = 16 + 2 * random_below(8) + class_index / 8;
            radius = (longint'(1) << exponent) | (longint'(class_index % 8) << (exponent - 3)) |
                     longint'(random_below(1 << (exponent - 3)));
            void'(reference.radius_profile(point, radius, gray, band));
            if (gray == 0 && band > best_band) begin
              best_band = band;
              best_radius = radius;
              query_point = point;
            end
          end
          if (best_band < 0) begin
            for (int d = 0; d < DIMS; d++)
              query_point[d] = 0;
            best_radius = 0;
            void'(reference.radius_profile(query_point, 0, gray, band));
            best_band = 0;
          end
          if (best_band > 0)
            sensitive++;
          batch_visits += reference.radius_profile(query_point, best_radius, gray, band);
          push_op(OP_RADIUS, query_point, best_radius);
        end
        wait_quiet(20000, "visit-bound batch");
        snapshot(counts_after);
        engine_visits = longint'(counts_after[1] - counts_before[1]);
        check(engine_visits == batch_visits,
              $sformatf("radius class %0d: engine visited %0d nodes, the rounded-bound rule allows exactly %0d",
                        class_index, engine_visits, batch_visits));
        counts_before = counts_after;
      end
      $display("[%0t ps] visit bounds: 16 radius classes, %0d queries on %0d contexts, %0d with far children past the gray zone",
               $time, 32 * num_contexts, num_contexts, sensitive);
      set_contexts(6, 1);
    endtask

    // Nearest visits against the pruning rule. A query alone is granted
    // every four cycles, and one whose grant an insert's read delays by a
    // cycle must visit exactly as many nodes, because the stack also drops
    // the far child pushed in the cycle after its limit code loads.
    task check_nearest_visits();
      int point [DIMS];
      int requests;
      int expected;
      int query_visits;
      int query_tag;
      int late_offset;
      longint query_latency [8];
      longint shortest;
      longint visits_before;
      longint accepted_before;
      longint engine_visits;
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];

      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;

      // Queries one at a time on the tree of this run
      check_nearest_alone(POINTS_FULL, "on a spread tree");

      // Stale-push case in context 0, with the rejected insert taken 0 to 7
      // cycles after the query, so that its descent meets each of the
      // query's grants in turn
      load_case("tests/cases/r2_stale_push.req", requests);
      clear_tree("clear before stale-push case");
      for (int i = 0; i < requests - 2; i++)
        push_case(i);
      wait_quiet(20000, "stale-push tree");
      for (int d = 0; d < DIMS; d++)
        point[d] = int'(signed'(case_words[(requests - 2) * 8 + 2 + d][15:0]));
      query_visits = reference.nearest_visits(point);
      snapshot(counts_before);
      for (int offset = 0; offset < 8; offset++) begin
        visits_before = insert_visits;
        stale_push_pair(requests, offset, query_tag);
        wait_quiet(4000, "stale-push case");
        query_latency[offset] = latency_by_tag.exists(query_tag) ? latency_by_tag[query_tag] : 0;
        expected = query_visits + int'(insert_visits - visits_before);
        snapshot(counts_after);
        engine_visits = longint'(counts_after[1] - counts_before[1]);
        counts_before = counts_after;
        check(engine_visits == longint'(expected),
              $sformatf("stale-push case, insert %0d cycles after the query: %0d visits, the pruning rule gives %0d",
                        offset, engine_visits, expected));
      end

      // The insert delays the query's first grant at one offset and its third
      // four cycles later, and each delay makes the answer a cycle late
      shortest = query_latency[0];
      for (int offset = 1; offset < 8; offset++)
        if (query_latency[offset] < shortest)
          shortest = query_latency[offset];
      late_offset = -1;
      for (int offset = 0; offset < 8; offset++)
        if (query_latency[offset] > shortest)
          late_offset = offset;
      check(late_offset >= 0, "stale-push case: no insert offset delayed the query");

      // The same in every other context, with the contexts below it held on
      // their own results by all-hit radius queries
      set_contexts(num_contexts, 1);
      for (int held = 1; held < num_contexts && late_offset >= 0; held++) begin
        visits_before = insert_visits;
        ready_mode = READY_LOW;
        accepted_before = requests_accepted;
        for (int i = 0; i < held; i++)
          push_op(OP_RADIUS, point, longint'(NO_POINT) - 1);
        while (requests_accepted < accepted_before + held)
          @(negedge pins.clk);
        core_cycles(200);
        stale_push_pair(requests, late_offset, query_tag);
        core_cycles(60);
        ready_mode = READY_ALWAYS;
        wait_quiet(8000, "stale-push case behind held contexts");
        expected = held * reference.count + query_visits + int'(insert_visits - visits_before);
        snapshot(counts_after);
        engine_visits = longint'(counts_after[1] - counts_before[1]);
        counts_before = counts_after;
        check(engine_visits == longint'(expected),
              $sformatf("stale-push case in context %0d: %0d visits, the pruning rule gives %0d", held,
                        engine_visits, expected));
      end
      set_contexts(6, 1);

      // Queries one at a time on a clustered tree, for small limits
      clear_tree("clear before clustered tree");
      for (int i = 0; i < 48; i++) begin
        random_point(POINTS_SMALL, point);
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(20000, "clustered tree");
      check_nearest_alone(POINTS_SMALL, "on a clustered tree");
      $display("[%0t ps] nearest visits: 20 queries alone, the stale-push case at 8 offsets, then at offset %0d in %0d more contexts",
               $time, late_offset, num_contexts - 1);
    endtask

    // Ten nearest queries one at a time, half of them at or next to a node
    task check_nearest_alone(point_kind_t kind, string what);
      int point [DIMS];
      int expected;
      longint engine_visits;
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];

      expected = 0;
      snapshot(counts_before);
      for (int i = 0; i < 10; i++) begin
        if (i % 2 == 0)
          random_point(kind, point);
        else
          near_existing_point(point);
        expected += reference.nearest_visits(point);
        push_op(OP_NEAREST, point, 0);
        wait_quiet(4000, "nearest query alone");
      end
      snapshot(counts_after);
      engine_visits = longint'(counts_after[1] - counts_before[1]);
      check(engine_visits == longint'(expected),
            $sformatf("nearest queries alone %s: engine visited %0d nodes, the pruning rule gives %0d", what,
                      engine_visits, expected));
    endtask

    // Offer the stale-push query, then the insert a number of cycles after
    // the query is taken
    task stale_push_pair(int requests, int offset, output int query_tag);
      longint accepted_before;
      accepted_before = requests_accepted;
      push_case(requests - 2);
      query_tag = last_tag;
      while (requests_accepted == accepted_before)
        @(negedge pins.clk);
      core_cycles(offset);
      push_case(requests - 1);
    endtask

    // ------------------------------------------------------------------
    // Run 3: result handshake patterns

    task run_ready();
      int point [DIMS];
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < 120; i++) begin
        random_point(POINTS_SMALL, point);
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(40000, "build of 120 nodes");

      for (int pattern = 0; pattern < 5; pattern++) begin
        case (pattern)
          0: ready_mode = READY_1010;
          1: ready_mode = READY_1100;
          2: begin ready_mode = READY_RANDOM; ready_percent = 50; end
          3: begin ready_mode = READY_RANDOM; ready_percent = 10; end
          default: begin ready_mode = READY_RANDOM; ready_percent = 90; end
        endcase
        request_gap_percent = pattern == 4 ? 40 : 0;
        for (int i = 0; i < 60; i++) begin
          random_point(POINTS_SMALL, point);
          case (i % 4)
            0: push_op(OP_NEAREST, point, 0);
            1: push_op(OP_RADIUS, point, longint'(random_below(600)));
            2: push_op(OP_RADIUS, point, longint'(random_below(60)));
            default: push_op(i % 8 == 3 ? OP_INSERT : OP_NEAREST, point, 0);
          endcase
        end
        wait_quiet(100000, $sformatf("ready pattern %0d", pattern));
        $display("[%0t ps] ready pattern %0d done, %0d results so far", $time, pattern, results_checked);
      end
      check_counters("ready patterns");
    endtask

    // ------------------------------------------------------------------
    // Run 4: insert statuses and the parent field

    task run_insert();
      int point [DIMS];
      int insert_tags [$];
      longint alone_latency;
      int tag;
      longint worst_latency = 0;
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];
      longint visits_before;
      int attempts;
      longint start_cycle;

      // Parent field is stored, never used to place the node
      run_case("r4_parent");
      check_node(0);
      check_node(1);
      check_node(2);

      // Reserved op, and parent at or above the count
      for (int d = 0; d < DIMS; d++)
        point[d] = d;
      push_op(OP_RESERVED, point, 0);
      push_op(OP_INSERT, point, reference.count);
      push_op(OP_INSERT, point, 1023);
      push_op(OP_INSERT, point, reference.count - 1);
      wait_quiet(4000, "parent statuses");
      check_counters("statuses");

      // Chain of 33 equal-coordinate points
      clear_tree("clear before chain");
      snapshot(counts_before);
      visits_before = insert_visits;
      run_case("r7_chain");
      snapshot(counts_after);
      check(longint'(counts_after[1] - counts_before[1]) == insert_visits - visits_before,
            $sformatf("chain visits %0d, expected %0d", counts_after[1] - counts_before[1], insert_visits - visits_before));
      check_nodes("chain");
      check_node(31);
      check_node(30);

      // Hang a leaf off every level of the chain: equal to the chain's point
      // except one below it in that level's split dimension, so it goes right
      // down to its level and left there
      for (int k = 0; k < MAX_DEPTH; k++) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = k;
        point[k % DIMS] = k - 1;
        push_op(OP_INSERT, point, k);
      end
      wait_quiet(20000, "leaves on the chain");
      check(reference.count == 2 * MAX_DEPTH + 1, $sformatf("chain with leaves holds %0d nodes", reference.count));

      // Search from the far end, one far child pushed per level, starting
      // with an all-ones radius in every context
      set_contexts(num_contexts, 1);
      for (int i = 0; i < num_contexts; i++) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = 50 + i;
        push_op(OP_RADIUS, point, longint'(NO_POINT) - 1);
      end
      for (int i = 0; i < 2 * DIMS; i++) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = 40 + i;
        if (i % 3 == 2)
          push_op(OP_NEAREST, point, 0);
        else
          push_op(OP_RADIUS, point, i % 3 == 0 ? longint'(NO_POINT) - 1 : longint'(random_below(20000)));
      end
      wait_quiet(20000, "searches down the chain");
      set_contexts(6, 1);
      check_node(0);
      check_node(MAX_DEPTH + 1);

      // Empty tree answers, and the first insert keeps any parent field
      clear_tree("clear before random inserts");
      for (int d = 0; d < DIMS; d++)
        point[d] = -d;
      push_op(OP_NEAREST, point, 0);
      push_op(OP_RADIUS, point, longint'(NO_POINT) - 1);
      push_op(OP_INSERT, point, 1023);
      wait_quiet(4000, "empty tree");
      check_node(0);

      // Random inserts with random parent fields, up to a full tree
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      attempts = 0;
      while (reference.count < MAX_NODES && attempts < 3000) begin
        random_point(attempts % 2 == 0 ? POINTS_FULL : POINTS_MIXED, point);
        if (reference.count > 0 && chance(5))
          near_existing_point(point);
        push_op(OP_INSERT, point, chance(85) ? random_below(reference.count + 1) : random_below(1024));
        if (attempts % 5 == 0) begin
          random_point(POINTS_FULL, point);
          push_op(OP_NEAREST, point, 0);
        end
        attempts++;
        wait_queue_below(2);
      end
      wait_quiet(60000, "random inserts");
      check(reference.count == MAX_NODES, $sformatf("tree holds %0d nodes", reference.count));

      // Full tree: full before parent, reserved before full
      push_op(OP_INSERT, point, 0);
      push_op(OP_INSERT, point, 1023);
      push_op(OP_RESERVED, point, 0);
      for (int i = 0; i < 6; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_NEAREST, point, 0);
      end
      wait_quiet(60000, "full tree");
      check_full_nodes("full tree");
      check_counters("full tree");

      // A rejected insert alone, with res_ready held high
      ready_mode = READY_ALWAYS;
      push_op(OP_INSERT, point, 0);
      tag = last_tag;
      wait_quiet(4000, "rejected insert alone");
      alone_latency = latency_by_tag.exists(tag) ? latency_by_tag[tag] : 0;
      check(alone_latency > 0, "rejected insert alone not answered");

      // Radius over the whole full tree from every context, so that the
      // deepest stack entries hold far children
      set_contexts(num_contexts, 1);
      for (int i = 0; i < num_contexts; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_RADIUS, point, longint'(NO_POINT) - 1);
      end

      // Rejected inserts while every context streams hits. The insert
      // unit's slot is empty when its result comes, so the result waits at
      // most one turn of the other slots, one cycle for each context.
      core_cycles(300);
      insert_tags.delete();
      for (int i = 0; i < 6; i++) begin
        push_op(OP_INSERT, point, 0);
        insert_tags.push_back(last_tag);
        core_cycles(400);
      end
      foreach (insert_tags[i]) begin
        check(latency_by_tag.exists(insert_tags[i]), $sformatf("insert %0d under radius streams not answered", i));
        if (latency_by_tag.exists(insert_tags[i])) begin
          worst_latency = latency_by_tag[insert_tags[i]] > worst_latency ? latency_by_tag[insert_tags[i]] : worst_latency;
          check(latency_by_tag[insert_tags[i]] <= alone_latency + num_contexts,
                $sformatf("insert %0d answered %0d cycles after acceptance under radius streams, %0d alone, so it waited more than %0d cycles at the merger",
                          i, latency_by_tag[insert_tags[i]], alone_latency, num_contexts));
        end
      end
      $display("[%0t ps] rejected inserts under %0d radius streams: worst latency %0d cycles, %0d alone", $time,
               num_contexts, worst_latency, alone_latency);

      // Rejected inserts back to back under the same streams. The insert
      // unit's slot refills as soon as it is written, which keeps every
      // merger slot full for a while.
      start_cycle = core_cycle;
      for (int i = 0; i < 12; i++)
        push_op(OP_INSERT, point, 0);
      tag = last_tag;
      while (!latency_by_tag.exists(tag) && core_cycle - start_cycle < 4000)
        @(negedge pins.clk);
      check(latency_by_tag.exists(tag), "rejected inserts back to back not answered");

      for (int i = num_contexts; i < 2 * DIMS; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_RADIUS, point, longint'(NO_POINT) - 1);
      end
      wait_quiet(200000, "radius over the full tree");
      check_full_nodes("full tree after rejected inserts");
      check_counters("full tree after rejected inserts");
      set_contexts(6, 1);
      for (int i = 0; i < 6; i++)
        check_node(random_below(MAX_NODES));
      check_node(MAX_NODES - 1);
    endtask

    // ------------------------------------------------------------------
    // Run 5: clear under traffic and across an insert

    // A clear waits for the searches in flight to drain. A search of all
    // 1,024 nodes at one visit every four cycles takes about 3.6 us, and the
    // bound leaves room for result backpressure.
    localparam int CLEAR_BOUND_NS = 20000;

    task run_clear();
      int point [DIMS];
      logic [31:0] status;
      int reads;
      realtime clear_start;
      realtime clear_time;
      int stop_traffic;
      int sweep_alt;
      int sweep_primary;
      int tag;
      logic [31:0] nodes;
      logic [31:0] inserts;

      // Build a tree, then keep queries and inserts flowing
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      for (int i = 0; i < 200; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(100000, "build of 200 nodes");

      for (int round = 0; round < 3; round++) begin
        stop_traffic = 0;
        fork
          begin
            while (!stop_traffic) begin
              if (req_queue.size() < 6) begin
                random_point(POINTS_FULL, point);
                if (!alt_empty_window && chance(20))
                  push_op(OP_INSERT, point, 0);
                else
                  push_op(chance(80) ? OP_NEAREST : OP_RADIUS, point, longint'(random32()) * 4);
              end
              @(negedge pins.clk);
            end
          end
          begin
            core_cycles(1000);

            // Hold inserts back, and let every request taken before the window
            // finish, so that only requests with both answers can meet the clear
            alt_empty_window = 1;
            first_empty_index = 64'h7FFF_FFFF_FFFF_FFFF;
            last_old_index = -1;
            while (has_insert_queued() || has_request_with_one_answer())
              @(negedge pins.clk);
            clear_start = $realtime;
            ring_write(REG_COMMAND, CMD_CLEAR);
            command_wait(2000, status, reads);
            clear_time = $realtime - clear_start;
            check(status[2:0] == 3'b101, $sformatf("clear under traffic: STATUS %h", status));
            check(clear_time <= real'(CLEAR_BOUND_NS),
                  $sformatf("clear under traffic took %0.1f ns, bound %0d ns", clear_time, CLEAR_BOUND_NS));
            $display("[%0t ps] clear under traffic done in %0.1f ns", $time, clear_time);

            // Everything accepted from here on is dispatched after the clear
            reference.clear();

            // Only queries are in flight yet, so the tree must count 0 nodes
            snapshot_in_flight($sformatf("snapshot after clear %0d", round), 0, nodes, inserts, nodes, inserts);
            alt_empty_window = 0;
            core_cycles(800);

            // Count the inserts after the clear with more still flowing
            snapshot_in_flight($sformatf("snapshot under traffic after clear %0d", round), 1, nodes, inserts,
                               nodes, inserts);
            stop_traffic = 1;
          end
        join
        wait_quiet(100000, "traffic around clear");
        $display("[%0t ps] around clear %0d: last request on the old tree %0d, first on the empty tree %0d",
                 $time, round, last_old_index, first_empty_index);
        check(last_old_index < first_empty_index,
              $sformatf("request %0d saw the old tree after request %0d saw the empty one", last_old_index,
                        first_empty_index));
      end
      check_counters("clear under traffic");

      // Sweep an insert across the clear
      ready_mode = READY_ALWAYS;
      sweep_alt = 0;
      sweep_primary = 0;
      for (int offset = 10; offset < 80; offset++) begin
        clear_tree("clear before sweep point");
        for (int i = 0; i < 3; i++) begin
          for (int d = 0; d < DIMS; d++)
            point[d] = (i + 1) * 100 * (d % 2 == 0 ? 1 : -1);
          push_op(OP_INSERT, point, 0);
        end
        wait_quiet(2000, "sweep setup");

        for (int d = 0; d < DIMS; d++)
          point[d] = 7 - d;
        @(negedge pins.ring_clk);
        #1;
        alt_empty_window = 1;
        fork
          begin
            repeat (3) @(negedge pins.ring_clk);
            #1;
            void'(ring_post(make_flit(1, drive_ring_station, REG_COMMAND, CMD_CLEAR)));
          end
          begin
            repeat (offset) @(negedge pins.clk);
            push_op(OP_INSERT, point, 0);
            tag = last_tag;
          end
        join
        wait_quiet(4000, "sweep insert");
        command_wait(200, status, reads);
        check(status[2:0] == 3'b101, $sformatf("sweep %0d: STATUS %h", offset, status));
        alt_empty_window = 0;

        // The insert either came before the clear or after it
        reference.clear();
        if (resolved_alt.exists(tag) && resolved_alt[tag] == 1) begin
          sweep_alt++;
          void'(reference.insert(point, 0, reads, reads));
        end else begin
          sweep_primary++;
        end
        for (int d = 0; d < DIMS; d++)
          point[d] = 5;
        push_op(OP_NEAREST, point, 0);
        push_op(OP_INSERT, point, 0);
        push_op(OP_NEAREST, point, 0);
        wait_quiet(4000, "sweep check");
        if (offset % 4 == 0)
          check_node(0);
      end
      $display("[%0t ps] insert sweep: %0d inserts before the clear, %0d after", $time, sweep_primary, sweep_alt);
      check(sweep_alt > 0 && sweep_primary > 0, "insert sweep did not cover both sides of the clear");

      // Rebuild a small tree and read it back
      clear_tree("clear before rebuild");
      for (int i = 0; i < 20; i++) begin
        random_point(POINTS_SMALL, point);
        push_op(OP_INSERT, point, i > 0 ? i - 1 : 1023);
        random_point(POINTS_SMALL, point);
        push_op(OP_NEAREST, point, 0);
      end
      wait_quiet(20000, "rebuild");
      for (int n = 0; n < 20; n++)
        check_node(n);

      check_held_queries();
    endtask

    // Build a chain along the diagonal. A query from far above visits it in
    // id order with the right child as the near child at every node.
    task build_diagonal_chain(int nodes);
      int point [DIMS];
      for (int k = 0; k < nodes; k++) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = 10 * k;
        push_op(OP_INSERT, point, k > 0 ? k - 1 : 0);
      end
      wait_quiet(8000, "diagonal chain");
    endtask

    // Radius queries held by a full result path, against inserts and clears
    task check_held_queries();
      int point [DIMS];
      int query [DIMS];
      logic [31:0] status;
      int reads;
      realtime clear_start;
      realtime clear_time;
      int held_tag;

      clear_tree("clear before held queries");
      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;
      set_contexts(num_contexts, 1);
      build_diagonal_chain(20);

      // Fill the FIFO and the result slots, then let one more query stall
      // on its own result entries a few nodes into the chain
      ready_mode = READY_LOW;
      for (int d = 0; d < DIMS; d++)
        query[d] = 1000;
      for (int i = 0; i < 3; i++) begin
        push_op(OP_RADIUS, query, longint'(NO_POINT) - 1);
        core_cycles(150);
      end
      held_tag = last_tag;

      // Attach two nodes below the last chain node, on the held query's
      // near and far sides. Neither is visible to it.
      for (int d = 0; d < DIMS; d++)
        point[d] = 200;
      push_op(OP_INSERT, point, 19);
      point[19 % DIMS] = 189;
      for (int d = 0; d < DIMS; d++)
        if (d != 19 % DIMS)
          point[d] = 190;
      push_op(OP_INSERT, point, 19);
      core_cycles(200);
      check_node(19);
      check_node(21);

      // Clear while the query is held. The core stops dispatch and waits for
      // the contexts, so the clear stays busy until the results drain.
      ring_write(REG_COMMAND, CMD_CLEAR);
      for (int i = 0; i < 6; i++) begin
        ring_read(REG_STATUS, status);
        check(status[2:0] == 3'b011, $sformatf("clear against a held query: STATUS %h while results are held", status));
      end

      // Queue inserts behind the clear, which the core has taken by now
      reference.clear();
      for (int k = 0; k < 2; k++) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = -5 * k - d;
        push_op(OP_INSERT, point, 0);
      end
      core_cycles(300);
      ring_read(REG_STATUS, status);
      check(status[2:0] == 3'b011, $sformatf("clear against a held query: STATUS %h later", status));
      check(pending.exists(held_tag), "held query finished while the result port was closed");

      clear_start = $realtime;
      ready_mode = READY_ALWAYS;
      command_wait(2000, status, reads);
      clear_time = $realtime - clear_start;
      check(status[2:0] == 3'b101, $sformatf("clear against a held query: STATUS %h", status));
      wait_quiet(20000, "held queries");
      $display("[%0t ps] clear against held queries done %0.1f ns after the port opened", $time, clear_time);
      check_node(0);
      check_node(1);

      // Fill the request queue with queries behind held contexts, then clear. The clear must not wait for the queue, and the queued
      // queries may fall on either side of it.
      build_diagonal_chain(20);
      ready_mode = READY_LOW;
      for (int i = 0; i < num_contexts; i++) begin
        query[0] = 1000 + i;
        push_op(OP_RADIUS, query, longint'(NO_POINT) - 1);
      end
      core_cycles(300);
      alt_empty_window = 1;
      first_empty_index = 64'h7FFF_FFFF_FFFF_FFFF;
      last_old_index = -1;
      for (int i = 0; i < 3; i++) begin
        query[0] = 2000 + i;
        push_op(i == 1 ? OP_NEAREST : OP_RADIUS, query, longint'(NO_POINT) - 1);
      end
      core_cycles(100);
      check(req_queue.size() == 0 && request_presented && pins.req_ready === 1'b0,
            "request queue not full behind held contexts");
      ring_write(REG_COMMAND, CMD_CLEAR);
      ring_cycles(4);
      ring_read(REG_STATUS, status);
      check(status[2:0] == 3'b011, $sformatf("clear against a full queue: STATUS %h while results are held", status));

      clear_start = $realtime;
      ready_mode = READY_ALWAYS;
      command_wait(2000, status, reads);
      clear_time = $realtime - clear_start;
      check(status[2:0] == 3'b101, $sformatf("clear against a full queue: STATUS %h", status));
      check(clear_time <= real'(CLEAR_BOUND_NS),
            $sformatf("clear against a full queue took %0.1f ns, bound %0d ns", clear_time, CLEAR_BOUND_NS));
      reference.clear();
      wait_quiet(20000, "queue behind a clear");
      alt_empty_window = 0;
      check(last_old_index < first_empty_index,
            $sformatf("request %0d saw the old tree after request %0d saw the empty one", last_old_index,
                      first_empty_index));
      $display("[%0t ps] clear against a full queue done in %0.1f ns", $time, clear_time);
      set_contexts(6, 1);
    endtask

    function bit has_request_with_one_answer();
      foreach (pending[tag])
        if (!pending[tag].alt_ok)
          return 1;
      return 0;
    endfunction

    function bit has_insert_queued();
      foreach (req_queue[i])
        if (req_queue[i][REQ_OP_LSB +: 2] == OP_INSERT)
          return 1;
      if (request_presented && drive_req_data[REQ_OP_LSB +: 2] == OP_INSERT)
        return 1;
      foreach (pending[tag])
        if (pending[tag].op == OP_INSERT)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------
    // Run 6: resets

    task build_small_tree(int nodes);
      int point [DIMS];
      for (int i = 0; i < nodes; i++) begin
        for (int d = 0; d < DIMS; d++)
          point[d] = (i * 37 + d * 11) % 200 - 100;
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(4000, "small tree");
    endtask

    bit traffic_stop = 0;

    task keep_traffic(bit with_inserts);
      int point [DIMS];
      while (!traffic_stop) begin
        if (req_queue.size() < 4) begin
          random_point(POINTS_SMALL, point);
          if (with_inserts && chance(25) && reference.count < 900)
            push_op(OP_INSERT, point, 0);
          else
            push_op(chance(70) ? OP_NEAREST : OP_RADIUS, point, longint'(random_below(400)));
        end
        @(negedge pins.clk);
      end
    endtask

    // The request held across the release must be taken as soon as the
    // port opens and no sooner: three edges of synchronizer and port stage,
    // then the ready flop.
    task check_first_access(string what, int earliest = 5, int latest = 6);
      while (applied_rst_n !== 1'b1)
        @(negedge pins.clk);
      while (first_accept_after_release < 0 && core_cycle - core_release_cycle < 40)
        @(negedge pins.clk);
      check(first_accept_after_release >= 0, $sformatf("%s: no request taken within 40 cycles of release", what));
      $display("[%0t ps] %s: first request taken %0d cycles after release", $time, what,
               first_accept_after_release - core_release_cycle);
      check(first_accept_after_release - core_release_cycle >= earliest,
            $sformatf("%s: request taken %0d cycles after release, before the synchronizer let go", what,
                      first_accept_after_release - core_release_cycle));
      check(first_accept_after_release - core_release_cycle <= latest,
            $sformatf("%s: first request taken %0d cycles after release", what,
                      first_accept_after_release - core_release_cycle));
      wait_quiet(4000, what);
    endtask

    // Insert into the emptied tree
    task restart_tree(string what);
      int point [DIMS];
      for (int d = 0; d < DIMS; d++)
        point[d] = 3 * d;
      push_op(OP_INSERT, point, 777);
      wait_quiet(4000, what);
    endtask

    task check_ring_reset_values(string what);
      logic [31:0] data;
      logic [31:0] words [5];
      logic [31:0] counters [5];
      int reads;
      reads = 0;
      do begin
        ring_read_when_up(REG_STATUS, data);
        reads++;
      end while (data[0] !== 1'b1 && reads < 10);
      check(data == 32'h1, $sformatf("%s: STATUS %h", what, data));
      ring_expect(REG_CONTROL, {24'h0, 4'(num_contexts), 4'h1}, what);
      ring_expect(REG_COMMAND, 32'h0, what);
      ring_expect(REG_NODE_ADDR, 32'h0, what);
      ring_read_five(REG_NODE_DATA0, words);
      ring_read_five(REG_CYCLES, counters);
      for (int i = 0; i < 5; i++) begin
        check(words[i] === 32'h0, $sformatf("%s: NODE_DATA%0d reads %h, expected 0", what, i, words[i]));
        check(counters[i] === 32'h0, $sformatf("%s: counter %0d reads %h, expected 0", what, i, counters[i]));
      end
      ring_read(NODES_REGISTER, data);
      check(data === 32'h0, $sformatf("%s: NODES reads %h, expected 0", what, data));
    endtask

    // Both resets with test_mode high, where they follow their pins. The
    // port checks at each edge then close the ports exactly one edge after
    // the pin falls and keep every ring flit outside the low edges.
    task check_bypassed_resets();
      int point [DIMS];
      int first_id;
      int dropped_count;
      int reads;
      logic [31:0] status;
      logic [47:0] response;
      bit dropped;
      logic [31:0] kept_nodes;

      wait_quiet(4000, "before test mode");
      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;
      @(posedge pins.clk);
      drive_test_mode = 1'b1;
      core_cycles(20);
      build_small_tree(5);
      check_node(1);
      check_counters("before core reset in test mode");
      kept_nodes = 32'(reference.count);
      core_cycles(4);
      check(pins.req_ready === 1'b1, "req_ready low on an idle engine in test mode");

      // Reset the core, the request port opening one edge after release
      core_reset_pulse(core_reset_cycles(), 0, 1);
      check_first_access("core reset in test mode", 1, 2);

      // The ring sees the core reset through its own synchronizer, and
      // ignores a command until STATUS[0] is back
      reads = 0;
      do begin
        ring_read(REG_STATUS, status);
        reads++;
      end while (status[0] !== 1'b1 && reads < 10);
      check(status[0] === 1'b1, "STATUS[0] still low after a core reset in test mode");
      ring_expect(NODES_REGISTER, kept_nodes, "NODES across core reset in test mode");
      check_counters("after core reset in test mode");
      ring_expect(REG_CONTROL, 32'h61, "CONTROL across core reset in test mode");

      // Ring reset with a flit in every cycle across it
      first_id = ring_next_id;
      for (int i = 0; i < 16; i++)
        void'(ring_post(make_flit(0, drive_ring_station, REG_ID, 32'h0)));
      ring_cycles(3);
      ring_reset_pulse(8);
      dropped_count = 0;
      for (int i = 0; i < 16; i++) begin
        ring_wait(first_id + i, response, dropped);
        if (dropped)
          dropped_count++;
      end
      check(dropped_count == 8, $sformatf("test mode ring reset of 8 cycles dropped %0d flits", dropped_count));
      check_ring_reset_values("ring reset in test mode");
      set_contexts(6, 1);

      // Traffic after both resets, then back to function mode
      for (int d = 0; d < DIMS; d++)
        point[d] = 3 * d;
      push_op(OP_NEAREST, point, 0);
      push_op(OP_INSERT, point, 0);
      push_op(OP_NEAREST, point, 0);
      wait_quiet(4000, "traffic in test mode");
      @(posedge pins.clk);
      drive_test_mode = 1'b0;
      core_cycles(20);
      $display("[%0t ps] resets in test mode done", $time);
    endtask

    // Even or odd points of a sweep, by the tens digit of the seed
    function int sweep_parity();
      return (seed / 10) % 2;
    endfunction

    task run_reset();
      int point [DIMS];
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] words [5];
      logic [31:0] expected_node;
      logic [127:0] expected_point;
      int reads;
      int saw_down;
      int completed;
      int cancelled;
      int taken;
      int not_taken;
      int tag;
      int ring_first_id;
      int command_id;
      bit dropped;
      logic [47:0] response;
      logic [31:0] nodes;
      logic [31:0] inserts;
      logic [31:0] kept_nodes;

      // Core reset alone in mid-traffic, ring registers kept
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      request_gap_percent = 10;
      build_small_tree(60);
      ring_write(REG_NODE_ADDR, 32'h155);
      set_contexts(5, 1);
      traffic_stop = 0;
      saw_down = 0;
      fork
        keep_traffic(1);
        begin
          core_cycles(300);
          fork
            core_reset_pulse(core_reset_cycles(), 0, 1);
            begin
              ring_cycles(2);
              repeat (6) begin
                ring_read(REG_STATUS, status);
                if (status[0] === 1'b0)
                  saw_down++;
              end
            end
          join
          traffic_stop = 1;
        end
      join
      req_queue.delete();
      check(saw_down > 0, "STATUS never showed the core in reset");
      check_first_access("core reset alone");
      ring_expect(REG_CONTROL, 32'h51, "CONTROL across core reset");
      ring_expect(REG_NODE_ADDR, 32'h155, "NODE_ADDR across core reset");
      ring_expect(NODES_REGISTER, 32'h0, "NODES across core reset, no snapshot yet");
      ring_read(REG_STATUS, status);
      check(status == 32'h1, $sformatf("STATUS %h after core reset", status));
      check_counters("after core reset");
      set_contexts(6, 1);

      // Ring reset alone in mid-traffic, core tree and traffic kept
      build_small_tree(40);
      ring_read(REG_CYCLES + 10'd3, inserts);
      ring_read(NODES_REGISTER, nodes);
      traffic_stop = 0;
      fork
        keep_traffic(1);
        begin
          core_cycles(200);
          snapshot_in_flight("snapshot before ring reset", 1, nodes, inserts, nodes, inserts);
          ring_reset_pulse(8);

          // Offer a flit in every ring cycle from the release on
          ring_first_id = ring_next_id;
          for (int i = 0; i < 8; i++)
            void'(ring_post(make_flit(0, drive_ring_station, REG_ID, 32'h0)));
          ring_cycles(10);
          for (int i = 0; i < 8; i++) begin
            ring_wait(ring_first_id + i, response, dropped);
            if (i >= 4)
              check(!dropped, $sformatf("ring flit %0d cycles after release dropped", i));
          end
          check_ring_reset_values("ring reset alone");
          core_cycles(300);
          traffic_stop = 1;
        end
      join
      wait_quiet(40000, "traffic across ring reset");
      set_contexts(6, 1);
      ring_expect(NODES_REGISTER, 32'h0, "NODES after ring reset, before the next snapshot");
      check_counters("after ring reset");
      for (int n = 0; n < 4; n++)
        check_node(n);

      // Both resets together at the minimum length, stimulus random meanwhile
      traffic_stop = 0;
      fork
        keep_traffic(1);
        begin
          core_cycles(150);
          traffic_stop = 1;
        end
      join
      fork
        core_reset_pulse(core_reset_cycles(), 1, 1);
        begin
          repeat (4) @(posedge pins.clk);
          ring_reset_pulse(8);
        end
      join
      req_queue.delete();
      check_first_access("both resets");
      check_ring_reset_values("both resets");
      set_contexts(6, 1);

      // Core reset in every other core cycle of a node read and of a clear.
      // The two reset runs take the even and the odd cycles.
      completed = 0;
      cancelled = 0;
      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;
      kept_nodes = 32'h0;
      for (int offset = sweep_parity(); offset < 64; offset += 2) begin
        build_small_tree(3);
        if (offset % 4 < 2)
          node_read(1, words);
        ring_write(REG_NODE_ADDR, 32'd2);
        expected_node = reference.node_word(2);
        expected_point = reference.point_word(2);
        @(negedge pins.ring_clk);
        #1;
        fork
          begin
            repeat (1) @(negedge pins.ring_clk);
            #1;
            void'(ring_post(make_flit(1, drive_ring_station, REG_COMMAND, offset % 4 < 2 ? CMD_NODE_READ : CMD_CLEAR)));
          end
          begin
            repeat (10 + offset) @(negedge pins.clk);
            core_reset_pulse(core_reset_cycles(), 0, 0);
          end
        join
        ring_cycles(6);
        command_wait(40, status, reads);
        check(status[1] == 1'b0, $sformatf("core reset sweep %0d: STATUS %h still busy", offset, status));
        if (status[2]) begin
          completed++;
          if (offset % 4 < 2) begin
            ring_read_five(REG_NODE_DATA0, words);
            check(words[0] === expected_node && {words[4], words[3], words[2], words[1]} === expected_point,
                  $sformatf("core reset sweep %0d: node read marked done with %h %h", offset, words[0],
                            {words[4], words[3], words[2], words[1]}));
          end
        end else begin
          cancelled++;
        end

        // Nothing may complete later, and the command must not run again
        restart_tree("core reset sweep");
        build_small_tree(2);
        ring_cycles(8);
        for (int i = 0; i < 3; i++) begin
          ring_read(REG_STATUS, data);
          check(data == status, $sformatf("core reset sweep %0d: STATUS moved from %h to %h", offset, status, data));
        end
        push_op(OP_NEAREST, point, 0);
        push_op(OP_INSERT, point, 0);
        wait_quiet(4000, "core reset sweep check");

        // NODES keeps the last snapshot's count across the core reset
        ring_expect(NODES_REGISTER, kept_nodes, $sformatf("core reset sweep %0d: NODES before the next snapshot", offset));
        command(CMD_SNAPSHOT, "snapshot after core reset sweep point");
        check_nodes($sformatf("core reset sweep %0d", offset));
        kept_nodes = 32'(reference.count);
      end
      $display("[%0t ps] core reset sweep: %0d commands completed, %0d cancelled", $time, completed, cancelled);
      check(completed > 0 && cancelled > 0, "core reset sweep did not cover both outcomes");

      // Ring reset in each ring cycle of a clear and of a node read, the
      // points shared between the two reset runs as above
      taken = 0;
      not_taken = 0;
      for (int offset = sweep_parity(); offset < 30; offset += 2) begin
        // End with a clear, so that a replay of the last command after the
        // reset would empty the tree
        if (offset % 3 == 2)
          node_read(0, words);
        clear_tree("clear before ring reset point");
        build_small_tree(3);
        @(negedge pins.ring_clk);
        #1;
        alt_empty_window = 1;
        fork
          begin
            repeat (4) @(negedge pins.ring_clk);
            #1;
            command_id = ring_post(make_flit(1, drive_ring_station, REG_COMMAND,
                                             offset % 3 == 2 ? CMD_NODE_READ : CMD_CLEAR));
          end
          begin
            repeat (offset / 3) @(negedge pins.ring_clk);
            ring_reset_pulse(8);
          end
        join
        ring_wait(command_id, response, dropped);
        check_ring_reset_values($sformatf("ring reset sweep %0d", offset));
        set_contexts(6, 1);

        // The clear is taken exactly once or not at all
        ring_cycles(8);
        for (int d = 0; d < DIMS; d++)
          point[d] = 9 + d;
        push_op(OP_INSERT, point, 0);
        tag = last_tag;
        wait_quiet(4000, "ring reset sweep insert");
        alt_empty_window = 0;
        if (resolved_alt.exists(tag) && resolved_alt[tag] == 1) begin
          taken++;
          check(offset % 3 != 2, $sformatf("ring reset sweep %0d: a node read cleared the tree", offset));
          check(!dropped, $sformatf("ring reset sweep %0d: tree cleared although the command was dropped", offset));
          reference.clear();
          void'(reference.insert(point, 0, reads, reads));
        end else begin
          not_taken++;
        end
        ring_cycles(20);
        for (int i = 0; i < 3; i++) begin
          ring_read(REG_STATUS, data);
          check(data == 32'h1, $sformatf("ring reset sweep %0d: STATUS %h later", offset, data));
        end
        ring_read_five(REG_NODE_DATA0, words);
        for (int i = 0; i < 5; i++)
          check(words[i] === 32'h0, $sformatf("ring reset sweep %0d: NODE_DATA%0d reads %h later", offset, i, words[i]));
        push_op(OP_NEAREST, point, 0);
        push_op(OP_INSERT, point, 0);
        wait_quiet(4000, "ring reset sweep check");
      end
      $display("[%0t ps] ring reset sweep: %0d clears taken, %0d not taken", $time, taken, not_taken);
      check(taken > 0 && not_taken > 0, "ring reset sweep did not cover both outcomes");

      check_bypassed_resets();
    endtask

    // ------------------------------------------------------------------
    // Run 7: ring registers and flits

    task run_ring();
      logic [31:0] data;
      logic [31:0] first [5];
      logic [31:0] second [5];
      logic [47:0] flit;
      logic [47:0] response;
      int ids [$];
      int point [DIMS];
      bit dropped;
      realtime time_first;
      realtime time_second;
      longint expected_cycles;
      longint visits_before;
      logic [9:0] unmapped [8];
      int reads;
      logic [31:0] expected_word;
      logic [127:0] expected_low;
      logic [31:0] nodes;
      logic [31:0] inserts;
      int count_before;
      int with_insert;
      int without_insert;

      // Identification and CONTROL
      ring_expect(REG_CONTROL, {24'h0, 4'(num_contexts < 6 ? num_contexts : 6), 4'h1}, "CONTROL after set");
      ring_write(REG_CONTROL, 32'hFFFF_FFFF);
      ring_expect(REG_CONTROL, 32'h0000_00F1, "CONTROL all ones");
      ring_write(REG_CONTROL, 32'h0000_0F0E);
      ring_expect(REG_CONTROL, 32'h0000_0000, "CONTROL other bits");
      ring_write(REG_ID, 32'h0);
      ring_read(REG_ID, data);
      check(data === EXPECTED_ID, $sformatf("ID written: reads %h, expected %h", data, EXPECTED_ID));

      // Disabled engine takes no request
      for (int d = 0; d < DIMS; d++)
        point[d] = d;
      ring_cycles(4);
      push_op(OP_INSERT, point, 0);
      core_cycles(300);
      check(requests_accepted == 0, "request taken with CONTROL enable 0");
      set_contexts(0, 1);
      wait_quiet(2000, "request after enable");

      // One context (clamped from 0), then all of them
      for (int i = 0; i < 30; i++) begin
        random_point(POINTS_SMALL, point);
        push_op(i % 3 == 0 ? OP_INSERT : (i % 3 == 1 ? OP_NEAREST : OP_RADIUS), point, i % 3 == 0 ? 0 : 300);
      end
      wait_quiet(20000, "one context");
      set_contexts(15, 1);
      ring_expect(REG_CONTROL, 32'hF1, "CONTROL contexts 15");
      for (int i = 0; i < 30; i++) begin
        random_point(POINTS_SMALL, point);
        push_op(i % 3 == 0 ? OP_INSERT : OP_RADIUS, point, i % 3 == 0 ? 0 : 300);
      end
      wait_quiet(20000, "all contexts");
      set_contexts(6, 1);

      // NODE_ADDR width, and writes to read-only and unmapped registers
      ring_write(REG_NODE_ADDR, 32'hFFFF_FFFF);
      ring_expect(REG_NODE_ADDR, 32'h0000_03FF, "NODE_ADDR all ones");
      ring_write(REG_NODE_ADDR, 32'h0000_0000);
      unmapped = '{10'h005, 10'h006, 10'h007, 10'h00D, 10'h00F, 10'h016, 10'h080, 10'h3FF};
      foreach (unmapped[i]) begin
        ring_write(unmapped[i], 32'hA5A5_0000 | 32'(i));
        ring_expect(unmapped[i], 32'h0, "unmapped register");
      end

      // Write ones to STATUS, which clears only the ignored flag that the
      // writes above have set
      ring_read(REG_STATUS, data);
      check(data[3] === 1'b1, $sformatf("STATUS %h after writes to ID and unmapped registers", data));
      ring_write(REG_STATUS, 32'hFFFF_FFF8);
      ring_expect(REG_STATUS, {data[31:4], 1'b0, data[2:0]}, "STATUS written");
      ring_write(REG_NODE_DATA0, 32'h1234_5678);
      ring_write(REG_CYCLES, 32'h1234_5678);
      ring_write(NODES_REGISTER, 32'h1234_5678);
      ring_expect(REG_NODE_DATA0, 32'h0, "NODE_DATA0 written before any node read");
      ring_expect(REG_CYCLES, 32'h0, "CYCLES written before any snapshot");
      ring_expect(NODES_REGISTER, 32'h0, "NODES written before any snapshot");
      ring_expect(REG_COMMAND, 32'h0, "COMMAND before any command");

      // Every node word of a small tree
      for (int n = 0; n < reference.count; n++)
        check_node(n);

      // NODE_DATA keeps the last node read while the next one is in flight,
      // even after another command has returned its own result
      expected_word = reference.node_word(reference.count - 1);
      expected_low = reference.point_word(reference.count - 1);
      command(CMD_SNAPSHOT, "snapshot between node reads");
      ids.delete();
      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_NODE_ADDR, 32'h1)));
      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_COMMAND, CMD_NODE_READ)));
      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_NODE_DATA0, 32'h0)));
      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_NODE_DATA0 + 10'd1, 32'h0)));
      foreach (ids[i]) begin
        ring_wait(ids[i], response, dropped);
        check(!dropped, "flit dropped around a node read");
        if (i == 2)
          check((response[31:0] & node_mask(expected_word)) == expected_word,
                $sformatf("NODE_DATA0 %h while a node read is in flight, expected %h", response[31:0], expected_word));
        if (i == 3)
          check(response[31:0] == expected_low[31:0],
                $sformatf("NODE_DATA1 %h while a node read is in flight, expected %h", response[31:0], expected_low[31:0]));
      end
      command_wait(100, data, reads);
      check(data[2:0] == 3'b101, $sformatf("STATUS %h after node read", data));
      check_node(1);

      // COMMAND: zero is ignored, a command while busy is ignored
      ring_expect(REG_COMMAND, CMD_NODE_READ, "COMMAND after node read");
      ring_write(REG_COMMAND, 32'h0);
      ring_expect(REG_COMMAND, CMD_NODE_READ, "COMMAND after writing 0");
      ring_read(REG_STATUS, data);
      check(data == expected_status(3'b101), $sformatf("STATUS %h after writing 0, expected %h", data,
                                                       expected_status(3'b101)));
      ids.delete();
      ids.push_back(post_command(CMD_SNAPSHOT, COMMAND_STARTS));
      ids.push_back(post_command(CMD_CLEAR, COMMAND_IGNORED));
      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      foreach (ids[i]) begin
        ring_wait(ids[i], response, dropped);
        check(!dropped, "back-to-back flits dropped");
        if (i == 2)
          check(response[2:0] == 3'b011, $sformatf("STATUS %h right after a command", response[31:0]));
      end
      command_wait(100, data, reads);
      ring_expect(REG_COMMAND, CMD_SNAPSHOT, "COMMAND after a write while busy");
      check_counters("after a command while busy");
      random_point(POINTS_SMALL, point);
      push_op(OP_INSERT, point, 0);
      push_op(OP_NEAREST, point, 0);
      wait_quiet(4000, "tree after a clear while busy");

      // Counters: exact counts, insert visits, cycles against elapsed time
      snapshot(first);
      time_first = $realtime;
      visits_before = insert_visits;
      for (int i = 0; i < 25; i++) begin
        random_point(POINTS_SMALL, point);
        push_op(OP_INSERT, point, 0);
      end
      wait_quiet(20000, "counted inserts");
      snapshot(second);
      time_second = $realtime;
      check(longint'(second[1] - first[1]) == insert_visits - visits_before,
            $sformatf("VISITS rose by %0d over inserts, expected %0d", second[1] - first[1], insert_visits - visits_before));
      expected_cycles = longint'((time_second - time_first) / clk_period_ns);
      check(longint'(second[0] - first[0]) > expected_cycles - 60 && longint'(second[0] - first[0]) < expected_cycles + 60,
            $sformatf("CYCLES rose by %0d in %0d core cycles", second[0] - first[0], expected_cycles));
      check_counters("ring counters");

      // Snapshot against an insert offered 0 to 79 core cycles after a
      // fixed ring edge, the command posted four ring cycles after that edge
      ring_read(REG_CYCLES + 10'd3, inserts);
      ring_read(NODES_REGISTER, nodes);
      with_insert = 0;
      without_insert = 0;
      for (int offset = 0; offset < 80; offset++) begin
        count_before = reference.count;
        random_point(POINTS_SMALL, point);
        @(negedge pins.ring_clk);
        #1;
        fork
          begin
            ring_cycles(4);
            snapshot_in_flight($sformatf("snapshot against an insert offered at cycle %0d", offset), 1, nodes, inserts,
                               nodes, inserts);
          end
          begin
            core_cycles(offset);
            push_op(OP_INSERT, point, 0);
          end
        join
        wait_quiet(4000, "insert against a snapshot");
        if (nodes == 32'(count_before))
          without_insert++;
        else
          with_insert++;
      end
      $display("[%0t ps] snapshot against an insert: %0d snapshots with it, %0d without", $time, with_insert,
               without_insert);
      check(with_insert > 0 && without_insert > 0, "snapshot against an insert did not cover both sides");
      check_counters("after snapshots against inserts");

      // Flits for other stations and responses pass unchanged, back to back
      for (int i = 0; i < 300; i++) begin
        flit = {16'(random32()), random32()};
        if (i % 5 == 0)
          flit[FLIT_STATION_LSB +: 4] = drive_ring_station;
        else if (flit[FLIT_STATION_LSB +: 4] == drive_ring_station && !flit[FLIT_RESPONSE])
          flit[FLIT_STATION_LSB +: 4] = drive_ring_station + 4'd1;
        if (i % 5 == 0 && !flit[FLIT_WRITE])
          flit[FLIT_ADDR_LSB +: 10] = REG_ID;
        else if (i % 5 == 0)
          flit[FLIT_ADDR_LSB +: 10] = REG_NODE_ADDR;
        void'(ring_post(flit));
      end
      ring_cycles(320);
      check(ring_flits_passed > 200, $sformatf("only %0d flits passed", ring_flits_passed));
      ring_write(REG_NODE_ADDR, 32'h0);
    endtask

    // ------------------------------------------------------------------
    // Run 8: far-only child and the sustained workload

    task run_workload();
      int point [DIMS];
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];
      longint cycles;
      longint engine_visits;
      real cycles_per_visit;

      run_case("r8_far_child");
      clear_tree("clear before workload");

      // Build 768 nodes of uniform random points
      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;
      for (int i = 0; i < 768; i++) begin
        random_point(POINTS_FULL, point);
        push_op(OP_INSERT, point, random_below(i));
      end
      wait_quiet(400000, "build of 768 nodes");
      check(reference.count == 768, $sformatf("built %0d nodes", reference.count));
      $display("[%0t ps] tree of 768 nodes built", $time);

      // Four nearest queries per insert until the tree holds 1,024 nodes
      snapshot(counts_before);
      phase_active = 1;
      phase_visits = 0;
      for (int i = 0; i < 1280; i++) begin
        random_point(POINTS_FULL, point);
        if (i % 5 == 4)
          push_op(OP_INSERT, point, random_below(768 + i / 5));
        else
          push_op(OP_NEAREST, point, 0);
      end
      wait_quiet(2000000, "workload");
      phase_active = 0;
      check(reference.count == MAX_NODES, $sformatf("workload ended with %0d nodes", reference.count));
      snapshot(counts_after);

      cycles = phase_last_result - phase_first_accept;
      engine_visits = longint'(counts_after[1] - counts_before[1]);
      cycles_per_visit = real'(cycles) / real'(phase_visits);
      $display("[%0t ps] workload: %0d cycles, %0d reference visits, %0d engine visits", $time, cycles,
               phase_visits, engine_visits);
      $display("FIGURE cycles_per_visit %0.4f", cycles_per_visit);
      $display("FIGURE engine_visits %0d", engine_visits);
      $display("FIGURE reference_visits %0d", phase_visits);
      check(cycles_per_visit <= 0.8, $sformatf("cycles_per_visit %0.4f above 0.8", cycles_per_visit));
      check_full_nodes("workload");
      check_counters("workload");
    endtask

    // ------------------------------------------------------------------
    // Run 9: the ignored-write flag in STATUS[3]

    task expect_ignored(bit value, string what);
      logic [31:0] status;
      ring_read(REG_STATUS, status);
      check(status[3] === value, $sformatf("%s: STATUS %h, ignored flag expected %0d", what, status, value));
    endtask

    task clear_ignored(string what);
      ring_write(REG_STATUS, 32'h8);
      expect_ignored(0, what);
    endtask

    task set_ignored(string what);
      ring_write(REG_ID, 32'h0);
      expect_ignored(1, what);
    endtask

    // Send a flit with a STATUS read in the next ring cycle, and check the
    // flag in the read's answer
    task flit_then_flag(logic [47:0] flit, bit value, string what, output logic [31:0] status,
                        input command_outcome_t outcome = COMMAND_STARTS);
      logic [47:0] response;
      bit dropped;
      int id;
      int status_id;
      id = ring_post(flit);
      if (flit[FLIT_ADDR_LSB +: 10] == REG_COMMAND)
        command_outcome[id] = outcome;
      status_id = ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0));
      ring_wait(id, response, dropped);
      check(!dropped, $sformatf("%s: flit dropped", what));
      ring_wait(status_id, response, dropped);
      check(!dropped, $sformatf("%s: STATUS read dropped", what));
      status = response[31:0];
      check(status[3] === value, $sformatf("%s: STATUS %h, ignored flag expected %0d", what, status, value));
    endtask

    // Write a register that must not take the write, from a clear flag
    task check_ignored_write(logic [9:0] address, logic [31:0] data, string what);
      logic [31:0] value_before;
      logic [31:0] value_after;
      logic [31:0] status;
      clear_ignored({what, ", flag cleared first"});
      ring_read(address, value_before);
      flit_then_flag(make_flit(1, drive_ring_station, address, data), 1, what, status);
      ring_read(address, value_after);
      check(value_after === value_before, $sformatf("%s: register %h reads %h after the write, %h before", what,
                                                    address, value_after, value_before));
    endtask

    // Writes that leave the flag, with the flag at the given value
    task check_flag_kept(bit value);
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] previous_status;
      logic [47:0] flit;
      logic [9:0] address;
      logic [31:0] status_writes [4];
      logic [9:0] targets [5];
      int reads;
      string what;

      what = $sformatf("flag at %0d", value);
      if (value)
        set_ignored(what);
      else
        clear_ignored(what);

      // Write CONTROL and NODE_ADDR
      flit_then_flag(make_flit(1, drive_ring_station, REG_CONTROL, 32'h0000_0031), value,
                     {what, ": CONTROL written"}, status);
      ring_expect(REG_CONTROL, 32'h31, {what, ": CONTROL written"});
      flit_then_flag(make_flit(1, drive_ring_station, REG_CONTROL, 32'h0000_0061), value,
                     {what, ": CONTROL written back"}, status);
      flit_then_flag(make_flit(1, drive_ring_station, REG_NODE_ADDR, 32'h0000_02A5), value,
                     {what, ": NODE_ADDR written"}, status);
      ring_expect(REG_NODE_ADDR, 32'h2A5, {what, ": NODE_ADDR written"});
      flit_then_flag(make_flit(1, drive_ring_station, REG_NODE_ADDR, 32'h0), value,
                     {what, ": NODE_ADDR written back"}, status);

      // Write STATUS with bit 3 at 0, bits [2:0] staying as they were
      ring_read(REG_STATUS, previous_status);
      status_writes = '{32'h0, 32'h7, 32'hFFFF_FFF7, 32'h0000_0004};
      foreach (status_writes[i]) begin
        data = status_writes[i];
        flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, data), value,
                       $sformatf("%s: STATUS written with %h", what, data), status);
        check(status[2:0] === previous_status[2:0],
              $sformatf("%s: STATUS %h after writing %h, %h before", what, status, data, previous_status));
      end

      // Start a snapshot
      flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, CMD_SNAPSHOT), value,
                     {what, ": snapshot started"}, status, COMMAND_STARTS);
      check(status[2:1] === 2'b01, $sformatf("%s: STATUS %h after starting a snapshot", what, status));
      command_wait(200, status, reads);
      check(status === expected_status(3'b101), $sformatf("%s: STATUS %h after the snapshot, expected %h", what,
                                                          status, expected_status(3'b101)));

      // Read every register and a few unmapped addresses
      for (int a = 0; a < 26; a++) begin
        address = a < 24 ? 10'(a) : (a == 24 ? 10'h100 : 10'h3FF);
        flit_then_flag(make_flit(0, drive_ring_station, address, 32'hFFFF_FFFF), value,
                       $sformatf("%s: register %h read", what, address), status);
      end

      // Send writes and reads to every other station
      targets = '{REG_ID, REG_STATUS, REG_COMMAND, 10'h3FF, REG_CYCLES};
      for (int s = 1; s < 16; s++) begin
        foreach (targets[i]) begin
          address = targets[i];
          flit = make_flit(s % 3 != 0, drive_ring_station + 4'(s), address, address == REG_STATUS ? 32'hF : 32'h0);
          flit_then_flag(flit, value, $sformatf("%s: flit %h for station %0d", what, flit, drive_ring_station + 4'(s)),
                         status);
        end
      end

      // Send flits with the response bit set to this station
      targets[4] = REG_NODE_DATA0;
      foreach (targets[i]) begin
        address = targets[i];
        for (int write = 0; write < 2; write++) begin
          flit = make_flit(write, drive_ring_station, address, address == REG_STATUS ? 32'hF : 32'h0);
          flit[FLIT_RESPONSE] = 1'b1;
          flit_then_flag(flit, value, $sformatf("%s: response flit %h", what, flit), status);
        end
      end
      ring_expect(REG_CONTROL, 32'h61, {what, ": CONTROL at the end"});
      $display("[%0t ps] writes and flits that keep the flag at %0d checked", $time, value);
    endtask

    task run_ignored();
      int query [DIMS];
      int reads;
      int ids [$];
      logic [31:0] status;
      logic [31:0] previous_status;
      logic [31:0] words [5];
      logic [31:0] counters [5];
      logic [47:0] response;
      logic [9:0] unmapped [$];
      bit dropped;

      // Give NODE_DATA and the counters values other than 0
      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;
      build_small_tree(6);
      node_read(3, words);
      snapshot(counters);
      expect_ignored(0, "flag after the first reset");

      // Write ID, NODE_DATA, the counters and NODES, each from a clear flag
      check_ignored_write(REG_ID, 32'hFFFF_FFFF, "write to ID");
      ring_expect(REG_ID, EXPECTED_ID, "ID after a write");
      for (int i = 0; i < 5; i++)
        check_ignored_write(REG_NODE_DATA0 + 10'(i), i % 2 == 0 ? 32'h8 : random32(),
                            $sformatf("write to NODE_DATA%0d", i));
      for (int i = 0; i < 6; i++)
        check_ignored_write(REG_CYCLES + 10'(i), i % 2 == 0 ? random32() : 32'hFFFF_FFFF,
                            $sformatf("write to counter register %h", REG_CYCLES + 10'(i)));
      $display("[%0t ps] writes to ID, NODE_DATA and the counters set the flag", $time);

      // Write unmapped addresses, the gaps and the top of the space, then a random sample
      unmapped = '{10'h005, 10'h006, 10'h007, 10'h00D, 10'h00E, 10'h00F, 10'h016, 10'h017, 10'h01F,
                   10'h020, 10'h0FF, 10'h100, 10'h200, 10'h2AA, 10'h3FE, 10'h3FF};
      for (int i = 0; i < 8; i++)
        unmapped.push_back(10'(random_range(10'h016, 10'h3FF)));
      foreach (unmapped[i]) begin
        check_ignored_write(unmapped[i], i % 3 == 0 ? 32'h8 : random32(), $sformatf("write to unmapped %h", unmapped[i]));
        ring_expect(unmapped[i], 32'h0, "unmapped register after a write");
      end
      $display("[%0t ps] writes to %0d unmapped addresses set the flag", $time, unmapped.size());

      // Write COMMAND with 0
      check_ignored_write(REG_COMMAND, 32'h0, "COMMAND written with 0");
      ring_expect(REG_COMMAND, CMD_SNAPSHOT, "COMMAND after writing 0");

      // Check the writes and flits that leave the flag, at 0 and at 1
      check_flag_kept(0);
      check_flag_kept(1);

      // Clear with bit 3 alone and with all ones, and clear a clear flag
      ring_read(REG_STATUS, previous_status);
      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'h8), 0, "STATUS written with 8", status);
      check(status === {28'h0, 1'b0, previous_status[2:0]},
            $sformatf("STATUS %h after writing 8, %h before", status, previous_status));
      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'h8), 0, "clear flag written with 8", status);
      set_ignored("flag before writing ones");
      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'hFFFF_FFFF), 0, "STATUS written with ones",
                     status);
      check(status === {28'h0, 1'b0, previous_status[2:0]},
            $sformatf("STATUS %h after writing ones, %h before", status, previous_status));

      // Order a clear and a setting write in back-to-back flits
      ids.delete();
      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_STATUS, 32'h8)));
      ids.push_back(ring_post(make_flit(1, drive_ring_station, 10'h3FF, 32'h0)));
      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_STATUS, 32'h8)));
      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      foreach (ids[i]) begin
        ring_wait(ids[i], response, dropped);
        check(!dropped, "back-to-back clear and set dropped");
        if (i == 2)
          check(response[3] === 1'b1, $sformatf("STATUS %h after a clear then an unmapped write", response[31:0]));
        if (i == 4)
          check(response[3] === 1'b0, $sformatf("STATUS %h after an unmapped write then a clear", response[31:0]));
      end
      $display("[%0t ps] write one to clear checked", $time);

      // Hold a clear busy behind radius queries that wait on the result port
      clear_tree("clear before a held clear");
      set_contexts(num_contexts, 1);
      build_diagonal_chain(20);
      ready_mode = READY_LOW;
      for (int d = 0; d < DIMS; d++)
        query[d] = 1000;
      for (int i = 0; i < 3; i++) begin
        push_op(OP_RADIUS, query, longint'(NO_POINT) - 1);
        core_cycles(150);
      end
      clear_ignored("flag before a held clear");
      ring_write(REG_COMMAND, CMD_CLEAR);

      // Write each command while busy, busy read before and after it
      for (int code = 1; code < 4; code++) begin
        clear_ignored($sformatf("flag before command %0d while busy", code));
        ring_read(REG_STATUS, previous_status);
        check(previous_status === 32'h3, $sformatf("STATUS %h before command %0d, expected busy", previous_status, code));
        flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, 32'(code)), 1,
                       $sformatf("command %0d while busy", code), status, COMMAND_IGNORED);
        check(status === 32'hB, $sformatf("STATUS %h after command %0d while busy", status, code));
        ring_expect(REG_COMMAND, CMD_CLEAR, $sformatf("COMMAND after command %0d while busy", code));
      end

      // Clear the flag with busy at 1
      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'hFFFF_FFFF), 0, "clear while busy", status);
      check(status === 32'h3, $sformatf("STATUS %h after a clear while busy", status));

      // Let the results drain
      ready_mode = READY_ALWAYS;
      command_wait(2000, status, reads);
      check(status === 32'h5, $sformatf("STATUS %h after the held clear", status));
      reference.clear();
      wait_quiet(20000, "held clear");
      set_contexts(6, 1);
      $display("[%0t ps] commands while busy set the flag", $time);

      check_command_in_reset();
      sweep_busy_end();
      sweep_core_reset();
      check_resets_in_traffic();
      sweep_ring_release();
      sweep_ring_reset();
    endtask

    // Hold the core in reset and write each command while STATUS[0] reads 0
    task check_command_in_reset();
      logic [31:0] status;
      logic [31:0] previous_status;
      logic [31:0] command_value;
      int reads;

      build_small_tree(3);
      command(CMD_SNAPSHOT, "snapshot before a long core reset");
      ring_read(REG_COMMAND, command_value);
      fork
        core_reset_pulse(12 * core_reset_cycles(), 0, 0);
        begin
          reads = 0;
          do begin
            ring_read(REG_STATUS, status);
            reads++;
          end while (status[0] !== 1'b0 && reads < 40);
          check(status[0] === 1'b0, "STATUS[0] never read 0 in a long core reset");
          for (int code = 1; code < 4; code++) begin
            clear_ignored($sformatf("flag before command %0d in core reset", code));
            ring_read(REG_STATUS, previous_status);
            flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, 32'(code)), 1,
                           $sformatf("command %0d in core reset", code), status, COMMAND_IGNORED);
            check(previous_status === 32'h4 && status === 32'hC,
                  $sformatf("command %0d in core reset: STATUS %h before, %h after", code, previous_status, status));
            ring_expect(REG_COMMAND, command_value, $sformatf("COMMAND after command %0d in core reset", code));
          end
        end
      join

      // Keep the flag set in the reset, then start the first command after it
      reads = 0;
      do begin
        ring_read(REG_STATUS, status);
        check(status[3] === 1'b1, $sformatf("STATUS %h leaving core reset, flag lost", status));
        reads++;
      end while (status[0] !== 1'b1 && reads < 40);
      check(status === 32'hD, $sformatf("STATUS %h after a long core reset", status));
      flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, CMD_NODE_READ), 1, "command after core reset",
                     status, COMMAND_STARTS);
      check(status === 32'hB, $sformatf("STATUS %h after the first command after core reset", status));
      command_wait(200, status, reads);
      check(status === 32'hD, $sformatf("STATUS %h after the node read", status));
      ring_expect(REG_COMMAND, CMD_NODE_READ, "COMMAND after core reset");
      $display("[%0t ps] commands in core reset set the flag, which outlasts the reset", $time);
    endtask

    // Post a snapshot, STATUS reads, a node read in the given ring cycle
    // after the snapshot, and a STATUS read right after it. Each outcome
    // comes back as a letter: r (running), m (meeting, busy cleared as the
    // write was answered), n (next cycle, started), l (later, started).
    task busy_end_point(int offset, output string outcome);
      logic [47:0] response;
      logic [31:0] status_before;
      logic [31:0] status_after;
      logic [31:0] status;
      logic [31:0] command_value;
      bit dropped;
      bit started;
      int ids [$];
      int reads;

      clear_ignored($sformatf("flag before busy sweep %0d", offset));
      ids.delete();
      ids.push_back(post_command(CMD_SNAPSHOT, COMMAND_STARTS));
      for (int i = 1; i < offset; i++)
        ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      ids.push_back(post_command(CMD_NODE_READ, COMMAND_EITHER));
      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      foreach (ids[i]) begin
        ring_wait(ids[i], response, dropped);
        check(!dropped, $sformatf("busy sweep %0d: flit %0d dropped", offset, i));
        if (i == offset - 1)
          status_before = response[31:0];
        if (i == offset + 1)
          status_after = response[31:0];
      end
      command_wait(200, status, reads);
      ring_read(REG_COMMAND, command_value);
      check(command_value === CMD_SNAPSHOT || command_value === CMD_NODE_READ,
            $sformatf("busy sweep %0d: COMMAND %h", offset, command_value));
      started = command_value === CMD_NODE_READ;

      // The answer right after the write shows the flag exactly when it was ignored
      check(status_after[3] === !started,
            $sformatf("busy sweep %0d: STATUS %h after the write, command %s", offset, status_after,
                      started ? "started" : "ignored"));
      if (started)
        check(status_after[2:1] === 2'b01, $sformatf("busy sweep %0d: STATUS %h after a started command", offset,
                                                     status_after));
      check(status_before[1] || started,
            $sformatf("busy sweep %0d: STATUS %h before the write, yet the command was ignored", offset, status_before));
      check(status[2:0] === 3'b101 && status[3] === !started,
            $sformatf("busy sweep %0d: STATUS %h at the end, command %s", offset, status, started ? "started" : "ignored"));
      if (!status_before[1])
        outcome = "l";
      else if (started)
        outcome = "n";
      else if (!status_after[1]) begin
        outcome = "m";
        check(status_after[2] === 1'b1, $sformatf("busy sweep %0d: STATUS %h as busy cleared", offset, status_after));
      end else begin
        outcome = "r";
        check(status_after[2] === 1'b0, $sformatf("busy sweep %0d: STATUS %h while the snapshot runs", offset,
                                                  status_after));
      end
    endtask

    // Sweep a command write across the cycle in which a snapshot's busy
    // clears. That write must be ignored and the one a cycle later started.
    task sweep_busy_end();
      string outcome;
      string pattern;
      int later;
      int meeting;
      int next;
      pattern = "";
      later = 0;
      meeting = 0;
      next = 0;
      command(CMD_SNAPSHOT, "snapshot before the busy sweep");
      for (int offset = 2; offset < 64 && later < 3; offset++) begin
        busy_end_point(offset, outcome);
        pattern = {pattern, outcome};
        if (outcome == "l")
          later++;
        if (outcome == "m")
          meeting++;
        if (outcome == "n")
          next++;
      end
      $display("[%0t ps] busy sweep from offset 2: %s (r running, m as busy clears, n next cycle, l later)", $time,
               pattern);
      check(meeting > 0, $sformatf("busy sweep never met the cycle in which busy clears: %s", pattern));
      check(next > 0, $sformatf("busy sweep never started a command in the cycle after busy cleared: %s", pattern));
      check(later > 0, $sformatf("busy sweep never reached a write after busy cleared: %s", pattern));
    endtask

    // Stream STATUS reads across a core reset with a node read write at one
    // position, and judge the write by the reads on either side of it
    task core_reset_point(int position, output string outcome, output bit seen_reset, output int release_position);
      logic [47:0] response;
      logic [31:0] status_before;
      logic [31:0] status_after;
      logic [31:0] status;
      logic [31:0] command_value;
      bit dropped;
      bit started;
      int ids [$];
      int reads;

      command(CMD_SNAPSHOT, $sformatf("snapshot before core reset sweep %0d", position));
      clear_ignored($sformatf("flag before core reset sweep %0d", position));
      @(negedge pins.ring_clk);
      #1;
      ids.delete();
      for (int i = 0; i < position; i++)
        ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      ids.push_back(post_command(CMD_NODE_READ, COMMAND_EITHER));
      for (int i = 0; i < 3; i++)
        ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
      seen_reset = 0;
      fork
        begin
          ring_cycles(2);
          core_reset_pulse(core_reset_cycles(), 0, 0);

          // Note the first flit offered after rst_n rises
          #(clk_period_ns / 2.0);
          release_position = ids.size() - ring_queue.size();
        end
        foreach (ids[i]) begin
          ring_wait(ids[i], response, dropped);
          check(!dropped, $sformatf("core reset sweep %0d: flit %0d dropped", position, i));
          if (i < position && response[0] === 1'b0)
            seen_reset = 1;
          if (i == position - 1)
            status_before = response[31:0];
          if (i == position + 1)
            status_after = response[31:0];
        end
      join

      // Wait for the core, then for a command that started after the reset
      reads = 0;
      do begin
        ring_read(REG_STATUS, status);
        reads++;
      end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && reads < 200);
      ring_read(REG_COMMAND, command_value);
      started = command_value === CMD_NODE_READ;
      check(command_value === CMD_SNAPSHOT || started, $sformatf("core reset sweep %0d: COMMAND %h", position,
                                                                 command_value));

      // The flag shows exactly when the write was ignored, also after the reset
      check(status_after[3] === !started,
            $sformatf("core reset sweep %0d: STATUS %h after the write, command %s", position, status_after,
                      started ? "started" : "ignored"));
      check(status_after[2:1] === (started ? 2'b01 : 2'b10),
            $sformatf("core reset sweep %0d: STATUS %h after the write, command %s", position, status_after,
                      started ? "started" : "ignored"));
      if (status_before[0] === status_after[0])
        check(started === status_before[0],
              $sformatf("core reset sweep %0d: STATUS %h before and %h after the write, command %s", position,
                        status_before, status_after, started ? "started" : "ignored"));
      check(status[3] === !started && status[1:0] === 2'b01,
            $sformatf("core reset sweep %0d: STATUS %h after the reset", position, status));
      outcome = started ? "s" : "i";
    endtask

    // Sweep a command write across a core reset, one ring cycle at a time
    task sweep_core_reset();
      string outcome;
      string pattern;
      bit seen_reset;
      int before_reset;
      int in_reset;
      int after_reset;
      int release_position;
      pattern = "";
      before_reset = 0;
      in_reset = 0;
      after_reset = 0;
      for (int position = 1; position < 26; position++) begin
        core_reset_point(position, outcome, seen_reset, release_position);
        pattern = {pattern, outcome};
        if (outcome == "s" && !seen_reset)
          before_reset++;
        if (outcome == "i")
          in_reset++;
        if (outcome == "s" && seen_reset)
          after_reset++;
      end
      $display("[%0t ps] core reset sweep from position 1: %s (s started, i ignored), rst_n released before position %0d",
               $time, pattern, release_position);
      check(release_position > 1 && release_position + 3 < pattern.len(),
            $sformatf("core reset sweep did not reach past the release at position %0d", release_position));
      check(before_reset > 0 && in_reset > 0 && after_reset > 0,
            $sformatf("core reset sweep did not cover commands before, in and after the reset: %s", pattern));
    endtask

    // A ring reset in mid-traffic clears the flag, and a core reset leaves it
    task check_resets_in_traffic();
      logic [47:0] response;
      logic [31:0] status;
      bit dropped;
      bit seen_drop;
      int ids [$];
      int reads;
      int saw_down;
      int answered_before;

      // Ring reset with core traffic and a flit in every ring cycle
      build_small_tree(20);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      request_gap_percent = 10;
      set_ignored("flag before a ring reset in traffic");
      traffic_stop = 0;
      fork
        keep_traffic(1);
        begin
          core_cycles(200);
          ids.delete();
          for (int i = 0; i < 24; i++)
            ids.push_back(ring_post(i % 2 == 0 ? make_flit(0, drive_ring_station, REG_STATUS, 32'h0) :
                                    make_flit(1, drive_ring_station + 4'(1 + i % 15), REG_ID, 32'h0)));
          ring_cycles(4);
          ring_reset_pulse(8);
          seen_drop = 0;
          answered_before = 0;
          foreach (ids[i]) begin
            ring_wait(ids[i], response, dropped);
            if (dropped)
              seen_drop = 1;
            else if (i % 2 == 0) begin
              check(response[3] === !seen_drop, $sformatf("STATUS %h %s a ring reset", response[31:0],
                                                          seen_drop ? "after" : "before"));
              if (!seen_drop)
                answered_before++;
            end
          end
          check(seen_drop && answered_before > 0, "ring reset in traffic did not fall inside the flits");
          check_ring_reset_values("ring reset in traffic with the flag set");
          core_cycles(300);
          traffic_stop = 1;
        end
      join
      wait_quiet(40000, "traffic across a ring reset");
      set_contexts(6, 1);
      check_counters("after a ring reset with the flag set");
      $display("[%0t ps] ring reset in traffic cleared the flag", $time);

      // Core reset with core traffic, the flag read all along
      set_ignored("flag before a core reset in traffic");
      traffic_stop = 0;
      saw_down = 0;
      fork
        keep_traffic(1);
        begin
          core_cycles(300);
          fork
            core_reset_pulse(core_reset_cycles(), 0, 1);
            begin
              ring_cycles(2);
              repeat (6) begin
                ring_read(REG_STATUS, status);
                if (status[0] === 1'b0)
                  saw_down++;
                check(status[3] === 1'b1, $sformatf("STATUS %h in a core reset, flag lost", status));
              end
            end
          join
          traffic_stop = 1;
        end
      join
      req_queue.delete();
      check(saw_down > 0, "STATUS never showed the core in reset");
      check_first_access("core reset with the flag set");
      reads = 0;
      do begin
        ring_read(REG_STATUS, status);
        reads++;
      end while (status[0] !== 1'b1 && reads < 20);
      check(status === 32'hD, $sformatf("STATUS %h after a core reset with the flag set", status));
      check_counters("after a core reset with the flag set");
      ready_mode = READY_ALWAYS;
      request_gap_percent = 0;
      $display("[%0t ps] core reset in traffic kept the flag", $time);
    endtask

    // Offer an access at each of the first ring cycles after a ring reset,
    // STATUS reads before and after it: an ID write, a CONTROL write and a
    // snapshot command
    task sweep_ring_release();
      logic [47:0] response;
      logic [47:0] flit;
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] status_before;
      logic [31:0] status_after;
      bit dropped;
      bit write_answered;
      bit before_answered;
      bit later_answered;
      bit started;
      int ids [$];
      int write_id;
      int reads;
      int first_position [3];
      string pattern;
      string letter;
      string kinds [3];

      kinds = '{"ID write", "CONTROL write", "snapshot command"};

      for (int kind = 0; kind < 3; kind++) begin
        first_position[kind] = -1;
        pattern = "";
        for (int position = 0; position < 7; position++) begin
          set_ignored($sformatf("flag before ring release sweep %0d/%0d", kind, position));
          ring_reset_pulse(8);
          ids.delete();
          for (int i = 0; i < position; i++)
            ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
          case (kind)
            0: write_id = ring_post(make_flit(1, drive_ring_station, REG_ID, 32'hFFFF_FFFF));
            1: write_id = ring_post(make_flit(1, drive_ring_station, REG_CONTROL, 32'h0000_0031));
            default: write_id = post_command(CMD_SNAPSHOT, COMMAND_EITHER);
          endcase
          ids.push_back(write_id);
          for (int i = 0; i < 4; i++)
            ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));

          // Flits are dropped only up to the first one answered
          before_answered = 0;
          write_answered = 0;
          later_answered = 0;
          status_before = 'x;
          status_after = 'x;
          foreach (ids[i]) begin
            ring_wait(ids[i], response, dropped);
            check(!dropped || !later_answered, $sformatf("ring release sweep %0d/%0d: flit %0d dropped after one was answered",
                                                         kind, position, i));
            if (!dropped)
              later_answered = 1;
            if (i < position && !dropped) begin
              before_answered = 1;
              status_before = response[31:0];
              check(response[3] === 1'b0, $sformatf("ring release sweep %0d/%0d: STATUS %h before the write",
                                                    kind, position, response[31:0]));
            end
            if (i == position)
              write_answered = !dropped;
            if (i > position && !dropped) begin
              if (i == position + 1)
                status_after = response[31:0];
              if (kind == 0)
                check(response[3] === write_answered,
                      $sformatf("ring release sweep 0/%0d: STATUS %h after an ID write %s", position, response[31:0],
                                write_answered ? "answered" : "dropped"));
              if (kind == 1)
                check(response[3] === 1'b0, $sformatf("ring release sweep 1/%0d: STATUS %h after a CONTROL write",
                                                      position, response[31:0]));
            end
          end
          check(later_answered, $sformatf("ring release sweep %0d/%0d: no flit answered", kind, position));
          if (write_answered && !before_answered && first_position[kind] < 0)
            first_position[kind] = position;
          letter = write_answered ? (before_answered ? "a" : "F") : "d";
          pattern = {pattern, letter};

          // Judge the write by what it left behind
          reads = 0;
          do begin
            ring_read(REG_STATUS, status);
            reads++;
          end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && reads < 200);
          if (kind == 1)
            ring_expect(REG_CONTROL, write_answered ? 32'h31 : 32'h81,
                        $sformatf("ring release sweep 1/%0d: CONTROL", position));
          if (kind == 2) begin
            ring_read(REG_COMMAND, data);
            started = data === CMD_SNAPSHOT;
            check(started || data === 32'h0, $sformatf("ring release sweep 2/%0d: COMMAND %h", position, data));
            check(write_answered || !started, $sformatf("ring release sweep 2/%0d: a dropped command started", position));
            if (write_answered) begin
              check(status_after[3] === !started && status_after[1] === started,
                    $sformatf("ring release sweep 2/%0d: STATUS %h after a command %s", position, status_after,
                              started ? "started" : "ignored"));
              if (before_answered && status_before[0] === status_after[0])
                check(started === status_before[0],
                      $sformatf("ring release sweep 2/%0d: STATUS %h before and %h after, command %s", position,
                                status_before, status_after, started ? "started" : "ignored"));
            end
            check(status[3] === (write_answered && !started),
                  $sformatf("ring release sweep 2/%0d: STATUS %h at the end", position, status));
          end
          set_contexts(6, 1);
        end
        $display("[%0t ps] ring release sweep, %s from cycle 0: %s (d dropped, F first answered, a answered)", $time,
                 kinds[kind], pattern);
        check(first_position[kind] >= 0,
              $sformatf("ring release sweep %0d: no write was the first flit answered after the reset: %s", kind, pattern));
      end
    endtask

    // Ring reset at each of five cycles of a run of setting writes. A write
    // answered before the port closes sets the flag, and the reset clears it.
    task sweep_ring_reset();
      logic [47:0] response;
      logic [31:0] status;
      bit dropped;
      int ids [$];
      int answered;
      int reads;

      clear_ignored("flag before the ring reset sweep");
      for (int offset = 0; offset < 5; offset++) begin
        @(negedge pins.ring_clk);
        #1;
        ids.delete();
        for (int i = 0; i < 10; i++)
          ids.push_back(ring_post(make_flit(1, drive_ring_station, i % 2 == 0 ? REG_ID : 10'h3FF, 32'h0)));
        repeat (offset) @(negedge pins.ring_clk);
        ring_reset_pulse(8);
        answered = 0;
        foreach (ids[i]) begin
          ring_wait(ids[i], response, dropped);
          if (!dropped)
            answered++;
        end
        check(answered > 0 && answered < 10,
              $sformatf("ring reset sweep %0d: %0d of 10 writes answered, the reset missed them", offset, answered));
        reads = 0;
        do begin
          ring_read_when_up(REG_STATUS, status);
          reads++;
        end while (status[0] !== 1'b1 && reads < 10);
        check(status === 32'h1, $sformatf("ring reset sweep %0d: STATUS %h after %0d writes answered", offset, status,
                                          answered));
        $display("[%0t ps] ring reset %0d cycles into setting writes: %0d answered, flag clear after", $time, offset,
                 answered);
        set_contexts(6, 1);
      end
    endtask

    // ------------------------------------------------------------------
    // Main sequence

    // Break the station strap rule on purpose, so that its check is seen to
    // fire: "open" changes the strap outside reset, "early" too soon after
    // ring_rst_n falls, "late" 5 ns before it rises
    task break_strap(string how);
      $display("[%0t ps] breaking the station strap rule (%s)", $time, how);
      if (how == "early") begin
        @(posedge pins.ring_clk);
        drive_ring_rst_n = 1'b0;
        @(posedge pins.ring_clk);
        drive_ring_station = drive_ring_station + 4'd1;
        repeat (8) @(posedge pins.ring_clk);
        drive_ring_rst_n = 1'b1;
      end else if (how == "late") begin
        @(posedge pins.ring_clk);
        drive_ring_rst_n = 1'b0;
        repeat (7) @(posedge pins.ring_clk);
        strap_lead_ns = 5.0;
        drive_ring_station = drive_ring_station + 4'd1;
        @(posedge pins.ring_clk);
        drive_ring_rst_n = 1'b1;
      end else begin
        drive_ring_station = drive_ring_station + 4'd1;
      end
      ring_cycles(4);
    endtask

    // Plusargs, seed, ring phase and station, all at time 0
    function void setup();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      repeat (4)
        void'(random32());
      ring_phase_ns = 0.5 + real'(random_below(4000)) / 1000.0;
      drive_ring_station = 4'(random_below(16));
    endfunction

    task main();
      string strap_fault;

      case (test_name)
        "workload": watchdog_us = 1500.0;
        "reset": watchdog_us = 1500.0;
        default: watchdog_us = 1000.0;
      endcase
      reference = new();
      empty_reference = new();
      $display("[%0t ps] run %s seed %0d, core clock %0.4f ns, ring station %0d", $time, test_name, seed,
               clk_period_ns, drive_ring_station);

      // Both resets at their minimum length, with random stimulus
      drive_rst_n = 1'b0;
      drive_ring_rst_n = 1'b0;
      drive_req_valid = 1'b0;
      drive_req_data = '0;
      drive_res_ready = 1'b0;
      drive_ring_in_valid = 1'b0;
      drive_ring_in_data = '0;
      core_random_stimulus = 1;
      ring_random_stimulus = 1;
      pins.clocks_running = 1'b1;

      // Stop the run if it hangs
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
          $finish;
        end
      join_none

      repeat (6) @(posedge pins.ring_clk);
      core_random_stimulus = 0;
      ring_random_stimulus = 0;
      repeat (2) @(posedge pins.ring_clk);
      drive_rst_n = 1'b1;
      drive_ring_rst_n = 1'b1;
      start_up();
      if ($value$plusargs("strap_fault=%s", strap_fault))
        break_strap(strap_fault);

      case (test_name)
        "random": run_random();
        "radius": run_radius();
        "ready": run_ready();
        "insert": run_insert();
        "clear": run_clear();
        "reset": run_reset();
        "ring": run_ring();
        "workload": run_workload();
        "ignored": run_ignored();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // Every request answered, nothing left over
      wait_quiet(100000, "end of run");
      core_cycles(200);
      check(pending.size() == 0, "requests still outstanding at the end");
      $display("[%0t ps] %s: %0d checks, %0d requests, %0d results, %0d ring answers, %0d errors", $time,
               test_name, checks, requests_accepted, results_checked, ring_flits_answered, errors);
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
