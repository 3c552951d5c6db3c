--- a/rtl/l2s_counters.sv
+++ b/rtl/l2s_counters.sv
@@ -89,10 +89,21 @@
     copy <= copy_next;
   end
 
+  logic copy_error_clear;
+
+  always_ff @(posedge clk) begin
+    if (!loop_rst_n) begin
+      copy_error_clear <= 1'b0;
+    end else if (cfg_capture) begin
+      copy_error_clear <= cfg_data[3];
+    end
+  end
+
   // The clear bit of a copy is a command, so it takes effect once, in the
   // cycle after the copy is taken, and changes of it wake nobody.
   logic copy_taken;
   logic counter_clear;
+  logic error_clear;
 
   always_ff @(posedge clk) begin
     if (!loop_rst_n) begin
@@ -103,6 +114,7 @@
   end
 
   assign counter_clear = copy_taken & copy[1];
+  assign error_clear = copy_taken & copy_error_clear;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -146,8 +158,11 @@
       hit_q <= hit;
       miss_q <= miss;
       conflict_q <= conflict;
+      // an error dropped at the clear's own edge is kept
       if (fill_error) begin
         fill_error_seen <= 1'b1;
+      end else if (error_clear) begin
+        fill_error_seen <= 1'b0;
       end
     end
   end
--- a/rtl/l2s_ring_node.sv
+++ b/rtl/l2s_ring_node.sv
@@ -67,9 +67,11 @@
 
   // control register
   // Bit 1 is the pending counter clear. A write of 0 leaves it alone, and
-  // the copy that carries it to the core drops it.
+  // the copy that carries it to the core drops it. The error clear of bit 3
+  // is held the same way.
   logic control_write;
   logic cfg_launch;
+  logic error_clear;
 
   assign control_write = ours & ring_in_write & (ring_in_addr == REG_CONTROL);
 
@@ -86,6 +88,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_clear <= 1'b0;
+    end else begin
+      error_clear <= (error_clear & ~cfg_launch) | (control_write & ring_in_data[3]);
+    end
+  end
+
   always_comb begin
     case (ring_in_addr)
       REG_CONTROL: read_value = {16'd0, control[10:3], 5'd0, control[2], 1'b0, control[0]};
@@ -122,6 +132,7 @@
 
   // configuration to the core
   logic [10:0] cfg_hold;
+  logic        cfg_error_clear;
 
   assign cfg_launch = loop_rst_n & (cfg_req == cfg_ack_sync);
 
@@ -135,7 +146,16 @@
     end
   end
 
-  assign cfg_data = {16'd0, cfg_hold[10:3], 5'd0, cfg_hold[2:0]};
+  // the carried error clear keeps its value until the copy is acknowledged
+  always_ff @(posedge clk) begin
+    if (!loop_rst_n) begin
+      cfg_error_clear <= 1'b0;
+    end else if (cfg_launch) begin
+      cfg_error_clear <= error_clear;
+    end
+  end
+
+  assign cfg_data = {16'd0, cfg_hold[10:3], 4'd0, cfg_error_clear, cfg_hold[2:0]};
 
   // counter shadows from the core
   logic snap_capture;
