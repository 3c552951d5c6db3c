--- a/rtl/fennec_l2s.sv
+++ b/rtl/fennec_l2s.sv
@@ -105,6 +105,8 @@
   logic [MASK_WIDTH-1:0]     head_mask;
   logic [SOURCE_WIDTH-1:0]   head_source;
   logic [WB_INDEX_WIDTH-1:0] head_wb_index;
+  logic [NUM_BANKS-1:0]      bank_complete;
+  logic [NUM_BANKS-1:0][DEMAND_WIDTH-1:0] demand;
 
   // credits follow the tag sweep and the first configuration copy
   logic config_loaded;
@@ -125,6 +127,7 @@
     .req_data      (req_data),
     .req_credit    (req_credit),
     .queue_free    (queue_free),
+    .bank_complete (bank_complete),
     .slot_free     (slot_free),
     .wb_free_index (wb_free_index),
     .wb_alloc      (wb_alloc),
@@ -136,7 +139,8 @@
     .head_set      (head_set),
     .head_mask     (head_mask),
     .head_source   (head_source),
-    .head_wb_index (head_wb_index)
+    .head_wb_index (head_wb_index),
+    .demand        (demand)
   );
 
   // per-bank signals
@@ -171,6 +175,13 @@
   logic                      s3_filled      [NUM_BANKS];
   logic                      s3_lock_cleared[NUM_BANKS];
 
+  // entries leaving the queues, for the demand counters
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      bank_complete[b] = s3_valid[b] & s3_complete[b];
+    end
+  end
+
   logic                      bank_wb_read_valid    [NUM_BANKS];
   logic [WB_INDEX_WIDTH-1:0] bank_wb_read_index    [NUM_BANKS];
   // verilator lint_off UNUSEDSIGNAL
@@ -764,7 +775,7 @@
   logic [31:0] cfg_data;
   logic        cfg_ack;
   logic        snap_req;
-  logic [97:0] snap_data;
+  logic [117:0] snap_data;
   logic        snap_ack;
   // verilator lint_off UNUSEDSIGNAL
   logic        counter_enable;
@@ -779,6 +790,7 @@
     .conflict        (conflict),
     .init_done       (init_done),
     .fill_error      (fill_error),
+    .demand          (demand),
     .cfg_req         (cfg_req),
     .cfg_data        (cfg_data),
     .cfg_ack         (cfg_ack),
--- a/rtl/l2s_counters.sv
+++ b/rtl/l2s_counters.sv
@@ -10,6 +10,7 @@
   input  logic        conflict,
   input  logic        init_done,
   input  logic        fill_error,
+  input  logic [NUM_BANKS-1:0][DEMAND_WIDTH-1:0] demand,
 
   input  logic        cfg_req,
   // verilator lint_off UNUSEDSIGNAL
@@ -18,7 +19,7 @@
   output logic        cfg_ack,
 
   output logic        snap_req,
-  output logic [97:0] snap_data,
+  output logic [117:0] snap_data,
   input  logic        snap_ack,
 
   input  logic        ring_reset_sync,
@@ -164,6 +165,19 @@
     end
   end
 
+  // queue demand marks
+  logic [NUM_BANKS-1:0][DEMAND_WIDTH-1:0] mark;
+
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (!rst_n || counter_clear) begin
+        mark[b] <= '0;
+      end else if (counter_enable && (demand[b] > mark[b])) begin
+        mark[b] <= demand[b];
+      end
+    end
+  end
+
   // counter snapshot
   logic snap_idle;
   logic snap_load;
@@ -188,7 +202,7 @@
   );
 
   always_ff @(posedge snap_clk) begin
-    snap_data <= {fill_error_seen, init_done, conflict_count, miss_count, hit_count};
+    snap_data <= {mark, fill_error_seen, init_done, conflict_count, miss_count, hit_count};
   end
 
 endmodule
--- a/rtl/l2s_pkg.sv
+++ b/rtl/l2s_pkg.sv
@@ -16,6 +16,7 @@
   localparam int WB_INDEX_WIDTH = 6;
   localparam int WB_ENTRIES = 64;
   localparam int INPUT_FIFO_DEPTH = 8;
+  localparam int DEMAND_WIDTH = 5;
 
   // opcodes
   localparam logic [1:0] OP_READ = 2'd0;
@@ -33,6 +34,7 @@
   localparam logic [7:0] REG_HIT = 8'd2;
   localparam logic [7:0] REG_MISS = 8'd3;
   localparam logic [7:0] REG_CONFLICT = 8'd4;
+  localparam logic [7:0] REG_MARKS = 8'd5;
   localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0001;
 
 endpackage
--- a/rtl/l2s_req_in.sv
+++ b/rtl/l2s_req_in.sv
@@ -17,6 +17,7 @@
   output logic                      req_credit,
 
   input  logic [NUM_BANKS-1:0]      queue_free,
+  input  logic [NUM_BANKS-1:0]      bank_complete,
   input  logic                      slot_free,
 
   input  logic [WB_INDEX_WIDTH-1:0] wb_free_index,
@@ -30,7 +31,9 @@
   output logic [SET_WIDTH-1:0]      head_set,
   output logic [MASK_WIDTH-1:0]     head_mask,
   output logic [SOURCE_WIDTH-1:0]   head_source,
-  output logic [WB_INDEX_WIDTH-1:0] head_wb_index
+  output logic [WB_INDEX_WIDTH-1:0] head_wb_index,
+
+  output logic [NUM_BANKS-1:0][DEMAND_WIDTH-1:0] demand
 );
 
   localparam int PTR_WIDTH = 3;
@@ -146,6 +149,29 @@
     end
   end
 
+  // queue demand by bank
+  // A request counts from the edge that takes it out of the port register,
+  // into the fifo or straight into its queue, until its entry completes.
+  logic [NUM_BANKS-1:0] demand_enter;
+
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      demand_enter[b] = port_valid & (port_bank == 2'(b));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (!rst_n) begin
+        demand[b] <= '0;
+      end else if (demand_enter[b] & ~bank_complete[b]) begin
+        demand[b] <= demand[b] + 1'b1;
+      end else if (bank_complete[b] & ~demand_enter[b]) begin
+        demand[b] <= demand[b] - 1'b1;
+      end
+    end
+  end
+
   // request credits
   // credits owed are counted rather than sent at once, because the eight
   // initial credits and the first admissions can fall in the same cycles.
--- a/rtl/l2s_ring_node.sv
+++ b/rtl/l2s_ring_node.sv
@@ -21,7 +21,7 @@
   input  logic        cfg_ack,
 
   input  logic        snap_req,
-  input  logic [97:0] snap_data,
+  input  logic [117:0] snap_data,
   output logic        snap_ack,
 
   input  logic        core_reset_sync
@@ -59,7 +59,7 @@
 
   // registers
   logic [10:0] control;
-  logic [97:0] shadow;
+  logic [117:0] shadow;
   logic        ours;
   logic [31:0] read_value;
 
@@ -93,6 +93,7 @@
       REG_HIT: read_value = shadow[31:0];
       REG_MISS: read_value = shadow[63:32];
       REG_CONFLICT: read_value = shadow[95:64];
+      REG_MARKS: read_value = {12'd0, shadow[117:98]};
       default: read_value = 32'd0;
     endcase
   end
