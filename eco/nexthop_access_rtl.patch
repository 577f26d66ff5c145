--- a/rtl/lfe_nexthop.sv
+++ b/rtl/lfe_nexthop.sv
@@ -50,7 +50,6 @@
   logic [LANES-1:0]                           address_hit;
   logic [LANES-1:0]                           address_default;
   logic [LANES*TAG_BITS-1:0]                  address_tag;
-  logic                                       address_any;
   logic                                       address_free;
   logic [LANES-1:0][NEXTHOP_BITS-1:0]         address_record;
 
@@ -62,6 +61,7 @@
   logic [LANES-1:0]                           read_hit;
   logic [LANES*TAG_BITS-1:0]                  read_tag;
   logic                                       read_full;
+  logic                                       read_stale;
   logic                                       read_move;
   logic                                       read_hold;
   logic                                       read_free;
@@ -86,7 +86,6 @@
   // Control access
   access_state_t                              access_state;
   logic                                       access_pending;
-  logic                                       access_take;
   logic [WAIT_BITS-1:0]                       wait_count;
   logic                                       wait_expired;
   logic                                       idle_seen;
@@ -94,26 +93,27 @@
 
   // Find which stages can move
   // A result beat leaves the read stage only into a free place, so the stages behind it never depend on
-  // res_ready. A beat that cannot leave is read again from its own address. Lanes are packed from lane 0,
-  // so lane 0 tells whether a stage holds a beat.
-  assign address_any = address_valid[0] | address_access;
+  // res_ready. A beat that cannot leave is read again from its own address. A control access takes the
+  // copies in its cycle even then, so the held beat is stale for a cycle and is read again before it
+  // leaves, and a beat in the address stage waits for the cycle after the access. Lanes are packed from
+  // lane 0, so lane 0 tells whether a stage holds a beat.
   assign read_full = read_valid[0];
   assign buffer_full = buffer_valid[0];
   assign output_full = output_valid[0];
-  assign read_move = read_full & ~buffer_full;
-  assign read_hold = read_full & buffer_full;
+  assign read_hold = read_full & (buffer_full | read_stale);
+  assign read_move = read_full & ~read_hold;
   assign read_free = ~read_hold;
-  assign address_free = ~address_any | read_free;
+  assign address_free = ~address_valid[0] | (read_free & ~address_access);
   assign output_load = ~output_full | res_ready;
 
   // Give a control access a retirement cycle
   // It takes the cycle after one in which nothing could retire, or the next cycle once it has waited
-  // WAIT_LIMIT cycles. Both are known from registers, so the access never waits on this cycle's retirement.
+  // WAIT_LIMIT cycles. Both are known from registers, so the access never waits on this cycle's retirement
+  // or on res_ready.
   assign access_pending = nexthop_request & (access_state == ACCESS_IDLE);
   assign wait_expired = wait_count == WAIT_BITS'(WAIT_LIMIT);
   assign access_turn = access_pending & (idle_seen | wait_expired);
   assign retire_enable = address_free & ~access_turn;
-  assign access_take = address_free & access_turn;
 
   // Load the address stage
   always_ff @(posedge core_clk) begin
@@ -122,23 +122,23 @@
       address_access <= 1'b0;
       idle_seen <= 1'b0;
     end else begin
-      idle_seen <= address_free & ~access_take & ~retire_valid[0];
+      idle_seen <= address_free & ~access_turn & ~retire_valid[0];
+      address_access <= access_turn;
       if (address_free) begin
         address_valid <= retire_valid;
-        address_access <= access_take;
       end
     end
   end
 
   // Resolve misses to the default record after the register
   always_ff @(posedge core_clk) begin
+    address_write <= nexthop_write;
     if (address_free) begin
-      address_write <= nexthop_write;
       address_tag <= tag_data;
       address_hit <= retire_hit;
       for (int lane = 0; lane < LANES; lane++) begin
-        address_default[lane] <= ~access_take & ~retire_hit[lane];
-        address_index[lane] <= access_take ? nexthop_index : retire_nexthop[lane*NEXTHOP_BITS +: NEXTHOP_BITS];
+        address_default[lane] <= ~retire_hit[lane];
+        address_index[lane] <= retire_nexthop[lane*NEXTHOP_BITS +: NEXTHOP_BITS];
       end
     end
   end
@@ -150,16 +150,21 @@
   end
 
   // Drive the four copies
-  // A write goes to every copy in the same cycle, and a control read uses copy 0.
+  // A write goes to every copy in the same cycle, and a control read uses copy 0. The request holds its
+  // index and data until it is done, so the access takes them straight from the control side.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      if (read_hold) begin
+      if (address_access) begin
+        copy_enable[lane] = address_write | (lane == 0);
+        copy_write[lane] = address_write;
+        copy_address[lane] = nexthop_index;
+      end else if (read_hold) begin
         copy_enable[lane] = read_valid[lane];
         copy_write[lane] = 1'b0;
         copy_address[lane] = read_index[lane];
       end else begin
-        copy_enable[lane] = address_valid[lane] | (address_access & (address_write | (lane == 0)));
-        copy_write[lane] = address_access & address_write;
+        copy_enable[lane] = address_valid[lane];
+        copy_write[lane] = 1'b0;
         copy_address[lane] = address_record[lane];
       end
     end
@@ -202,15 +207,20 @@
   );
 
   // Load the read stage unless its beat is read again
+  // The beat of the address stage stays there in an access cycle, since the copies did not read it.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       read_valid <= '0;
+      read_stale <= 1'b0;
       read_access <= 1'b0;
       read_access_read <= 1'b0;
-    end else if (read_free) begin
-      read_valid <= address_valid;
+    end else begin
+      read_stale <= read_hold & address_access;
       read_access <= address_access;
       read_access_read <= address_access & ~address_write;
+      if (read_free) begin
+        read_valid <= address_access ? '0 : address_valid;
+      end
     end
   end
 
@@ -305,14 +315,14 @@
       nexthop_done <= 1'b0;
     end else begin
       nexthop_done <= read_access;
-      if (access_take) begin
+      if (access_turn) begin
         wait_count <= '0;
       end else if (access_pending && !wait_expired) begin
         wait_count <= wait_count + WAIT_BITS'(1);
       end
       case (access_state)
         ACCESS_IDLE: begin
-          if (access_take) begin
+          if (access_turn) begin
             access_state <= ACCESS_BUSY;
           end
         end
