--- a/rtl/l2s_counters.sv
+++ b/rtl/l2s_counters.sv
@@ -116,11 +116,21 @@
   assign counter_clear = copy_taken & copy[1];
   assign error_clear = copy_taken & copy_error_clear;
 
+  // The wake is held for a second cycle, because the banks register the
+  // way mask, and an access that decides on the old mask in the first cycle
+  // of the new copy applies its wait one cycle after that.
+  logic config_change;
+  logic config_changed;
+
+  assign config_change = ({copy_next[10:2], copy_next[0]} != {copy[10:2], copy[0]});
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      config_changed <= 1'b0;
       config_wake <= 1'b0;
     end else begin
-      config_wake <= ({copy_next[10:2], copy_next[0]} != {copy[10:2], copy[0]});
+      config_changed <= config_change;
+      config_wake <= config_change | config_changed;
     end
   end
 
--- a/rtl/l2s_return_buffer.sv
+++ b/rtl/l2s_return_buffer.sv
@@ -69,10 +69,25 @@
 
   assign ready = ~free & complete & release_bit;
 
+  // round robin: while a slot at or after leave_start may leave, the slots
+  // below it are held back, so a slot that may leave waits for at most
+  // SLOTS - 1 others
+  logic [SLOT_WIDTH-1:0] leave_start;
+  logic [SLOTS-1:0]      ready_upper;
+  logic [SLOTS-1:0]      choice;
+
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      ready_upper[i] = ready[i] & (SLOT_WIDTH'(i) >= leave_start);
+    end
+  end
+
+  assign choice = (|ready_upper) ? ready_upper : ready;
+
   always_comb begin
     leave_slot = '0;
     for (int i = SLOTS - 1; i >= 0; i--) begin
-      if (ready[i]) begin
+      if (choice[i]) begin
         leave_slot = SLOT_WIDTH'(i);
       end
     end
@@ -80,6 +95,14 @@
 
   assign leave_valid = (|ready) & (credits != '0);
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      leave_start <= '0;
+    end else if (leave_valid) begin
+      leave_start <= leave_slot + SLOT_WIDTH'(1);
+    end
+  end
+
   always_comb begin
     leave_onehot = '0;
     leave_onehot[leave_slot] = leave_valid;
