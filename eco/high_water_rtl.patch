--- a/rtl/lfe_config.sv
+++ b/rtl/lfe_config.sv
@@ -113,6 +113,7 @@
   logic                                region_flush;
   logic                                region_core;
   logic                                region_occupancy;
+  logic                                region_high_water;
   logic                                region_directory;
   logic                                region_slot;
   logic                                region_nexthop;
@@ -153,6 +154,10 @@
   logic [3:0]                          counter_carry;
   logic [31:0]                         beat_time;
   logic [31:0]                         decision_time;
+  logic [BANKS-1:0][CREDIT_BITS-1:0]   high_water;
+  logic                                high_water_request;
+  logic                                high_water_write;
+  logic [31:0]                         high_water_rdata;
 
   // Staging
   logic [2:0]                          row_stage_enable;
@@ -221,6 +226,7 @@
     region_flush <= request_address[15:4] == 12'h000;
     region_core <= request_address[15:3] == 13'h0002;
     region_occupancy <= request_address[15:4] == 12'h002;
+    region_high_water <= request_address[15:4] == 12'h003;
     region_directory <= request_address[15:6] == 10'h004;
     region_slot <= request_address[15:7] == 9'h004;
     region_nexthop <= request_address[15:9] == 7'h08;
@@ -447,6 +453,28 @@
     end
   end
 
+  // Serve the high-water marks
+  // The decode above still takes their region for unmapped. Their answer replaces its error in the result
+  // register instead, so that the routed top's edit leaves the release's decode as it is.
+  assign high_water_request = state == STATE_EXECUTE && region_high_water;
+  assign high_water_write = high_water_request && request_write;
+  assign high_water_rdata = high_water_request && !request_write ? {27'h0000000, high_water[request_address[3:0]]} : '0;
+
+  // Track each bank's highest occupancy
+  // A write restarts the mark from the occupancy before its edge, so a credit change at that edge
+  // reaches the mark one edge later and is never lost.
+  always_ff @(posedge core_clk) begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      if (!core_reset_n) begin
+        high_water[bank] <= '0;
+      end else if (high_water_write && request_address[3:0] == bank[3:0]) begin
+        high_water[bank] <= occupancy[bank*CREDIT_BITS +: CREDIT_BITS];
+      end else if (occupancy[bank*CREDIT_BITS +: CREDIT_BITS] > high_water[bank]) begin
+        high_water[bank] <= occupancy[bank*CREDIT_BITS +: CREDIT_BITS];
+      end
+    end
+  end
+
   // Acknowledge while the request is still seen
   // An operation whose request fell during a management reset ends without an acknowledge.
   always_ff @(posedge core_clk) begin
@@ -462,8 +490,8 @@
   // Load the result only while the acknowledge is low
   always_ff @(posedge core_clk) begin
     if (finish && request_seen && !cross_ack) begin
-      cross_error <= finish_error;
-      cross_rdata <= finish_error ? 32'h00000000 : finish_rdata;
+      cross_error <= finish_error && !high_water_request;
+      cross_rdata <= (finish_error ? 32'h00000000 : finish_rdata) | high_water_rdata;
     end
   end
 
