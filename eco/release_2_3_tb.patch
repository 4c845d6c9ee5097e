--- a/tb/scone_kdt_bench.sv
+++ b/tb/scone_kdt_bench.sv
@@ -473,6 +473,56 @@
     endfunction
 
     // ------------------------------------------------------------------
+    // Ignored-write flag (STATUS[3]) as the bench expects it. A COMMAND write
+    // that starts its command is the default. One that may meet busy or the
+    // core reset is declared by flit id, and the flag is then unknown until
+    // a clear or a ring reset.
+
+    typedef enum int {COMMAND_STARTS, COMMAND_IGNORED, COMMAND_EITHER} command_outcome_t;
+
+    bit ignored_flag = 0;
+    bit ignored_flag_known = 1;
+    command_outcome_t command_outcome [int];
+    logic [47:0] last_write_judged = '0;
+
+    function void set_ignored_flag(bit value);
+      ignored_flag = value;
+      ignored_flag_known = 1;
+    endfunction
+
+    // Judge a write that this station answered
+    function void judge_write(logic [47:0] flit, int id);
+      logic [9:0] address;
+      command_outcome_t outcome;
+      address = flit[FLIT_ADDR_LSB +: 10];
+      outcome = command_outcome.exists(id) ? command_outcome[id] : COMMAND_STARTS;
+      last_write_judged = flit;
+      if (address == REG_STATUS) begin
+        if (flit[3])
+          set_ignored_flag(0);
+      end else if (address == REG_COMMAND) begin
+        if (flit[1:0] == 2'd0 || outcome == COMMAND_IGNORED)
+          set_ignored_flag(1);
+        else if (outcome == COMMAND_EITHER && !(ignored_flag_known && ignored_flag))
+          ignored_flag_known = 0;
+      end else if (address != REG_CONTROL && address != REG_NODE_ADDR) begin
+        set_ignored_flag(1);
+      end
+    endfunction
+
+    // Check every STATUS answer against the expected flag
+    function void check_status_answer(logic [31:0] data);
+      check(data[31:4] === 28'h0, $sformatf("STATUS %h, bits [31:4] not 0", data));
+      if (ignored_flag_known)
+        check(data[3] === ignored_flag, $sformatf("STATUS %h, ignored flag expected %0d since write flit %h", data,
+                                                  ignored_flag, last_write_judged));
+    endfunction
+
+    function logic [31:0] expected_status(logic [2:0] low);
+      return {28'h0, ignored_flag, low};
+    endfunction
+
+    // ------------------------------------------------------------------
     // Ring port. Every flit leaves one ring cycle after it enters.
 
     logic [47:0] ring_queue [$];
@@ -502,6 +552,8 @@
       if (ring_judged) begin
         if (window) begin
           check(pins.ring_out_valid === 1'b0, "ring_out_valid high while the ring logic is in reset");
+          set_ignored_flag(0);
+          last_write_judged = '0;
           if (ring_sent_valid && ring_sent_id != 0)
             ring_dropped[ring_sent_id] = 1;
         end else if (either && pins.ring_out_valid !== 1'b1) begin
@@ -521,6 +573,12 @@
                       $sformatf("write response data %h for written %h", pins.ring_out_data[31:0], ring_sent_flit[31:0]));
               else
                 check(!$isunknown(pins.ring_out_data[31:0]), "ring read data unknown");
+
+              // Follow the ignored flag
+              if (ring_sent_flit[FLIT_WRITE])
+                judge_write(ring_sent_flit, ring_sent_id);
+              else if (ring_sent_flit[FLIT_ADDR_LSB +: 10] == REG_STATUS)
+                check_status_answer(pins.ring_out_data[31:0]);
               ring_flits_answered++;
             end else begin
               check(pins.ring_out_data === ring_sent_flit,
@@ -568,6 +626,13 @@
       return id;
     endfunction
 
+    function int post_command(logic [1:0] code, command_outcome_t outcome);
+      int id;
+      id = ring_post(make_flit(1, drive_ring_station, REG_COMMAND, 32'(code)));
+      command_outcome[id] = outcome;
+      return id;
+    endfunction
+
     task ring_wait(int id, output logic [47:0] response, output bit dropped);
       int waited;
       waited = 0;
@@ -583,6 +648,7 @@
       response = ring_response.exists(id) ? ring_response[id] : '0;
       ring_response.delete(id);
       ring_dropped.delete(id);
+      command_outcome.delete(id);
     endtask
 
     task ring_read_raw(logic [9:0] address, output logic [31:0] data, output bit dropped);
@@ -650,8 +716,8 @@
       end
     endtask
 
-    // Release 2.1 register values
-    localparam logic [31:0] EXPECTED_ID = 32'h6B64_0208;
+    // Release 2.3 register values
+    localparam logic [31:0] EXPECTED_ID = 32'h6B64_0308;
     localparam logic [9:0] NODES_REGISTER = 10'h015;
 
     // Cycles, visits, queries, inserts, rejects
@@ -2357,9 +2423,13 @@
         ring_write(unmapped[i], 32'hA5A5_0000 | 32'(i));
         ring_expect(unmapped[i], 32'h0, "unmapped register");
       end
+
+      // Write ones to STATUS, which clears only the ignored flag that the
+      // writes above have set
       ring_read(REG_STATUS, data);
+      check(data[3] === 1'b1, $sformatf("STATUS %h after writes to ID and unmapped registers", data));
       ring_write(REG_STATUS, 32'hFFFF_FFF8);
-      ring_expect(REG_STATUS, data, "STATUS written");
+      ring_expect(REG_STATUS, {data[31:4], 1'b0, data[2:0]}, "STATUS written");
       ring_write(REG_NODE_DATA0, 32'h1234_5678);
       ring_write(REG_CYCLES, 32'h1234_5678);
       ring_write(NODES_REGISTER, 32'h1234_5678);
@@ -2401,10 +2471,11 @@
       ring_write(REG_COMMAND, 32'h0);
       ring_expect(REG_COMMAND, CMD_NODE_READ, "COMMAND after writing 0");
       ring_read(REG_STATUS, data);
-      check(data == 32'h5, $sformatf("STATUS %h after writing 0", data));
+      check(data == expected_status(3'b101), $sformatf("STATUS %h after writing 0, expected %h", data,
+                                                       expected_status(3'b101)));
       ids.delete();
-      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_COMMAND, CMD_SNAPSHOT)));
-      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_COMMAND, CMD_CLEAR)));
+      ids.push_back(post_command(CMD_SNAPSHOT, COMMAND_STARTS));
+      ids.push_back(post_command(CMD_CLEAR, COMMAND_IGNORED));
       ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
       foreach (ids[i]) begin
         ring_wait(ids[i], response, dropped);
@@ -2544,6 +2615,752 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Run 9: the ignored-write flag in STATUS[3]
+
+    task expect_ignored(bit value, string what);
+      logic [31:0] status;
+      ring_read(REG_STATUS, status);
+      check(status[3] === value, $sformatf("%s: STATUS %h, ignored flag expected %0d", what, status, value));
+    endtask
+
+    task clear_ignored(string what);
+      ring_write(REG_STATUS, 32'h8);
+      expect_ignored(0, what);
+    endtask
+
+    task set_ignored(string what);
+      ring_write(REG_ID, 32'h0);
+      expect_ignored(1, what);
+    endtask
+
+    // Send a flit with a STATUS read in the next ring cycle, and check the
+    // flag in the read's answer
+    task flit_then_flag(logic [47:0] flit, bit value, string what, output logic [31:0] status,
+                        input command_outcome_t outcome = COMMAND_STARTS);
+      logic [47:0] response;
+      bit dropped;
+      int id;
+      int status_id;
+      id = ring_post(flit);
+      if (flit[FLIT_ADDR_LSB +: 10] == REG_COMMAND)
+        command_outcome[id] = outcome;
+      status_id = ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0));
+      ring_wait(id, response, dropped);
+      check(!dropped, $sformatf("%s: flit dropped", what));
+      ring_wait(status_id, response, dropped);
+      check(!dropped, $sformatf("%s: STATUS read dropped", what));
+      status = response[31:0];
+      check(status[3] === value, $sformatf("%s: STATUS %h, ignored flag expected %0d", what, status, value));
+    endtask
+
+    // Write a register that must not take the write, from a clear flag
+    task check_ignored_write(logic [9:0] address, logic [31:0] data, string what);
+      logic [31:0] value_before;
+      logic [31:0] value_after;
+      logic [31:0] status;
+      clear_ignored({what, ", flag cleared first"});
+      ring_read(address, value_before);
+      flit_then_flag(make_flit(1, drive_ring_station, address, data), 1, what, status);
+      ring_read(address, value_after);
+      check(value_after === value_before, $sformatf("%s: register %h reads %h after the write, %h before", what,
+                                                    address, value_after, value_before));
+    endtask
+
+    // Writes that leave the flag, with the flag at the given value
+    task check_flag_kept(bit value);
+      logic [31:0] data;
+      logic [31:0] status;
+      logic [31:0] previous_status;
+      logic [47:0] flit;
+      logic [9:0] address;
+      logic [31:0] status_writes [4];
+      logic [9:0] targets [5];
+      int reads;
+      string what;
+
+      what = $sformatf("flag at %0d", value);
+      if (value)
+        set_ignored(what);
+      else
+        clear_ignored(what);
+
+      // Write CONTROL and NODE_ADDR
+      flit_then_flag(make_flit(1, drive_ring_station, REG_CONTROL, 32'h0000_0031), value,
+                     {what, ": CONTROL written"}, status);
+      ring_expect(REG_CONTROL, 32'h31, {what, ": CONTROL written"});
+      flit_then_flag(make_flit(1, drive_ring_station, REG_CONTROL, 32'h0000_0061), value,
+                     {what, ": CONTROL written back"}, status);
+      flit_then_flag(make_flit(1, drive_ring_station, REG_NODE_ADDR, 32'h0000_02A5), value,
+                     {what, ": NODE_ADDR written"}, status);
+      ring_expect(REG_NODE_ADDR, 32'h2A5, {what, ": NODE_ADDR written"});
+      flit_then_flag(make_flit(1, drive_ring_station, REG_NODE_ADDR, 32'h0), value,
+                     {what, ": NODE_ADDR written back"}, status);
+
+      // Write STATUS with bit 3 at 0, bits [2:0] staying as they were
+      ring_read(REG_STATUS, previous_status);
+      status_writes = '{32'h0, 32'h7, 32'hFFFF_FFF7, 32'h0000_0004};
+      foreach (status_writes[i]) begin
+        data = status_writes[i];
+        flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, data), value,
+                       $sformatf("%s: STATUS written with %h", what, data), status);
+        check(status[2:0] === previous_status[2:0],
+              $sformatf("%s: STATUS %h after writing %h, %h before", what, status, data, previous_status));
+      end
+
+      // Start a snapshot
+      flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, CMD_SNAPSHOT), value,
+                     {what, ": snapshot started"}, status, COMMAND_STARTS);
+      check(status[2:1] === 2'b01, $sformatf("%s: STATUS %h after starting a snapshot", what, status));
+      command_wait(200, status, reads);
+      check(status === expected_status(3'b101), $sformatf("%s: STATUS %h after the snapshot, expected %h", what,
+                                                          status, expected_status(3'b101)));
+
+      // Read every register and a few unmapped addresses
+      for (int a = 0; a < 26; a++) begin
+        address = a < 24 ? 10'(a) : (a == 24 ? 10'h100 : 10'h3FF);
+        flit_then_flag(make_flit(0, drive_ring_station, address, 32'hFFFF_FFFF), value,
+                       $sformatf("%s: register %h read", what, address), status);
+      end
+
+      // Send writes and reads to every other station
+      targets = '{REG_ID, REG_STATUS, REG_COMMAND, 10'h3FF, REG_CYCLES};
+      for (int s = 1; s < 16; s++) begin
+        foreach (targets[i]) begin
+          address = targets[i];
+          flit = make_flit(s % 3 != 0, drive_ring_station + 4'(s), address, address == REG_STATUS ? 32'hF : 32'h0);
+          flit_then_flag(flit, value, $sformatf("%s: flit %h for station %0d", what, flit, drive_ring_station + 4'(s)),
+                         status);
+        end
+      end
+
+      // Send flits with the response bit set to this station
+      targets[4] = REG_NODE_DATA0;
+      foreach (targets[i]) begin
+        address = targets[i];
+        for (int write = 0; write < 2; write++) begin
+          flit = make_flit(write, drive_ring_station, address, address == REG_STATUS ? 32'hF : 32'h0);
+          flit[FLIT_RESPONSE] = 1'b1;
+          flit_then_flag(flit, value, $sformatf("%s: response flit %h", what, flit), status);
+        end
+      end
+      ring_expect(REG_CONTROL, 32'h61, {what, ": CONTROL at the end"});
+      $display("[%0t ps] writes and flits that keep the flag at %0d checked", $time, value);
+    endtask
+
+    task run_ignored();
+      int query [DIMS];
+      int reads;
+      int ids [$];
+      logic [31:0] status;
+      logic [31:0] previous_status;
+      logic [31:0] words [5];
+      logic [31:0] counters [5];
+      logic [47:0] response;
+      logic [9:0] unmapped [$];
+      bit dropped;
+
+      // Give NODE_DATA and the counters values other than 0
+      ready_mode = READY_ALWAYS;
+      request_gap_percent = 0;
+      build_small_tree(6);
+      node_read(3, words);
+      snapshot(counters);
+      expect_ignored(0, "flag after the first reset");
+
+      // Write ID, NODE_DATA, the counters and NODES, each from a clear flag
+      check_ignored_write(REG_ID, 32'hFFFF_FFFF, "write to ID");
+      ring_expect(REG_ID, EXPECTED_ID, "ID after a write");
+      for (int i = 0; i < 5; i++)
+        check_ignored_write(REG_NODE_DATA0 + 10'(i), i % 2 == 0 ? 32'h8 : random32(),
+                            $sformatf("write to NODE_DATA%0d", i));
+      for (int i = 0; i < 6; i++)
+        check_ignored_write(REG_CYCLES + 10'(i), i % 2 == 0 ? random32() : 32'hFFFF_FFFF,
+                            $sformatf("write to counter register %h", REG_CYCLES + 10'(i)));
+      $display("[%0t ps] writes to ID, NODE_DATA and the counters set the flag", $time);
+
+      // Write unmapped addresses, the gaps and the top of the space, then a random sample
+      unmapped = '{10'h005, 10'h006, 10'h007, 10'h00D, 10'h00E, 10'h00F, 10'h016, 10'h017, 10'h01F,
+                   10'h020, 10'h0FF, 10'h100, 10'h200, 10'h2AA, 10'h3FE, 10'h3FF};
+      for (int i = 0; i < 8; i++)
+        unmapped.push_back(10'(random_range(10'h016, 10'h3FF)));
+      foreach (unmapped[i]) begin
+        check_ignored_write(unmapped[i], i % 3 == 0 ? 32'h8 : random32(), $sformatf("write to unmapped %h", unmapped[i]));
+        ring_expect(unmapped[i], 32'h0, "unmapped register after a write");
+      end
+      $display("[%0t ps] writes to %0d unmapped addresses set the flag", $time, unmapped.size());
+
+      // Write COMMAND with 0
+      check_ignored_write(REG_COMMAND, 32'h0, "COMMAND written with 0");
+      ring_expect(REG_COMMAND, CMD_SNAPSHOT, "COMMAND after writing 0");
+
+      // Check the writes and flits that leave the flag, at 0 and at 1
+      check_flag_kept(0);
+      check_flag_kept(1);
+
+      // Clear with bit 3 alone and with all ones, and clear a clear flag
+      ring_read(REG_STATUS, previous_status);
+      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'h8), 0, "STATUS written with 8", status);
+      check(status === {28'h0, 1'b0, previous_status[2:0]},
+            $sformatf("STATUS %h after writing 8, %h before", status, previous_status));
+      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'h8), 0, "clear flag written with 8", status);
+      set_ignored("flag before writing ones");
+      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'hFFFF_FFFF), 0, "STATUS written with ones",
+                     status);
+      check(status === {28'h0, 1'b0, previous_status[2:0]},
+            $sformatf("STATUS %h after writing ones, %h before", status, previous_status));
+
+      // Order a clear and a setting write in back-to-back flits
+      ids.delete();
+      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_STATUS, 32'h8)));
+      ids.push_back(ring_post(make_flit(1, drive_ring_station, 10'h3FF, 32'h0)));
+      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+      ids.push_back(ring_post(make_flit(1, drive_ring_station, REG_STATUS, 32'h8)));
+      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+      foreach (ids[i]) begin
+        ring_wait(ids[i], response, dropped);
+        check(!dropped, "back-to-back clear and set dropped");
+        if (i == 2)
+          check(response[3] === 1'b1, $sformatf("STATUS %h after a clear then an unmapped write", response[31:0]));
+        if (i == 4)
+          check(response[3] === 1'b0, $sformatf("STATUS %h after an unmapped write then a clear", response[31:0]));
+      end
+      $display("[%0t ps] write one to clear checked", $time);
+
+      // Hold a clear busy behind radius queries that wait on the result port
+      clear_tree("clear before a held clear");
+      set_contexts(num_contexts, 1);
+      build_diagonal_chain(20);
+      ready_mode = READY_LOW;
+      for (int d = 0; d < DIMS; d++)
+        query[d] = 1000;
+      for (int i = 0; i < 3; i++) begin
+        push_op(OP_RADIUS, query, longint'(NO_POINT) - 1);
+        core_cycles(150);
+      end
+      clear_ignored("flag before a held clear");
+      ring_write(REG_COMMAND, CMD_CLEAR);
+
+      // Write each command while busy, busy read before and after it
+      for (int code = 1; code < 4; code++) begin
+        clear_ignored($sformatf("flag before command %0d while busy", code));
+        ring_read(REG_STATUS, previous_status);
+        check(previous_status === 32'h3, $sformatf("STATUS %h before command %0d, expected busy", previous_status, code));
+        flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, 32'(code)), 1,
+                       $sformatf("command %0d while busy", code), status, COMMAND_IGNORED);
+        check(status === 32'hB, $sformatf("STATUS %h after command %0d while busy", status, code));
+        ring_expect(REG_COMMAND, CMD_CLEAR, $sformatf("COMMAND after command %0d while busy", code));
+      end
+
+      // Clear the flag with busy at 1
+      flit_then_flag(make_flit(1, drive_ring_station, REG_STATUS, 32'hFFFF_FFFF), 0, "clear while busy", status);
+      check(status === 32'h3, $sformatf("STATUS %h after a clear while busy", status));
+
+      // Let the results drain
+      ready_mode = READY_ALWAYS;
+      command_wait(2000, status, reads);
+      check(status === 32'h5, $sformatf("STATUS %h after the held clear", status));
+      reference.clear();
+      wait_quiet(20000, "held clear");
+      set_contexts(6, 1);
+      $display("[%0t ps] commands while busy set the flag", $time);
+
+      check_command_in_reset();
+      sweep_busy_end();
+      sweep_core_reset();
+      check_resets_in_traffic();
+      sweep_ring_release();
+      sweep_ring_reset();
+    endtask
+
+    // Hold the core in reset and write each command while STATUS[0] reads 0
+    task check_command_in_reset();
+      logic [31:0] status;
+      logic [31:0] previous_status;
+      logic [31:0] command_value;
+      int reads;
+
+      build_small_tree(3);
+      command(CMD_SNAPSHOT, "snapshot before a long core reset");
+      ring_read(REG_COMMAND, command_value);
+      fork
+        core_reset_pulse(12 * core_reset_cycles(), 0, 0);
+        begin
+          reads = 0;
+          do begin
+            ring_read(REG_STATUS, status);
+            reads++;
+          end while (status[0] !== 1'b0 && reads < 40);
+          check(status[0] === 1'b0, "STATUS[0] never read 0 in a long core reset");
+          for (int code = 1; code < 4; code++) begin
+            clear_ignored($sformatf("flag before command %0d in core reset", code));
+            ring_read(REG_STATUS, previous_status);
+            flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, 32'(code)), 1,
+                           $sformatf("command %0d in core reset", code), status, COMMAND_IGNORED);
+            check(previous_status === 32'h4 && status === 32'hC,
+                  $sformatf("command %0d in core reset: STATUS %h before, %h after", code, previous_status, status));
+            ring_expect(REG_COMMAND, command_value, $sformatf("COMMAND after command %0d in core reset", code));
+          end
+        end
+      join
+
+      // Keep the flag set in the reset, then start the first command after it
+      reads = 0;
+      do begin
+        ring_read(REG_STATUS, status);
+        check(status[3] === 1'b1, $sformatf("STATUS %h leaving core reset, flag lost", status));
+        reads++;
+      end while (status[0] !== 1'b1 && reads < 40);
+      check(status === 32'hD, $sformatf("STATUS %h after a long core reset", status));
+      flit_then_flag(make_flit(1, drive_ring_station, REG_COMMAND, CMD_NODE_READ), 1, "command after core reset",
+                     status, COMMAND_STARTS);
+      check(status === 32'hB, $sformatf("STATUS %h after the first command after core reset", status));
+      command_wait(200, status, reads);
+      check(status === 32'hD, $sformatf("STATUS %h after the node read", status));
+      ring_expect(REG_COMMAND, CMD_NODE_READ, "COMMAND after core reset");
+      $display("[%0t ps] commands in core reset set the flag, which outlasts the reset", $time);
+    endtask
+
+    // Post a snapshot, STATUS reads, a node read in the given ring cycle
+    // after the snapshot, and a STATUS read right after it. Each outcome
+    // comes back as a letter: r (running), m (meeting, busy cleared as the
+    // write was answered), n (next cycle, started), l (later, started).
+    task busy_end_point(int offset, output string outcome);
+      logic [47:0] response;
+      logic [31:0] status_before;
+      logic [31:0] status_after;
+      logic [31:0] status;
+      logic [31:0] command_value;
+      bit dropped;
+      bit started;
+      int ids [$];
+      int reads;
+
+      clear_ignored($sformatf("flag before busy sweep %0d", offset));
+      ids.delete();
+      ids.push_back(post_command(CMD_SNAPSHOT, COMMAND_STARTS));
+      for (int i = 1; i < offset; i++)
+        ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+      ids.push_back(post_command(CMD_NODE_READ, COMMAND_EITHER));
+      ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+      foreach (ids[i]) begin
+        ring_wait(ids[i], response, dropped);
+        check(!dropped, $sformatf("busy sweep %0d: flit %0d dropped", offset, i));
+        if (i == offset - 1)
+          status_before = response[31:0];
+        if (i == offset + 1)
+          status_after = response[31:0];
+      end
+      command_wait(200, status, reads);
+      ring_read(REG_COMMAND, command_value);
+      check(command_value === CMD_SNAPSHOT || command_value === CMD_NODE_READ,
+            $sformatf("busy sweep %0d: COMMAND %h", offset, command_value));
+      started = command_value === CMD_NODE_READ;
+
+      // The answer right after the write shows the flag exactly when it was ignored
+      check(status_after[3] === !started,
+            $sformatf("busy sweep %0d: STATUS %h after the write, command %s", offset, status_after,
+                      started ? "started" : "ignored"));
+      if (started)
+        check(status_after[2:1] === 2'b01, $sformatf("busy sweep %0d: STATUS %h after a started command", offset,
+                                                     status_after));
+      check(status_before[1] || started,
+            $sformatf("busy sweep %0d: STATUS %h before the write, yet the command was ignored", offset, status_before));
+      check(status[2:0] === 3'b101 && status[3] === !started,
+            $sformatf("busy sweep %0d: STATUS %h at the end, command %s", offset, status, started ? "started" : "ignored"));
+      if (!status_before[1])
+        outcome = "l";
+      else if (started)
+        outcome = "n";
+      else if (!status_after[1]) begin
+        outcome = "m";
+        check(status_after[2] === 1'b1, $sformatf("busy sweep %0d: STATUS %h as busy cleared", offset, status_after));
+      end else begin
+        outcome = "r";
+        check(status_after[2] === 1'b0, $sformatf("busy sweep %0d: STATUS %h while the snapshot runs", offset,
+                                                  status_after));
+      end
+    endtask
+
+    // Sweep a command write across the cycle in which a snapshot's busy
+    // clears. That write must be ignored and the one a cycle later started.
+    task sweep_busy_end();
+      string outcome;
+      string pattern;
+      int later;
+      int meeting;
+      int next;
+      pattern = "";
+      later = 0;
+      meeting = 0;
+      next = 0;
+      command(CMD_SNAPSHOT, "snapshot before the busy sweep");
+      for (int offset = 2; offset < 64 && later < 3; offset++) begin
+        busy_end_point(offset, outcome);
+        pattern = {pattern, outcome};
+        if (outcome == "l")
+          later++;
+        if (outcome == "m")
+          meeting++;
+        if (outcome == "n")
+          next++;
+      end
+      $display("[%0t ps] busy sweep from offset 2: %s (r running, m as busy clears, n next cycle, l later)", $time,
+               pattern);
+      check(meeting > 0, $sformatf("busy sweep never met the cycle in which busy clears: %s", pattern));
+      check(next > 0, $sformatf("busy sweep never started a command in the cycle after busy cleared: %s", pattern));
+      check(later > 0, $sformatf("busy sweep never reached a write after busy cleared: %s", pattern));
+    endtask
+
+    // Stream STATUS reads across a core reset with a node read write at one
+    // position, and judge the write by the reads on either side of it
+    task core_reset_point(int position, output string outcome, output bit seen_reset, output int release_position);
+      logic [47:0] response;
+      logic [31:0] status_before;
+      logic [31:0] status_after;
+      logic [31:0] status;
+      logic [31:0] command_value;
+      bit dropped;
+      bit started;
+      int ids [$];
+      int reads;
+
+      command(CMD_SNAPSHOT, $sformatf("snapshot before core reset sweep %0d", position));
+      clear_ignored($sformatf("flag before core reset sweep %0d", position));
+      @(negedge pins.ring_clk);
+      #1;
+      ids.delete();
+      for (int i = 0; i < position; i++)
+        ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+      ids.push_back(post_command(CMD_NODE_READ, COMMAND_EITHER));
+      for (int i = 0; i < 3; i++)
+        ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+      seen_reset = 0;
+      fork
+        begin
+          ring_cycles(2);
+          core_reset_pulse(core_reset_cycles(), 0, 0);
+
+          // Note the first flit offered after rst_n rises
+          #(clk_period_ns / 2.0);
+          release_position = ids.size() - ring_queue.size();
+        end
+        foreach (ids[i]) begin
+          ring_wait(ids[i], response, dropped);
+          check(!dropped, $sformatf("core reset sweep %0d: flit %0d dropped", position, i));
+          if (i < position && response[0] === 1'b0)
+            seen_reset = 1;
+          if (i == position - 1)
+            status_before = response[31:0];
+          if (i == position + 1)
+            status_after = response[31:0];
+        end
+      join
+
+      // Wait for the core, then for a command that started after the reset
+      reads = 0;
+      do begin
+        ring_read(REG_STATUS, status);
+        reads++;
+      end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && reads < 200);
+      ring_read(REG_COMMAND, command_value);
+      started = command_value === CMD_NODE_READ;
+      check(command_value === CMD_SNAPSHOT || started, $sformatf("core reset sweep %0d: COMMAND %h", position,
+                                                                 command_value));
+
+      // The flag shows exactly when the write was ignored, also after the reset
+      check(status_after[3] === !started,
+            $sformatf("core reset sweep %0d: STATUS %h after the write, command %s", position, status_after,
+                      started ? "started" : "ignored"));
+      check(status_after[2:1] === (started ? 2'b01 : 2'b10),
+            $sformatf("core reset sweep %0d: STATUS %h after the write, command %s", position, status_after,
+                      started ? "started" : "ignored"));
+      if (status_before[0] === status_after[0])
+        check(started === status_before[0],
+              $sformatf("core reset sweep %0d: STATUS %h before and %h after the write, command %s", position,
+                        status_before, status_after, started ? "started" : "ignored"));
+      check(status[3] === !started && status[1:0] === 2'b01,
+            $sformatf("core reset sweep %0d: STATUS %h after the reset", position, status));
+      outcome = started ? "s" : "i";
+    endtask
+
+    // Sweep a command write across a core reset, one ring cycle at a time
+    task sweep_core_reset();
+      string outcome;
+      string pattern;
+      bit seen_reset;
+      int before_reset;
+      int in_reset;
+      int after_reset;
+      int release_position;
+      pattern = "";
+      before_reset = 0;
+      in_reset = 0;
+      after_reset = 0;
+      for (int position = 1; position < 26; position++) begin
+        core_reset_point(position, outcome, seen_reset, release_position);
+        pattern = {pattern, outcome};
+        if (outcome == "s" && !seen_reset)
+          before_reset++;
+        if (outcome == "i")
+          in_reset++;
+        if (outcome == "s" && seen_reset)
+          after_reset++;
+      end
+      $display("[%0t ps] core reset sweep from position 1: %s (s started, i ignored), rst_n released before position %0d",
+               $time, pattern, release_position);
+      check(release_position > 1 && release_position + 3 < pattern.len(),
+            $sformatf("core reset sweep did not reach past the release at position %0d", release_position));
+      check(before_reset > 0 && in_reset > 0 && after_reset > 0,
+            $sformatf("core reset sweep did not cover commands before, in and after the reset: %s", pattern));
+    endtask
+
+    // A ring reset in mid-traffic clears the flag, and a core reset leaves it
+    task check_resets_in_traffic();
+      logic [47:0] response;
+      logic [31:0] status;
+      bit dropped;
+      bit seen_drop;
+      int ids [$];
+      int reads;
+      int saw_down;
+      int answered_before;
+
+      // Ring reset with core traffic and a flit in every ring cycle
+      build_small_tree(20);
+      ready_mode = READY_RANDOM;
+      ready_percent = 80;
+      request_gap_percent = 10;
+      set_ignored("flag before a ring reset in traffic");
+      traffic_stop = 0;
+      fork
+        keep_traffic(1);
+        begin
+          core_cycles(200);
+          ids.delete();
+          for (int i = 0; i < 24; i++)
+            ids.push_back(ring_post(i % 2 == 0 ? make_flit(0, drive_ring_station, REG_STATUS, 32'h0) :
+                                    make_flit(1, drive_ring_station + 4'(1 + i % 15), REG_ID, 32'h0)));
+          ring_cycles(4);
+          ring_reset_pulse(8);
+          seen_drop = 0;
+          answered_before = 0;
+          foreach (ids[i]) begin
+            ring_wait(ids[i], response, dropped);
+            if (dropped)
+              seen_drop = 1;
+            else if (i % 2 == 0) begin
+              check(response[3] === !seen_drop, $sformatf("STATUS %h %s a ring reset", response[31:0],
+                                                          seen_drop ? "after" : "before"));
+              if (!seen_drop)
+                answered_before++;
+            end
+          end
+          check(seen_drop && answered_before > 0, "ring reset in traffic did not fall inside the flits");
+          check_ring_reset_values("ring reset in traffic with the flag set");
+          core_cycles(300);
+          traffic_stop = 1;
+        end
+      join
+      wait_quiet(40000, "traffic across a ring reset");
+      set_contexts(6, 1);
+      check_counters("after a ring reset with the flag set");
+      $display("[%0t ps] ring reset in traffic cleared the flag", $time);
+
+      // Core reset with core traffic, the flag read all along
+      set_ignored("flag before a core reset in traffic");
+      traffic_stop = 0;
+      saw_down = 0;
+      fork
+        keep_traffic(1);
+        begin
+          core_cycles(300);
+          fork
+            core_reset_pulse(core_reset_cycles(), 0, 1);
+            begin
+              ring_cycles(2);
+              repeat (6) begin
+                ring_read(REG_STATUS, status);
+                if (status[0] === 1'b0)
+                  saw_down++;
+                check(status[3] === 1'b1, $sformatf("STATUS %h in a core reset, flag lost", status));
+              end
+            end
+          join
+          traffic_stop = 1;
+        end
+      join
+      req_queue.delete();
+      check(saw_down > 0, "STATUS never showed the core in reset");
+      check_first_access("core reset with the flag set");
+      reads = 0;
+      do begin
+        ring_read(REG_STATUS, status);
+        reads++;
+      end while (status[0] !== 1'b1 && reads < 20);
+      check(status === 32'hD, $sformatf("STATUS %h after a core reset with the flag set", status));
+      check_counters("after a core reset with the flag set");
+      ready_mode = READY_ALWAYS;
+      request_gap_percent = 0;
+      $display("[%0t ps] core reset in traffic kept the flag", $time);
+    endtask
+
+    // Offer an access at each of the first ring cycles after a ring reset,
+    // STATUS reads before and after it: an ID write, a CONTROL write and a
+    // snapshot command
+    task sweep_ring_release();
+      logic [47:0] response;
+      logic [47:0] flit;
+      logic [31:0] status;
+      logic [31:0] data;
+      logic [31:0] status_before;
+      logic [31:0] status_after;
+      bit dropped;
+      bit write_answered;
+      bit before_answered;
+      bit later_answered;
+      bit started;
+      int ids [$];
+      int write_id;
+      int reads;
+      int first_position [3];
+      string pattern;
+      string letter;
+      string kinds [3];
+
+      kinds = '{"ID write", "CONTROL write", "snapshot command"};
+
+      for (int kind = 0; kind < 3; kind++) begin
+        first_position[kind] = -1;
+        pattern = "";
+        for (int position = 0; position < 7; position++) begin
+          set_ignored($sformatf("flag before ring release sweep %0d/%0d", kind, position));
+          ring_reset_pulse(8);
+          ids.delete();
+          for (int i = 0; i < position; i++)
+            ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+          case (kind)
+            0: write_id = ring_post(make_flit(1, drive_ring_station, REG_ID, 32'hFFFF_FFFF));
+            1: write_id = ring_post(make_flit(1, drive_ring_station, REG_CONTROL, 32'h0000_0031));
+            default: write_id = post_command(CMD_SNAPSHOT, COMMAND_EITHER);
+          endcase
+          ids.push_back(write_id);
+          for (int i = 0; i < 4; i++)
+            ids.push_back(ring_post(make_flit(0, drive_ring_station, REG_STATUS, 32'h0)));
+
+          // Flits are dropped only up to the first one answered
+          before_answered = 0;
+          write_answered = 0;
+          later_answered = 0;
+          status_before = 'x;
+          status_after = 'x;
+          foreach (ids[i]) begin
+            ring_wait(ids[i], response, dropped);
+            check(!dropped || !later_answered, $sformatf("ring release sweep %0d/%0d: flit %0d dropped after one was answered",
+                                                         kind, position, i));
+            if (!dropped)
+              later_answered = 1;
+            if (i < position && !dropped) begin
+              before_answered = 1;
+              status_before = response[31:0];
+              check(response[3] === 1'b0, $sformatf("ring release sweep %0d/%0d: STATUS %h before the write",
+                                                    kind, position, response[31:0]));
+            end
+            if (i == position)
+              write_answered = !dropped;
+            if (i > position && !dropped) begin
+              if (i == position + 1)
+                status_after = response[31:0];
+              if (kind == 0)
+                check(response[3] === write_answered,
+                      $sformatf("ring release sweep 0/%0d: STATUS %h after an ID write %s", position, response[31:0],
+                                write_answered ? "answered" : "dropped"));
+              if (kind == 1)
+                check(response[3] === 1'b0, $sformatf("ring release sweep 1/%0d: STATUS %h after a CONTROL write",
+                                                      position, response[31:0]));
+            end
+          end
+          check(later_answered, $sformatf("ring release sweep %0d/%0d: no flit answered", kind, position));
+          if (write_answered && !before_answered && first_position[kind] < 0)
+            first_position[kind] = position;
+          letter = write_answered ? (before_answered ? "a" : "F") : "d";
+          pattern = {pattern, letter};
+
+          // Judge the write by what it left behind
+          reads = 0;
+          do begin
+            ring_read(REG_STATUS, status);
+            reads++;
+          end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && reads < 200);
+          if (kind == 1)
+            ring_expect(REG_CONTROL, write_answered ? 32'h31 : 32'h81,
+                        $sformatf("ring release sweep 1/%0d: CONTROL", position));
+          if (kind == 2) begin
+            ring_read(REG_COMMAND, data);
+            started = data === CMD_SNAPSHOT;
+            check(started || data === 32'h0, $sformatf("ring release sweep 2/%0d: COMMAND %h", position, data));
+            check(write_answered || !started, $sformatf("ring release sweep 2/%0d: a dropped command started", position));
+            if (write_answered) begin
+              check(status_after[3] === !started && status_after[1] === started,
+                    $sformatf("ring release sweep 2/%0d: STATUS %h after a command %s", position, status_after,
+                              started ? "started" : "ignored"));
+              if (before_answered && status_before[0] === status_after[0])
+                check(started === status_before[0],
+                      $sformatf("ring release sweep 2/%0d: STATUS %h before and %h after, command %s", position,
+                                status_before, status_after, started ? "started" : "ignored"));
+            end
+            check(status[3] === (write_answered && !started),
+                  $sformatf("ring release sweep 2/%0d: STATUS %h at the end", position, status));
+          end
+          set_contexts(6, 1);
+        end
+        $display("[%0t ps] ring release sweep, %s from cycle 0: %s (d dropped, F first answered, a answered)", $time,
+                 kinds[kind], pattern);
+        check(first_position[kind] >= 0,
+              $sformatf("ring release sweep %0d: no write was the first flit answered after the reset: %s", kind, pattern));
+      end
+    endtask
+
+    // Ring reset at each of five cycles of a run of setting writes. A write
+    // answered before the port closes sets the flag, and the reset clears it.
+    task sweep_ring_reset();
+      logic [47:0] response;
+      logic [31:0] status;
+      bit dropped;
+      int ids [$];
+      int answered;
+      int reads;
+
+      clear_ignored("flag before the ring reset sweep");
+      for (int offset = 0; offset < 5; offset++) begin
+        @(negedge pins.ring_clk);
+        #1;
+        ids.delete();
+        for (int i = 0; i < 10; i++)
+          ids.push_back(ring_post(make_flit(1, drive_ring_station, i % 2 == 0 ? REG_ID : 10'h3FF, 32'h0)));
+        repeat (offset) @(negedge pins.ring_clk);
+        ring_reset_pulse(8);
+        answered = 0;
+        foreach (ids[i]) begin
+          ring_wait(ids[i], response, dropped);
+          if (!dropped)
+            answered++;
+        end
+        check(answered > 0 && answered < 10,
+              $sformatf("ring reset sweep %0d: %0d of 10 writes answered, the reset missed them", offset, answered));
+        reads = 0;
+        do begin
+          ring_read_when_up(REG_STATUS, status);
+          reads++;
+        end while (status[0] !== 1'b1 && reads < 10);
+        check(status === 32'h1, $sformatf("ring reset sweep %0d: STATUS %h after %0d writes answered", offset, status,
+                                          answered));
+        $display("[%0t ps] ring reset %0d cycles into setting writes: %0d answered, flag clear after", $time, offset,
+                 answered);
+        set_contexts(6, 1);
+      end
+    endtask
+
+    // ------------------------------------------------------------------
     // Main sequence
 
     // Break the station strap rule on purpose, so that its check is seen to
@@ -2636,6 +3453,7 @@
         "reset": run_reset();
         "ring": run_ring();
         "workload": run_workload();
+        "ignored": run_ignored();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
