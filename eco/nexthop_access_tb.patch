--- a/tb/lfe_tb.sv
+++ b/tb/lfe_tb.sv
@@ -2452,6 +2452,235 @@
     end
   endtask
 
+  // Next-hop accesses while results back up
+  logic [3:0] stall_valid;
+  logic [255:0] stall_data;
+  logic [31:0] stall_tag;
+  logic [3:0] stall_hit;
+
+  // Offer keys at full rate with res_ready low until key_ready stays low
+  task automatic stall_results(string what);
+    int low_cycles = 0;
+    int waited = 0;
+    longint beats_before = beats_sent;
+    ready_mode = READY_LOW;
+    stim.stream_mode = MODE_SPREAD;
+    while (low_cycles < 20 && waited < 600) begin
+      @(negedge core_clk);
+      waited++;
+      low_cycles = key_ready === 1'b0 ? low_cycles + 1 : 0;
+    end
+    check(low_cycles >= 20, $sformatf("%s: key_ready did not fall in %0d cycles with res_ready low", what, waited));
+    note($sformatf("%s: key_ready low after %0d beats, %0d results wait", what, beats_sent - beats_before,
+                   expect_q.size()));
+
+    // Keep the held beat for comparison
+    stall_valid = res_valid;
+    stall_data = res_data;
+    stall_tag = res_tag;
+    stall_hit = res_hit;
+    check(stall_valid != 4'h0, $sformatf("%s: no result beat is presented while results wait", what));
+  endtask
+
+  task automatic check_held_beat(string what);
+    checks++;
+    if (res_valid !== stall_valid || res_data !== stall_data || res_tag !== stall_tag || res_hit !== stall_hit)
+      fail($sformatf("%s: the held result beat changed while res_ready was low (valid %b to %b, tags %08h to %08h)",
+                     what, stall_valid, res_valid, stall_tag, res_tag));
+  endtask
+
+  // One access after an idle crossing, checked by the model
+  task automatic timed_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
+                              output int cycles);
+    bit err;
+    repeat (10) @(negedge mgmt_clk);
+    ctl(write, addr, wdata, err, rdata);
+    cycles = last_ctl_cycles;
+    check(!err, $sformatf("nexthop_stall: idle access %04h failed", addr));
+  endtask
+
+  // One access with res_ready low, an error when it outlasts its bound
+  // A late access gets res_ready high so that it completes, and the results are then backed up again for the
+  // next access, so that every access is judged under a full result path.
+  task automatic stalled_access(bit write, bit [15:0] addr, bit [31:0] wdata, int bound, string what,
+                                output bit [31:0] rdata, output int cycles);
+    bit err;
+    bit late = 0;
+    int waited = 0;
+    string kind = write ? "write" : "read";
+    repeat (10) @(negedge mgmt_clk);
+    fork
+      ctl(write, addr, wdata, err, rdata);
+      begin
+        wait (ctl_req === 1'b1);
+        do begin
+          @(negedge mgmt_clk);
+          waited++;
+        end while (ctl_ack !== 1'b1 && waited <= bound);
+        checks++;
+        if (ctl_ack !== 1'b1) begin
+          late = 1;
+          fail($sformatf("%s (%s %04h) not acknowledged within %0d management cycles with res_ready low",
+                         what, kind, addr, bound));
+          ready_mode = READY_HIGH;
+        end
+      end
+    join
+    cycles = last_ctl_cycles;
+    check(!err, $sformatf("%s (%s %04h) failed", what, kind, addr));
+    if (late) begin
+      note($sformatf("nexthop_stall: %s completed after %0d management cycles, once res_ready was high", what,
+                     cycles));
+      stall_results($sformatf("%s, stall again", what));
+    end else begin
+      note($sformatf("nexthop_stall: %s took %0d management cycles with res_ready low, bound %0d", what, cycles,
+                     bound));
+      check_held_beat(what);
+    end
+  endtask
+
+  // Next-hop writes and reads while the result path is full and res_ready is low
+  task automatic test_nexthop_stall();
+    int entries[4] = '{23, 17, 40, 58};
+    int banks[4] = '{1, 6, 11, 12};
+    int record_index = 5;
+    bit [15:0] half_0 = ADDR_NEXTHOP + 16'(2 * record_index);
+    bit [15:0] half_1 = ADDR_NEXTHOP + 16'(2 * record_index + 1);
+    string names[4] = '{"half 0 write", "half 1 write", "half 0 read", "half 1 read"};
+    int idle_cycles[4];
+    int bound[4];
+    int stalled_cycles[4];
+    int margin;
+    int worst = 0;
+    bit [31:0] value;
+    bit [63:0] old_record;
+    bit [63:0] new_record;
+    longint write_ack;
+    longint keys_start;
+    longint results_start;
+
+    note("nexthop_stall: setup of records 0 to 15 and one group in each of four banks, one per partition");
+    ctl_gap_limit = 0;
+    stim.default_index = record_index;
+    stim.record_pool.delete();
+    for (int index = 0; index < 16; index++) begin
+      new_record[31:0] = stim.rnd();
+      new_record[63:32] = stim.rnd();
+      write_record(index, new_record);
+      stim.record_pool.push_back(index);
+    end
+
+    // Make record 5 the most common result
+    repeat (4)
+      stim.record_pool.push_back(record_index);
+    wr(ADDR_DEFAULT_NEXTHOP, stim.default_index);
+    stim.traffic_entries.delete();
+    foreach (entries[i]) begin
+      load_group(entries[i], banks[i], (banks[i] * 5 + 3) % 8, 4, 0);
+      stim.traffic_entries.push_back(entries[i]);
+    end
+
+    // Time each access with nothing to retire
+    old_record = stim.record_value[record_index];
+    timed_access(1, half_0, old_record[31:0], value, idle_cycles[0]);
+    timed_access(1, half_1, old_record[63:32], value, idle_cycles[1]);
+    timed_access(0, half_0, 0, value, idle_cycles[2]);
+    timed_access(0, half_1, 0, value, idle_cycles[3]);
+
+    // Bound each access by its idle time and the retirement wait
+    // An access waits at most 32 core cycles for a cycle with nothing to retire and takes the next, 33 cycles
+    // or 38.8 ns at the rated period, which rounds up to 4 management cycles of 10 ns. The crossing adds the
+    // same delay as to the idle access, and its phase can move the acknowledge by one more management cycle.
+    margin = int'($ceil(33.0 * period_ns / 10.0)) + 1;
+    foreach (bound[k]) begin
+      bound[k] = idle_cycles[k] + margin;
+      note($sformatf("nexthop_stall: %s takes %0d management cycles idle, bound with res_ready low %0d", names[k],
+                     idle_cycles[k], bound[k]));
+    end
+
+    note("nexthop_stall: four keys a cycle with res_ready low until key_ready falls");
+    captured.delete();
+    capture_on = 1;
+    keys_start = keys_sent;
+    results_start = results_seen;
+    stall_results("nexthop_stall");
+
+    note("nexthop_stall: record 5 written and both halves read back with res_ready low");
+    new_record[31:0] = stim.rnd();
+    new_record[63:32] = stim.rnd();
+    stalled_access(1, half_0, new_record[31:0], bound[0], names[0], value, stalled_cycles[0]);
+    stalled_access(1, half_1, new_record[63:32], bound[1], names[1], value, stalled_cycles[1]);
+    write_ack = last_ctl_ack_time;
+    stim.record_value[record_index] = new_record;
+    stalled_access(0, half_0, 0, bound[2], names[2], value, stalled_cycles[2]);
+    check(value == new_record[31:0], $sformatf("half 0 read of record 5 gave %08h, written %08h", value,
+                                               new_record[31:0]));
+    stalled_access(0, half_1, 0, bound[3], names[3], value, stalled_cycles[3]);
+    check(value == new_record[63:32], $sformatf("half 1 read of record 5 gave %08h, written %08h", value,
+                                                new_record[63:32]));
+    foreach (stalled_cycles[k])
+      if (stalled_cycles[k] > worst)
+        worst = stalled_cycles[k];
+    check(key_ready === 1'b0, "nexthop_stall: key_ready rose during the accesses, so the result path was not full");
+    $display("FIGURE nexthop_stall_mgmt_cycles %0d", worst);
+
+    note("nexthop_stall: res_ready high, keys go on for 300 cycles");
+    ready_mode = READY_HIGH;
+    core_wait(300);
+    drain("nexthop_stall");
+    capture_on = 0;
+    check(results_seen - results_start == keys_sent - keys_start,
+          $sformatf("nexthop_stall: %0d keys sent, %0d results", keys_sent - keys_start,
+                    results_seen - results_start));
+
+    // Versions of record 5 in the results
+    // A result that left after the acknowledge may still show the old record when its key was sent before it,
+    // because the held beat and the beats read before the retirement cycle keep the record they read.
+    begin
+      int fresh = 0;
+      int stale = 0;
+      int held_old = 0;
+      int backwards = 0;
+      int mixed = 0;
+      bit seen_new = 0;
+      bit beat_old;
+      bit beat_new;
+      bit is_old;
+      bit is_new;
+      foreach (captured[b]) begin
+        beat_old = 0;
+        beat_new = 0;
+        for (int lane = 0; lane < captured[b].count; lane++) begin
+          is_old = captured[b].data[lane] == old_record;
+          is_new = captured[b].data[lane] == new_record;
+          beat_old |= is_old;
+          beat_new |= is_new;
+          if (is_old && seen_new)
+            backwards++;
+          if (is_new)
+            seen_new = 1;
+          if (captured[b].sent[lane] > write_ack) begin
+            if (is_new)
+              fresh++;
+            if (is_old)
+              stale++;
+          end else if (is_old && captured[b].edge_index > write_ack)
+            held_old++;
+        end
+        if (beat_old && beat_new)
+          mixed++;
+      end
+      check(fresh > 0, "nexthop_stall: no key sent after the write's acknowledge returned record 5");
+      check(stale == 0, $sformatf("nexthop_stall: %0d keys sent after the write's acknowledge returned the old %s",
+                                  stale, "record 5"));
+      check(backwards == 0, $sformatf("nexthop_stall: %0d results showed the old record 5 after one with the new",
+                                      backwards));
+      check(mixed == 0, $sformatf("nexthop_stall: %0d result beats mixed the old and the new record 5", mixed));
+      note($sformatf("nexthop_stall: %0d keys sent after the acknowledge returned the new record 5, %0d %s",
+                     fresh, held_old, "sent before it left after it with the old one"));
+    end
+  endtask
+
   // Resets of one domain at a time
   task automatic test_reset();
     bit err;
@@ -3873,7 +4102,10 @@
       "control": test_control();
       "ordering": test_ordering();
       "move": test_move();
-      "nexthop": test_nexthop();
+      "nexthop": begin
+        test_nexthop();
+        test_nexthop_stall();
+      end
       "reset": test_reset();
       "random": test_random();
       "model_cases": test_model_cases();
