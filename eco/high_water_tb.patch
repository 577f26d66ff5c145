--- a/tb/lfe_tb.sv
+++ b/tb/lfe_tb.sv
@@ -554,6 +554,7 @@
     if (!transfer)
       return;
     offer_done = 1;
+    model.beat_accepted();
     if (core_losing(edge_next) || core_enter_edge < 0 || core_leave_edge < 0)
       return;
     beats_sent++;
@@ -1291,7 +1292,7 @@
   task automatic test_control();
     bit err;
     bit [31:0] value;
-    bit [15:0] unmapped[$] = '{16'h0003, 16'h0007, 16'h000F, 16'h0018, 16'h001F, 16'h0030, 16'h00FF, 16'h0140,
+    bit [15:0] unmapped[$] = '{16'h0003, 16'h0007, 16'h000F, 16'h0018, 16'h001F, 16'h0040, 16'h00FF, 16'h0140,
                                16'h01FF, 16'h0280, 16'h0FFF, 16'h1200, 16'h1FFF, 16'h8000, 16'hA5A5, 16'hFFFF};
     longint offset_first;
     longint offset_second;
@@ -3145,6 +3146,632 @@
   endtask
 
 
+  // High-water marks
+
+  // Note the core cycle at which ctl_ack rises
+  longint ack_rise_cycle;
+  always @(posedge ctl_ack)
+    ack_rise_cycle = core_cycle;
+
+  // Keep the marks of the last full read
+  int mark_record[16];
+
+  // Load records and one group in each bank that the cases use
+  task automatic setup_marks();
+    int banks[12] = '{1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13};
+    note("setup: next-hop records, default record and one group in each of 12 banks");
+    stim.default_index = 8'h5A;
+    load_records(4);
+    wr(ADDR_DEFAULT_NEXTHOP, stim.default_index);
+    foreach (banks[i]) begin
+      load_group(banks[i], banks[i], (banks[i] * 5) % 8, 1, 0);
+      stim.traffic_entries.push_back(banks[i]);
+    end
+    note("setup done");
+  endtask
+
+  // Read one mark, with the reserved bits checked by the model
+  task automatic read_mark(int bank, output int mark, input string what);
+    bit err;
+    bit [31:0] value;
+    ctl(0, ADDR_HIGH_WATER + 16'(bank), 0, err, value);
+    checks++;
+    if (err)
+      fail($sformatf("%s: read of HIGH_WATER[%0d] failed", what, bank));
+    mark = int'(value[4:0]);
+  endtask
+
+  // Restart one mark with data that a mark could hold, so that loaded data shows
+  task automatic restart_mark(int bank, input string what);
+    bit err;
+    bit [31:0] value;
+    ctl(1, ADDR_HIGH_WATER + 16'(bank), stim.rnd() | 32'h0000_001C, err, value);
+    checks++;
+    if (err)
+      fail($sformatf("%s: write of HIGH_WATER[%0d] failed", what, bank));
+  endtask
+
+  // Read every mark
+  task automatic read_marks(output int marks[16], input string what);
+    for (int bank = 0; bank < 16; bank++)
+      read_mark(bank, marks[bank], what);
+  endtask
+
+  // Queue one beat with keys of one entry on the given lanes
+  task automatic beat_to_entry(int e, bit [3:0] lanes, int label);
+    beat_t beat;
+    beat.valid = lanes;
+    beat.data = 0;
+    beat.tags = 0;
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        beat.data[32*lane +: 32] = stim.make_key(e);
+    beat.generated = 0;
+    beat.label = label;
+    beat_q.push_back(beat);
+  endtask
+
+  // Wait until every key has returned, without a note
+  task automatic settle_keys(string what);
+    int waited = 0;
+    while ((beat_q.size() > 0 || offer_busy || expect_q.size() > 0) && waited < 3000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    check(expect_q.size() == 0 && beat_q.size() == 0, $sformatf("%s: %0d keys never returned", what,
+                                                               expect_q.size() + beat_q.size()));
+  endtask
+
+  // Poll one bank's OCCUPANCY until a labelled beat has gone and every key has returned
+  task automatic poll_occupancy(int bank, int last_label, output int highest, output int polls);
+    bit err;
+    bit [31:0] value;
+    highest = 0;
+    polls = 0;
+    do begin
+      ctl_raw(0, ADDR_OCCUPANCY + 16'(bank), 0, err, value);
+      check(!err, $sformatf("read of OCCUPANCY[%0d] failed", bank));
+      polls++;
+      if (int'(value[4:0]) > highest)
+        highest = int'(value[4:0]);
+    end while ((!label_edge.exists(last_label) || expect_q.size() > 0) && polls < 100);
+  endtask
+
+  task automatic hw_address_edges();
+    bit [15:0] edges[2] = '{16'h0030, 16'h003F};
+    bit [31:0] patterns[2] = '{32'hFFFF_FFFF, 32'h0000_0017};
+    bit err;
+    bit [31:0] value;
+    note("hw_address_edges: the probe, reset values, and the addresses 002F, 0030, 003F and 0040");
+
+    // Probe for the marks
+    ctl_raw(0, ADDR_STATUS, 0, err, value);
+    check(!err && value[0] == 1'b0, $sformatf("hw_address_edges: STATUS reads %08h err %0b before the probe", value,
+                                              err));
+    ctl(0, ADDR_HIGH_WATER, 0, err, value);
+    check(!err, "hw_address_edges: the probe read of HIGH_WATER[0] failed");
+
+    // Check the reset value of the first and last mark
+    foreach (edges[i]) begin
+      ctl(0, edges[i], 0, err, value);
+      check(!err && value == 0, $sformatf("hw_address_edges: %04h reads %08h err %0b after reset", edges[i], value,
+                                          err));
+    end
+
+    // Read the last OCCUPANCY word, which refuses writes
+    ctl(0, ADDR_OCCUPANCY + 16'd15, 0, err, value);
+    check(!err, "hw_address_edges: read of 002F failed");
+    expect_error(1, ADDR_OCCUPANCY + 16'd15, 32'h0000_001F, "hw_address_edges: OCCUPANCY[15] is read-only");
+
+    // Write the first and last mark, whose data is ignored
+    foreach (edges[i]) begin
+      bit [15:0] addr = edges[i];
+      foreach (patterns[j]) begin
+        bit [31:0] data = patterns[j];
+        ctl(1, addr, data, err, value);
+        check(!err, $sformatf("hw_address_edges: write of %04h failed", addr));
+        ctl(0, addr, 0, err, value);
+        check(!err && value == 0,
+              $sformatf("hw_address_edges: %04h reads %08h err %0b after a write of %08h to an idle bank", addr, value,
+                        err, data));
+      end
+    end
+
+    // Try the first address past the marks
+    expect_error(0, 16'h0040, 0, "hw_address_edges: 0040 is unmapped");
+    expect_error(1, 16'h0040, 32'h0000_0001, "hw_address_edges: 0040 is unmapped");
+    note("hw_address_edges: done");
+  endtask
+
+  task automatic hw_burst_drain();
+    int bank = 3;
+    int lone_banks[6] = '{1, 2, 4, 6, 7, 11};
+    bit [3:0] lone_lanes[6] = '{4'b0100, 4'b1001, 4'b0001, 4'b1011, 4'b0110, 4'b1111};
+    int highest;
+    int polls;
+    int mark;
+    int again;
+    note("hw_burst_drain: 12 beats of four keys into bank 3, OCCUPANCY polled, the mark read after the burst drained");
+    next_label += 100;
+    burst(bank, 12, next_label);
+    poll_occupancy(bank, next_label + 11, highest, polls);
+    settle_keys("hw_burst_drain");
+    expect_read(ADDR_OCCUPANCY + 16'(bank), 0, 32'hFFFF_FFFF, "hw_burst_drain: OCCUPANCY[3] after the burst");
+    read_mark(bank, mark, "hw_burst_drain");
+    note($sformatf("hw_burst_drain: highest OCCUPANCY[3] seen %0d in %0d polls, HIGH_WATER[3] %0d", highest, polls,
+                   mark));
+    check(mark >= highest && mark >= 4 && mark <= CREDITS,
+          $sformatf("hw_burst_drain: HIGH_WATER[3] %0d, expected from %0d to %0d", mark,
+                    highest > 4 ? highest : 4, CREDITS));
+    core_wait(300);
+    read_mark(bank, again, "hw_burst_drain");
+    check(again == mark, $sformatf("hw_burst_drain: HIGH_WATER[3] went from %0d to %0d with the bank idle", mark,
+                                   again));
+
+    // Keys of one beat take their credits at one edge, so a lone beat's peak is its key count
+    note("hw_burst_drain: lone beats of one to four keys into banks 1, 2, 4, 6, 7 and 11, each peak exact");
+    foreach (lone_banks[i]) begin
+      beat_to_entry(lone_banks[i], lone_lanes[i], 0);
+      settle_keys("hw_burst_drain");
+    end
+    read_marks(mark_record, "hw_burst_drain");
+    for (int other = 0; other < 16; other++) begin
+      int expected = other == bank ? mark : 0;
+      foreach (lone_banks[i])
+        if (lone_banks[i] == other)
+          expected = stim.count_ones(lone_lanes[i]);
+      check(mark_record[other] == expected, $sformatf("hw_burst_drain: HIGH_WATER[%0d] %0d, expected %0d", other,
+                                                      mark_record[other], expected));
+    end
+  endtask
+
+  task automatic hw_restart_smaller();
+    int bank = 3;
+    int earlier[16] = mark_record;
+    int restarted[16];
+    int mark;
+    note("hw_restart_smaller: a write restarts HIGH_WATER[3] alone, then a burst of two keys sets it to 2");
+    check(earlier[bank] > 2, $sformatf("hw_restart_smaller: first burst left HIGH_WATER[3] at %0d", earlier[bank]));
+    restart_mark(bank, "hw_restart_smaller");
+    read_marks(restarted, "hw_restart_smaller");
+    check(restarted[bank] == 0, $sformatf("hw_restart_smaller: HIGH_WATER[3] %0d after a write with the bank idle",
+                                      restarted[bank]));
+    for (int other = 0; other < 16; other++)
+      if (other != bank)
+        check(restarted[other] == earlier[other],
+              $sformatf("hw_restart_smaller: HIGH_WATER[%0d] went from %0d to %0d on a write of HIGH_WATER[3]", other,
+                        earlier[other], restarted[other]));
+
+    // Check that other writes leave the marks alone
+    wr(ADDR_SCRATCH, 32'h0000_001F);
+    wr(ADDR_DEFAULT_NEXTHOP, stim.default_index);
+    expect_error(1, ADDR_OCCUPANCY + 16'(bank), 32'h0000_001F, "hw_restart_smaller: OCCUPANCY[3] is read-only");
+    read_mark(6, mark, "hw_restart_smaller");
+    check(mark == earlier[6], $sformatf("hw_restart_smaller: HIGH_WATER[6] went from %0d to %0d on other writes",
+                                       earlier[6], mark));
+
+    beat_to_entry(bank, 4'b0110, 0);
+    settle_keys("hw_restart_smaller");
+    read_mark(bank, mark, "hw_restart_smaller");
+    note($sformatf("hw_restart_smaller: HIGH_WATER[3] %0d after the first burst, %0d after the restart and two keys",
+                   earlier[bank], mark));
+    check(mark == 2,
+          $sformatf("hw_restart_smaller: HIGH_WATER[3] %0d after a restart and a burst of two keys, expected 2", mark));
+  endtask
+
+  // The read acts at one edge between ctl_req rising and ctl_ack rising. A beat of four keys into an idle bank
+  // takes its credits at the third edge after its transfer, so the mark is 0 before that and 4 after it.
+  task automatic hw_read_meets_rise();
+    int bank = 9;
+    int delays[$] = '{0, 4, 8, 12, 14, 16, 18, 20, 22, 24, 26, 28, 30, 32, 34, 50, 80, 90, 100};
+    int before_count = 0;
+    int after_count = 0;
+    int inside_count = 0;
+    longint window = 0;
+    string outcomes = "";
+    note($sformatf("hw_read_meets_rise: reads of HIGH_WATER[9] at %0d offsets from the edge that takes four credits",
+                   delays.size()));
+    foreach (delays[trial]) begin
+      int label;
+      int mark;
+      int later;
+      longint start;
+      longint ack;
+      longint take;
+      restart_mark(bank, "hw_read_meets_rise");
+      next_label++;
+      label = next_label;
+      fork
+        begin
+          core_wait(delays[trial]);
+          beat_to_entry(bank, 4'hF, label);
+        end
+        begin
+          core_wait(8);
+          read_mark(bank, mark, "hw_read_meets_rise");
+          start = last_ctl_start_time;
+          ack = ack_rise_cycle;
+        end
+      join
+      wait_label(label);
+      settle_keys("hw_read_meets_rise");
+      take = label_edge[label] + 3;
+      if (ack - start > window)
+        window = ack - start;
+      outcomes = {outcomes, $sformatf(" %0d:%0d", take - start, mark)};
+
+      // Check the bounds from ctl_req and ctl_ack, with a cycle of margin for coinciding edges
+      check(mark == 0 || mark == 4, $sformatf("hw_read_meets_rise: HIGH_WATER[9] read %0d, only 0 or 4 were held",
+                                              mark));
+      if (take <= start - 1) begin
+        before_count++;
+        check(mark == 4, $sformatf("hw_read_meets_rise: credits taken at edge %0d, read requested at %0d, read %0d",
+                                   take, start, mark));
+      end else if (take >= ack + 2) begin
+        after_count++;
+        check(mark == 0, $sformatf("hw_read_meets_rise: credits taken at edge %0d after ctl_ack rose at %0d, read %0d",
+                                   take, ack, mark));
+      end else
+        inside_count++;
+
+      // Read again to see the rise
+      if (mark != 4) begin
+        read_mark(bank, later, "hw_read_meets_rise");
+        check(later == 4, $sformatf("hw_read_meets_rise: a later read gave %0d, expected 4", later));
+      end
+    end
+    note($sformatf("hw_read_meets_rise: take minus request edge, and mark:%s", outcomes));
+    note($sformatf("hw_read_meets_rise: %0d reads after the rise, %0d before it, %0d with it inside the request",
+                   before_count, after_count, inside_count));
+    note($sformatf("hw_read_meets_rise: a read took at most %0d cycles from ctl_req to ctl_ack", window));
+    check(before_count > 0 && after_count > 0 && inside_count > 4,
+          "hw_read_meets_rise: the offsets did not reach both sides of the request");
+  endtask
+
+  // The write restarts the mark from the occupancy before its edge. Each trial first raises the mark above 4
+  // with two beats, then meets the write with one beat of four keys. A bank reads one row a cycle, so it returns
+  // at most one credit an edge.
+  task automatic hw_write_meets_credit();
+    int bank = 10;
+    int delays[$] = '{0, 6, 26, 30, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 46, 50, 58, 100, 110, 120};
+    int raised = 0;
+    int sampled = 0;
+    int full_count = 0;
+    int empty_count = 0;
+    int inside_count = 0;
+    int partial_count = 0;
+    longint window = 0;
+    string outcomes = "";
+    note($sformatf("hw_write_meets_credit: writes of HIGH_WATER[10] at %0d offsets from four credits taken and freed",
+                   delays.size()));
+    foreach (delays[trial]) begin
+      int label;
+      int mark_before = -1;
+      int mark;
+      longint start;
+      longint ack;
+      longint take;
+      longint drained;
+      next_label += 10;
+      label = next_label;
+      burst(bank, 2, label);
+      wait_label(label + 1);
+      settle_keys("hw_write_meets_credit");
+
+      // Sample the raised mark every fourth trial, since the two beats are the same each time
+      if (trial % 4 == 0) begin
+        read_mark(bank, mark_before, "hw_write_meets_credit");
+        sampled++;
+        if (mark_before > 4)
+          raised++;
+      end
+      fork
+        begin
+          core_wait(delays[trial]);
+          beat_to_entry(bank, 4'hF, label + 5);
+          wait_label(label + 5);
+          while (expect_q.size() > 0)
+            @(negedge core_clk);
+          drained = core_cycle;
+        end
+        begin
+          core_wait(30);
+          restart_mark(bank, "hw_write_meets_credit");
+          start = last_ctl_start_time;
+          ack = ack_rise_cycle;
+        end
+      join
+      settle_keys("hw_write_meets_credit");
+      read_mark(bank, mark, "hw_write_meets_credit");
+      take = label_edge[label + 5] + 3;
+      if (ack - start > window)
+        window = ack - start;
+      outcomes = {outcomes, $sformatf(" %0d:%0d", take - start, mark)};
+      if (mark > 0 && mark < 4)
+        partial_count++;
+
+      // Check the bounds, as no more than four credits were held after the request rose
+      check(mark <= 4, $sformatf("hw_write_meets_credit: HIGH_WATER[10] %0d after a write, %0d before it", mark,
+                                 mark_before));
+      if (take >= ack + 1) begin
+        full_count++;
+        check(mark == 4,
+              $sformatf("hw_write_meets_credit: credits taken at edge %0d after ctl_ack rose at %0d, mark %0d", take,
+                        ack, mark));
+      end else begin
+        if (ack - take < 4)
+          check(mark >= 4 - int'(ack - take),
+                $sformatf("hw_write_meets_credit: credits taken at edge %0d, ctl_ack rose at %0d, mark %0d", take, ack,
+                          mark));
+        if (drained + 2 <= start) begin
+          empty_count++;
+          check(mark == 0,
+                $sformatf("hw_write_meets_credit: keys returned by edge %0d, write requested at %0d, mark %0d",
+                          drained + 1, start, mark));
+        end else
+          inside_count++;
+      end
+    end
+    note($sformatf("hw_write_meets_credit: take minus request edge, and mark:%s", outcomes));
+    note($sformatf("hw_write_meets_credit: %0d writes before the take, %0d after the return, %0d in between",
+                   full_count, empty_count, inside_count));
+    note($sformatf("hw_write_meets_credit: %0d marks from 1 to 3, a write took %0d cycles at most from request to ack",
+                   partial_count, window));
+    check(raised == sampled, $sformatf("hw_write_meets_credit: two beats raised the mark above 4 in %0d of %0d samples",
+                                       raised, sampled));
+    check(full_count > 0 && empty_count > 0 && inside_count > 4,
+          "hw_write_meets_credit: the offsets did not reach both sides of the credit change");
+  endtask
+
+  task automatic hw_mgmt_reset();
+    int quiet_bank = 5;
+    int written_bank = 13;
+    int earlier[16];
+    bit err;
+    bit [31:0] value;
+    note("hw_mgmt_reset: management reset alone in mid-traffic, with a write of HIGH_WATER[13] in flight");
+    next_label += 100;
+    burst(quiet_bank, 6, next_label);
+    burst(written_bank, 6, next_label + 10);
+    settle_keys("hw_mgmt_reset");
+    stim.traffic_entries = '{1, 2, 3, 4, 6, 7, 9, 10, 11, 12};
+    stim.stream_mode = MODE_SPREAD;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    read_marks(earlier, "hw_mgmt_reset");
+    check(earlier[quiet_bank] > 0 && earlier[written_bank] > 0, "hw_mgmt_reset: the bursts left a mark at 0");
+    fork
+      begin
+        ctl_raw(1, ADDR_HIGH_WATER + 16'(written_bank), stim.rnd(), err, value);
+        check(last_ctl_status == 1, "hw_mgmt_reset: a write in flight during a management reset completed");
+      end
+      begin
+        while (ctl_req !== 1'b1)
+          @(negedge mgmt_clk);
+        mgmt_reset_assert();
+      end
+    join
+    #45;
+    ctl_req = 0;
+    mgmt_reset_release();
+    wait (mgmt_cycle >= mgmt_leave_edge);
+    mgmt_abort = 0;
+    ctl_gap = 0;
+    note("hw_mgmt_reset: a read of HIGH_WATER[5] in the first management cycle after the management reset ends");
+    ctl_raw(0, ADDR_HIGH_WATER + 16'(quiet_bank), 0, err, value);
+    check(!err && value == earlier[quiet_bank],
+          $sformatf("hw_mgmt_reset: HIGH_WATER[5] reads %08h err %0b, %0d before the reset and idle since", value, err,
+                    earlier[quiet_bank]));
+
+    // Accept either mark, since the core may have executed the write before the reset dropped it
+    ctl_raw(0, ADDR_HIGH_WATER + 16'(written_bank), 0, err, value);
+    check(!err && (value == earlier[written_bank] || value == 0),
+          $sformatf("hw_mgmt_reset: HIGH_WATER[13] reads %08h err %0b, %0d before and idle since", value, err,
+                    earlier[written_bank]));
+    note($sformatf("hw_mgmt_reset: the write in flight %s", value == 0 ? "restarted the mark" : "did not act"));
+    for (int other = 0; other < 16; other++)
+      if (other != quiet_bank && other != written_bank) begin
+        ctl_raw(0, ADDR_HIGH_WATER + 16'(other), 0, err, value);
+        check(!err && value >= earlier[other] && value <= CREDITS,
+              $sformatf("hw_mgmt_reset: HIGH_WATER[%0d] reads %08h err %0b, %0d before the reset", other, value, err,
+                        earlier[other]));
+      end
+
+    // Write again after the reset for a known start
+    next_label += 20;
+    burst(written_bank, 1, next_label);
+    wait_label(next_label);
+    restart_mark(written_bank, "hw_mgmt_reset");
+    read_mark(written_bank, value, "hw_mgmt_reset");
+    check(value <= 4, $sformatf("hw_mgmt_reset: HIGH_WATER[13] %0d after a write that met one beat of four keys",
+                                value));
+    ready_mode = READY_HIGH;
+    drain("hw_mgmt_reset");
+  endtask
+
+  // Record each move that MOVE_STATUS shows, and the banks it touched
+  task automatic note_move(ref bit [31:0] last_status, ref int moves_seen, ref bit may_traffic[16]);
+    bit err;
+    bit [31:0] value;
+    ctl_raw(0, ADDR_MOVE_STATUS, 0, err, value);
+    check(!err, "hw_all_banks: read of MOVE_STATUS failed");
+    if (value[30:8] != last_status[30:8] && (value[0] || value[30:8] != 0)) begin
+      moves_seen++;
+      may_traffic[int'(value[27:24])] = 1;
+      last_status = value;
+      note($sformatf("hw_all_banks: move of entry %0d from bank %0d to bank %0d seen", value[13:8], value[19:16],
+                     value[27:24]));
+    end
+  endtask
+
+  task automatic hw_all_banks();
+    int active[4] = '{1, 6, 11, 12};
+    int seen[16];
+    int live[16];
+    int final_marks[16];
+    bit may_traffic[16];
+    bit [31:0] last_status = 0;
+    int moves_seen = 0;
+    bit err;
+    bit [31:0] value;
+    note("hw_all_banks: complement groups beside four virus entries, every mark restarted");
+    for (int bank = 0; bank < 16; bank++) begin
+      seen[bank] = 0;
+      may_traffic[bank] = 0;
+    end
+
+    // Map a complement group beside each virus entry
+    for (int lane = 0; lane < 4; lane++) begin
+      int e = active[lane];
+      int bank = stim.entry_bank[e];
+      int row = stim.group_rows[e][0];
+      int slot = (stim.entry_slot[e] + 4) % 8;
+      load_group(63 - e, bank, slot, 0, 0);
+      write_row_entry(63 - e, 31 - row, stim.new_row(63 - e, 31 - row));
+      stim.group_rows[63 - e].push_back(31 - row);
+      stim.virus_key[lane] = stim.make_key_row(e, row);
+      may_traffic[bank] = 1;
+    end
+
+    // Restart every mark with the banks idle
+    for (int bank = 0; bank < 16; bank++)
+      restart_mark(bank, "hw_all_banks");
+
+    note("hw_all_banks: virus traffic with rebalancing at threshold 1, OCCUPANCY of every bank polled");
+    wr(ADDR_REBALANCE, 32'h0000_0101);
+    stim.virus_phase = 0;
+    stim.stream_mode = MODE_VIRUS;
+    for (int poll = 0; poll < 24; poll++) begin
+      int bank = poll < 16 ? poll : active[poll % 4];
+      ctl_raw(0, ADDR_OCCUPANCY + 16'(bank), 0, err, value);
+      check(!err, $sformatf("hw_all_banks: read of OCCUPANCY[%0d] failed", bank));
+      if (int'(value[4:0]) > seen[bank])
+        seen[bank] = int'(value[4:0]);
+      if (poll % 4 == 3)
+        note_move(last_status, moves_seen, may_traffic);
+    end
+
+    // Read the marks in traffic, each at least every occupancy read before it
+    read_marks(live, "hw_all_banks");
+    note_move(last_status, moves_seen, may_traffic);
+    stim.stream_mode = MODE_IDLE;
+    drain("hw_all_banks");
+    wr(ADDR_REBALANCE, REBALANCE_RESET);
+    note_move(last_status, moves_seen, may_traffic);
+    wait_moves_idle("hw_all_banks");
+    ctl_raw(0, ADDR_MOVE_COUNT, 0, err, value);
+    check(moves_seen == int'(value[15:0]) + int'(value[31:16]) && moves_seen > 0,
+          $sformatf("hw_all_banks: %0d moves seen, MOVE_COUNT %08h", moves_seen, value));
+    read_marks(final_marks, "hw_all_banks");
+    for (int bank = 0; bank < 16; bank++) begin
+      note($sformatf("hw_all_banks: bank %0d highest OCCUPANCY %0d, HIGH_WATER %0d in traffic, %0d after", bank,
+                     seen[bank], live[bank], final_marks[bank]));
+      check(live[bank] >= seen[bank] && live[bank] <= CREDITS,
+            $sformatf("hw_all_banks: HIGH_WATER[%0d] %0d in traffic, OCCUPANCY read %0d before", bank, live[bank],
+                      seen[bank]));
+      check(final_marks[bank] >= live[bank] && final_marks[bank] <= CREDITS,
+            $sformatf("hw_all_banks: HIGH_WATER[%0d] went from %0d to %0d", bank, live[bank], final_marks[bank]));
+      if (!may_traffic[bank])
+        check(final_marks[bank] == 0, $sformatf("hw_all_banks: HIGH_WATER[%0d] %0d in a bank without traffic", bank,
+                                                final_marks[bank]));
+    end
+    foreach (active[lane])
+      check(final_marks[active[lane]] > 0, $sformatf("hw_all_banks: HIGH_WATER[%0d] 0 in a bank with virus traffic",
+                                                     active[lane]));
+  endtask
+
+  task automatic hw_core_reset();
+    int e = 2;
+    int bank;
+    int mark;
+    bit err;
+    bit [31:0] value;
+
+    // Find where the moves left entry 2
+    ctl_raw(0, ADDR_DIRECTORY + 16'(e), 0, err, value);
+    bank = int'(value[3:0]);
+    note($sformatf("hw_core_reset: core reset alone in mid-traffic, with a read of HIGH_WATER[%0d] in flight", bank));
+    next_label += 100;
+    burst(e, 4, next_label);
+    settle_keys("hw_core_reset");
+    read_mark(bank, mark, "hw_core_reset");
+    check(mark >= 4, $sformatf("hw_core_reset: HIGH_WATER[%0d] %0d after a burst", bank, mark));
+    stim.traffic_entries = '{1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13};
+    stim.stream_mode = MODE_SPREAD;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    core_wait(100);
+    fork
+      begin
+        ctl_raw(0, ADDR_HIGH_WATER + 16'(bank), 0, err, value);
+        check(err, "hw_core_reset: a read of HIGH_WATER in flight during a core reset must fail");
+      end
+      begin
+        while (ctl_req !== 1'b1)
+          @(negedge core_clk);
+        #12.0;
+        core_reset_assert();
+      end
+    join
+
+    // Withdraw the parser's beat, so that no key arrives before the first read
+    stim.stream_mode = MODE_IDLE;
+    withdraw_percent = 100;
+    wait_core_seen(1);
+    ctl_raw(0, ADDR_HIGH_WATER + 16'(bank), 0, err, value);
+    check(err, "hw_core_reset: a read of HIGH_WATER during a core reset must fail");
+    check(last_ctl_cycles <= 3, $sformatf("hw_core_reset: failed read during core reset took %0d cycles",
+                                          last_ctl_cycles));
+    expect_error(1, ADDR_HIGH_WATER + 16'(bank), 32'h0, "hw_core_reset: write of HIGH_WATER during a core reset");
+    expect_error(0, ADDR_HIGH_WATER + 16'd15, 0, "hw_core_reset: read of HIGH_WATER during a core reset");
+    core_wait(30);
+    core_reset_release();
+    while (core_cycle < core_leave_edge)
+      @(negedge core_clk);
+    ctl_gap = 0;
+    note("hw_core_reset: a read of HIGH_WATER in the first management cycle after the core reset ends");
+    begin
+      int tries = 0;
+      do begin
+        ctl_raw(0, ADDR_HIGH_WATER + 16'(bank), 0, err, value);
+        tries++;
+      end while (err && tries < 10);
+      check(!err && value == 0, $sformatf("hw_core_reset: HIGH_WATER[%0d] reads %08h err %0b after the core reset",
+                                          bank, value, err));
+      note($sformatf("hw_core_reset: the read failed %0d times before the core was seen out of reset", tries - 1));
+    end
+    wait_core_seen(0);
+    withdraw_percent = 0;
+    ready_mode = READY_HIGH;
+    for (int other = 0; other < 16; other++)
+      expect_read(ADDR_HIGH_WATER + 16'(other), 0, 32'hFFFF_FFFF, "hw_core_reset: HIGH_WATER after the core reset");
+
+    // Load the group afresh, since a move may have copied another group over its old rows
+    note("hw_core_reset: one beat of four keys into bank 2 after the core reset");
+    load_group(e, 2, 2, 1, 0);
+    beat_to_entry(e, 4'hF, 0);
+    drain("hw_core_reset");
+    read_mark(2, mark, "hw_core_reset");
+    check(mark == 4, $sformatf("hw_core_reset: HIGH_WATER[2] %0d after one beat of four keys, expected 4", mark));
+  endtask
+
+  // Send requests back to back, which keeps the run short and the sweeps' request edges close together
+  task automatic test_high_water();
+    next_label = 0;
+    ack_rise_cycle = 0;
+    ctl_gap_limit = 0;
+    hw_address_edges();
+    setup_marks();
+    hw_burst_drain();
+    hw_restart_smaller();
+    hw_read_meets_rise();
+    hw_write_meets_credit();
+    hw_mgmt_reset();
+    hw_all_banks();
+    hw_core_reset();
+  endtask
+
+
   // Run limit
   longint limit_ns;
   initial begin
@@ -3250,6 +3877,7 @@
       "reset": test_reset();
       "random": test_random();
       "model_cases": test_model_cases();
+      "high_water": test_high_water();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/lfe_model.sv
+++ b/tb/lfe_model.sv
@@ -19,6 +19,7 @@
   localparam bit [15:0] ADDR_DECISION_TIME = 16'h0016;
   localparam bit [15:0] ADDR_BEAT_TIME = 16'h0017;
   localparam bit [15:0] ADDR_OCCUPANCY = 16'h0020;
+  localparam bit [15:0] ADDR_HIGH_WATER = 16'h0030;
   localparam bit [15:0] ADDR_DIRECTORY = 16'h0100;
   localparam bit [15:0] ADDR_SLOT = 16'h0200;
   localparam bit [15:0] ADDR_NEXTHOP = 16'h1000;
@@ -36,6 +37,7 @@
   localparam bit [31:0] ROW_SELECT_MASK = 32'h01FF_FFFF;
   localparam bit [31:0] DEFAULT_NEXTHOP_MASK = 32'h0000_00FF;
   localparam bit [31:0] REBALANCE_MASK = 32'h000F_1F01;
+  localparam bit [31:0] HIGH_WATER_MASK = 32'h0000_001F;
 
   // Slot states
   localparam int SLOT_FREE = 0;
@@ -191,6 +193,9 @@
     lfe_versions rows[int];
     lfe_versions records[256];
 
+    // High-water marks stay at their reset value until a beat transfers
+    bit marks_quiet;
+
     // Management registers
     bit [31:0] scratch;
     int core_reset_view;
@@ -240,12 +245,18 @@
       moves_done = 0;
       moves_cancelled = 0;
       moves_possible = 0;
+      marks_quiet = 1;
     endfunction
 
     function void management_reset();
       scratch = 0;
     endfunction
 
+    // A key beat transferred, so the marks may have risen
+    function void beat_accepted();
+      marks_quiet = 0;
+    endfunction
+
     // Bank table row, created unknown on first use
     function lfe_versions row_item(int bank, int row);
       int address = bank * 256 + row;
@@ -454,6 +465,14 @@
         return result;
       end
 
+      // Predict a mark only before any traffic, and its reserved bits always
+      if (addr >= ADDR_HIGH_WATER && addr < ADDR_HIGH_WATER + 16) begin
+        result.rdata = 0;
+        if (!write && (!marks_quiet || core_reset_view != 0))
+          result.rdata_mask = ~HIGH_WATER_MASK;
+        return result;
+      end
+
       // Directory
       if (addr >= ADDR_DIRECTORY && addr < ADDR_DIRECTORY + 64) begin
         int e = int'(addr - ADDR_DIRECTORY);
@@ -633,6 +652,8 @@
         return 1;
       if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + 16)
         return 1;
+      if (addr >= ADDR_HIGH_WATER && addr < ADDR_HIGH_WATER + 16)
+        return 1;
       if (addr >= ADDR_DIRECTORY && addr < ADDR_DIRECTORY + 64)
         return 1;
       if (addr >= ADDR_SLOT && addr < ADDR_SLOT + 128)
