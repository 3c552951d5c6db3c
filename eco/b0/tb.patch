--- a/tb/fennec_l2s_tb.sv
+++ b/tb/fennec_l2s_tb.sv
@@ -77,6 +77,7 @@
   bit sticky_expected;
   bit counters_monotonic;
   bit credit_freeze;
+  logic [3:0] fill_hold;
 
   // crossbar model
   request_t req_queue[$];
@@ -132,6 +133,7 @@
   ring_command_t ring_queue[$];
   ring_beat_t ring_returns[$];
   int ring_return_cycles[$];
+  int ring_return_edges[$];
   int ring_access_cycle;
   ring_beat_t ring_expect;
   logic [1:0] ring_mode;
@@ -142,6 +144,23 @@
   int background_index;
   bit ring_busy;
 
+  // upper bounds on the demand marks, from the requests sent and not yet
+  // answered, since the sequence began and since the last clear packet
+  int demand_high [4];
+  int demand_cycles [4];
+  int demand_peak [4];
+  int mark_high [4];
+  int mark_high_cleared [4];
+  int clear_ring_cycle;
+  logic [31:0] marks_last;
+  int marks_cold;
+
+  // commands sent one a ring cycle, and what this slice's reads returned
+  int sequence_start;
+  int sequence_length;
+  logic [31:0] sequence_data[$];
+  bit sequence_seen[$];
+
   // random numbers
   logic [63:0] model_state;
   logic [63:0] stim_state;
@@ -485,7 +504,7 @@
 
     if (!fill_active) begin
       for (int i = 0; i < fills.size(); i++)
-        if (int'(fills[i].due) <= core_cycle)
+        if (int'(fills[i].due) <= core_cycle && !fill_hold[fills[i].line[1:0]])
           eligible.push_back(i);
       if (eligible.size() > 0) begin
         pick = eligible[model_random() % eligible.size()];
@@ -509,6 +528,7 @@
       fills.delete();
     end
     core_in_reset = 1'b1;
+    marks_last = '0;
     fill_active = 1'b0;
     read_pending = '0;
     mem_fill_valid <= 1'b0;
@@ -531,9 +551,33 @@
     resp_credit <= 1'b0;
   endtask
 
+  // A request counts from the edge that ends the cycle after its req_valid
+  // cycle, and a mark takes the demand of the cycle that its edge ends, so the
+  // request can first be in a mark two edges after the one that samples it.
+  // It is counted here until the edge at which its response is seen.
+  task automatic track_demand();
+    int count [4];
+    count = '{0, 0, 0, 0};
+    foreach (outstanding[i])
+      if (int'(outstanding[i].cycle) + 2 <= core_cycle)
+        count[outstanding[i].line[1:0]]++;
+    for (int bank = 0; bank < 4; bank++) begin
+      demand_high[bank] = count[bank];
+      if (count[bank] > 0)
+        demand_cycles[bank]++;
+      if (count[bank] > demand_peak[bank])
+        demand_peak[bank] = count[bank];
+      if (count[bank] > mark_high[bank])
+        mark_high[bank] = count[bank];
+      if (count[bank] > mark_high_cleared[bank])
+        mark_high_cleared[bank] = count[bank];
+    end
+  endtask
+
   always @(posedge clk_core) begin
     core_cycle++;
     check_core_outputs();
+    track_demand();
     if (!rst_core_n)
       reset_core_models();
     else begin
@@ -618,11 +662,35 @@
       fail($sformatf("ring output %s, expected %s%s", beat_text(seen), beat_text(ring_expect), ring_data_known ? "" : " (data not compared)"));
   endtask
 
+  // A read leaving the node 32 ring cycles or more after the clear packet
+  // returns marks from after the clear, and an earlier one may return older.
+  function automatic void check_marks_bound(logic [31:0] value);
+    bit cleared;
+    int field;
+    int high;
+    cleared = ring_cycle - 1 - clear_ring_cycle >= 32;
+    if (value[31:20] !== 12'h0)
+      fail($sformatf("queue demand marks read %h, with bits 31:20 set", value));
+    for (int bank = 0; bank < 4; bank++) begin
+      field = int'(value[5*bank +: 5]);
+      high = cleared ? mark_high_cleared[bank] : mark_high[bank];
+      if (field > high)
+        fail($sformatf("queue demand mark of bank %0d reads %0d, more than the %0d requests the bank held at most%s", bank,
+                       field, high, cleared ? " since the clear" : ""));
+      if (counters_monotonic && value[5*bank +: 5] < marks_last[5*bank +: 5])
+        fail($sformatf("queue demand mark of bank %0d went back from %0d to %0d", bank, marks_last[5*bank +: 5], field));
+    end
+    marks_last = value;
+  endfunction
+
   task automatic ring_returned(ring_beat_t beat);
     ring_returns.push_back(beat);
     ring_return_cycles.push_back(core_cycle);
+    ring_return_edges.push_back(ring_cycle - 1);
     if (beat.node != 5'd31 || beat.write)
       return;
+    if (beat.addr == MARKS_ADDRESS)
+      check_marks_bound(beat.data);
     if (beat.addr == REG_STATUS && status_steady) begin
       if (beat.data[31:2] !== 30'b0 || beat.data[0] !== 1'b1 || beat.data[1] !== sticky_expected)
         fail($sformatf("status read %h, expected init done and sticky error %b", beat.data, sticky_expected));
@@ -677,13 +745,19 @@
     if (ring_in_valid && ring_in_node == 5'd0 && !ring_in_write) begin
       if (ring_in_addr == REG_CONTROL)
         ring_expect.data = ctrl_model;
-      else if (ring_in_addr <= REG_CONFLICT)
+      else if (ring_in_addr <= MARKS_ADDRESS)
         ring_data_known = 1'b0;
       else
         ring_expect.data = '0;
     end
-    if (ring_mode == RING_PASS && ring_in_valid && ring_in_node == 5'd0 && ring_in_write && ring_in_addr == REG_CONTROL)
+    if (ring_mode == RING_PASS && ring_in_valid && ring_in_node == 5'd0 && ring_in_write && ring_in_addr == REG_CONTROL) begin
       ctrl_model = ring_in_data & CONTROL_READABLE;
+      if (ring_in_data[1]) begin
+        clear_ring_cycle = ring_cycle;
+        mark_high_cleared = '{0, 0, 0, 0};
+        marks_last = '0;
+      end
+    end
 
     // next beat
     if (ring_queue.size() > 0) begin
@@ -698,9 +772,9 @@
       ring_in_valid <= 1'b1;
       ring_in_write <= 1'b0;
       ring_in_node <= 5'd0;
-      ring_in_addr <= background_index == 5 ? 8'd9 : 8'(background_index);
+      ring_in_addr <= background_index == 6 ? 8'd9 : 8'(background_index);
       ring_in_data <= model_random();
-      background_index = (background_index + 1) % 6;
+      background_index = (background_index + 1) % 7;
     end
     else begin
       ring_in_valid <= 1'b0;
@@ -1572,9 +1646,27 @@
     ring_busy = 1'b0;
   endtask
 
+  // every address above register 5 reads 0, and writes there are ignored
+  task automatic unused_registers();
+    ring_command_t commands[$];
+    for (int addr = 6; addr < 256; addr++)
+      commands.push_back({1'b1, 5'd0, 8'(addr), stim_random()});
+    for (int addr = 6; addr < 256; addr++)
+      commands.push_back({1'b0, 5'd0, 8'(addr), stim_random()});
+    ring_busy = 1'b1;
+    @(posedge clk_ring);
+    #0.01;
+    start_sequence(commands);
+    finish_sequence();
+    ring_busy = 1'b0;
+    for (int i = 250; i < 500; i++)
+      expect_sequence($sformatf("unused register %0d", i - 244), i, 32'h0);
+  endtask
+
   task automatic test_ring();
     logic [31:0] value;
     logic [31:0] conflicts;
+    logic [31:0] marks;
     int hits;
     int misses;
     warm(1, 0, 8, 1, 1);
@@ -1589,7 +1681,13 @@
     expect_register("after reset", REG_STATUS, 32'h1);
     expect_register("after warm-up", REG_MISS, misses);
     expect_register("after warm-up", REG_HIT, hits);
-    expect_register("unused", 8'd5, 32'h0);
+
+    // The warm-up's eight misses to bank 1 are all counted before the first
+    // fill, which comes at least 8 cycles after its read.
+    expect_marks("eight misses to bank 1", 0, 8, 0, 0);
+    ring_write(MARKS_ADDRESS, 32'h000f_ffff);
+    expect_marks("read-only", 0, 8, 0, 0);
+    unused_registers();
     expect_register("unused", 8'h80, 32'h0);
     expect_register("unused", 8'hff, 32'h0);
     ring_access(1'b1, 5'd3, REG_CONTROL, 32'hffff_ffff, value);
@@ -1604,10 +1702,11 @@
     ring_write(REG_CONTROL, 32'hffff_ffff);
     expect_register("readable bits", REG_CONTROL, CONTROL_READABLE);
 
-    // that write also cleared the counters
+    // that write also cleared the counters and the marks
     settle_ring();
     hits = 0;
     misses = 0;
+    expect_marks("cleared by a control write", 0, 0, 0, 0);
 
     // one allocation way
     ring_write(REG_CONTROL, 32'h0000_0101);
@@ -1650,10 +1749,12 @@
     expect_register("after core reset", REG_STATUS, 32'h1);
     expect_register("after core reset", REG_HIT, 0);
     expect_register("after core reset", REG_MISS, 0);
+    expect_marks("after core reset", 0, 0, 0, 0);
     mask_probe("way mask kept over core reset", 0, 22, 3);
     settle_ring();
     expect_register("counters disabled", REG_MISS, 0);
     expect_register("counters disabled", REG_HIT, 0);
+    expect_marks("counters disabled", 0, 0, 0, 0);
 
     // enable, clear and conflicts
     ring_write(REG_CONTROL, 32'h0000_0001);
@@ -1674,6 +1775,7 @@
     expect_register("cleared", REG_HIT, 0);
     expect_register("cleared", REG_MISS, 0);
     expect_register("cleared", REG_CONFLICT, 0);
+    expect_marks("cleared", 0, 0, 0, 0);
     expect_register("clear command", REG_CONTROL, 32'h0000_0001);
     for (int i = 0; i < 8; i++)
       send_read(address(1, i, 1), 8'h01);
@@ -1682,6 +1784,9 @@
     expect_register("after clear", REG_HIT, 8);
     expect_register("after clear", REG_MISS, 0);
     ring_read(REG_CONFLICT, conflicts);
+    ring_read(MARKS_ADDRESS, marks);
+    if (marks[9:5] < 5'd4 || (marks & ~32'h0000_03e0) !== 32'h0)
+      fail($sformatf("eight hits to bank 1: register 5 reads %h, expected at least 4 in bank 1 alone", marks));
     ring_write(REG_CONTROL, 32'h0000_0000);
     settle_ring();
     for (int i = 0; i < 16; i++)
@@ -1690,6 +1795,7 @@
     settle_ring();
     expect_register("disabled", REG_HIT, 8);
     expect_register("disabled", REG_CONFLICT, conflicts);
+    expect_register("disabled", MARKS_ADDRESS, marks);
 
     // reads during traffic
     ring_write(REG_CONTROL, 32'h0000_0001);
@@ -2181,14 +2287,16 @@
     logic [31:0] hits;
     logic [31:0] misses;
     logic [31:0] conflicts;
+    logic [31:0] marks;
     bit seen_clear;
     bit seen_second;
     counter_traffic(1500 + phase + (second[0] ? 0 : 8));
     settle_ring();
     read_counters(hits, misses, conflicts);
-    if (hits == 0 || misses == 0 || conflicts == 0)
-      fail($sformatf("clear phase %0d: counters hit %0d miss %0d conflict %0d before the clear, expected none at 0", phase,
-                     hits, misses, conflicts));
+    ring_read(MARKS_ADDRESS, marks);
+    if (hits == 0 || misses == 0 || conflicts == 0 || marks[14:10] == 5'd0 || marks[19:15] == 5'd0)
+      fail($sformatf("clear phase %0d: counters hit %0d miss %0d conflict %0d and marks %h before the clear, expected none at 0",
+                     phase, hits, misses, conflicts, marks));
 
     // sampled just after the edge, since the ring model counts at the edge
     ring_busy = 1'b1;
@@ -2222,10 +2330,11 @@
     // reads leave the node 32 ring cycles or more after the clear
     ring_wait(32);
     read_counters(hits, misses, conflicts);
-    lost = hits != 0 || misses != 0 || conflicts != 0;
+    ring_read(MARKS_ADDRESS, marks);
+    lost = hits != 0 || misses != 0 || conflicts != 0 || marks != 0;
     if (lost)
-      fail($sformatf("clear then %h in the next ring cycle, phase %0d: counters read hit %0d miss %0d conflict %0d, expected 0",
-                     second, phase, hits, misses, conflicts));
+      fail($sformatf("clear then %h in the next ring cycle, phase %0d: counters read hit %0d miss %0d conflict %0d and marks %h, expected 0",
+                     second, phase, hits, misses, conflicts, marks));
     expect_register("control after the pair", REG_CONTROL, second & CONTROL_READABLE);
     if (!second[0])
       set_control(32'h0000_0001);
@@ -2315,9 +2424,11 @@
     ring_write(REG_CONTROL, CONTROL_CLEAR);
     ring_wait(32);
     expect_counters("clear with counting disabled", 0, 0, 0);
+    expect_marks("clear with counting disabled", 0, 0, 0, 0);
     counter_traffic(1531);
     settle_ring();
     expect_counters("traffic with counting disabled", 0, 0, 0);
+    expect_marks("traffic with counting disabled", 0, 0, 0, 0);
     set_control(32'h0000_0001);
     counter_traffic(1532);
     settle_ring();
@@ -2327,6 +2438,607 @@
     flush_all_and_compare("clear");
   endtask
 
+  // queue demand marks
+
+  task automatic expect_marks(string where, int bank0, int bank1, int bank2, int bank3);
+    expect_register(where, MARKS_ADDRESS, marks_word(bank0, bank1, bank2, bank3));
+  endtask
+
+  // a clear command, then time for a read to return marks from after it
+  task automatic clear_marks(logic [31:0] control = 32'h0000_0003);
+    ring_write(REG_CONTROL, control);
+    ring_wait(32);
+  endtask
+
+  task automatic wait_sent(string where, int count);
+    int start;
+    start = core_cycle;
+    while (requests_sent < count && core_cycle - start < 2000)
+      @(posedge clk_core);
+    if (requests_sent < count)
+      fail($sformatf("%s: %0d requests sent of %0d after 2000 cycles", where, requests_sent, count));
+  endtask
+
+  // misses to one bank, each in a set of its own, with the bank's fills held
+  // back, so that every request stays in the bank's demand
+  task automatic held_burst(int bank, int count);
+    int target;
+    fill_hold[bank] = 1'b1;
+    target = requests_sent + req_queue.size() + count;
+    for (int i = 0; i < count; i++) begin
+      send_read(address(bank, marks_cold % 64, marks_cold), 8'h90 + 8'(bank));
+      marks_cold++;
+    end
+    wait_sent($sformatf("bank %0d burst", bank), target);
+    core_wait(4);
+  endtask
+
+  task automatic burst_and_release(int bank, int count);
+    held_burst(bank, count);
+    fill_hold[bank] = 1'b0;
+    drain($sformatf("bank %0d burst", bank), 20000, 4);
+  endtask
+
+  // the exact marks expected around a clear or reset hold only while the
+  // other traffic never asks for more than these
+  task automatic check_pinned(string where, int bank0, int bank1, int bank2, int bank3);
+    int limit [4];
+    limit = '{bank0, bank1, bank2, bank3};
+    for (int bank = 0; bank < 4; bank++)
+      if (demand_peak[bank] > limit[bank])
+        fail($sformatf("%s: bank %0d held up to %0d requests, so its mark is not pinned at %0d", where, bank,
+                       demand_peak[bank], limit[bank]));
+  endtask
+
+  // The commands go out one a ring cycle. The call is made just after a ring
+  // edge, and the first command is sampled at the second edge after it.
+  task automatic start_sequence(ring_command_t commands[$]);
+    sequence_start = ring_cycle + 2;
+    sequence_length = commands.size();
+    ring_returns.delete();
+    ring_return_cycles.delete();
+    ring_return_edges.delete();
+    foreach (commands[i])
+      ring_queue.push_back(commands[i]);
+  endtask
+
+  task automatic finish_sequence();
+    int index;
+    while (ring_cycle < sequence_start + sequence_length)
+      @(posedge clk_ring);
+    #0.01;
+    sequence_data.delete();
+    sequence_seen.delete();
+    for (int i = 0; i < sequence_length; i++) begin
+      sequence_data.push_back('x);
+      sequence_seen.push_back(1'b0);
+    end
+    foreach (ring_returns[i]) begin
+      index = ring_return_edges[i] - sequence_start;
+      if (index >= 0 && index < sequence_length && ring_returns[i].node == 5'd31 && !ring_returns[i].write) begin
+        sequence_data[index] = ring_returns[i].data;
+        sequence_seen[index] = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic expect_sequence(string where, int index, logic [31:0] expected);
+    if (!sequence_seen[index])
+      fail($sformatf("%s: the read sampled %0d ring cycles into the sequence did not come back", where, index));
+    else if (sequence_data[index] !== expected)
+      fail($sformatf("%s: register 5 reads %h, expected %h", where, sequence_data[index], expected));
+  endtask
+
+  function automatic ring_command_t marks_read();
+    return {1'b0, 5'd0, MARKS_ADDRESS, 32'h0};
+  endfunction
+
+  // a packet for another node, which passes the slice unchanged
+  function automatic ring_command_t ring_filler();
+    return {1'b0, 5'd9, REG_CONTROL, 32'h5a5a_0f0f};
+  endfunction
+
+  // With fills held, the queue's entries wait and the rest of the burst waits
+  // in the input FIFO, so the mark reads the queue depth plus those requests.
+  // Only queue entries send reads, which checks the planned depth.
+  task automatic test_marks_burst();
+    int extra [4];
+    int fields [4];
+    int count;
+    int reads_before;
+    extra = '{8, 5, 2, 7};
+    for (int bank = 0; bank < 4; bank++) begin
+      clear_marks();
+      expect_marks("before the burst", 0, 0, 0, 0);
+      count = PLANNED_QUEUE_DEPTH + extra[bank];
+      fields = '{0, 0, 0, 0};
+      fields[bank] = count;
+      reads_before = mem_reads;
+      held_burst(bank, count);
+      ring_wait(20);
+      expect_traffic($sformatf("bank %0d burst with fills held", bank), reads_before, mem_writes, PLANNED_QUEUE_DEPTH, 0);
+      expect_marks($sformatf("bank %0d: %0d misses with fills held", bank, count), fields[0], fields[1], fields[2],
+                   fields[3]);
+      fill_hold[bank] = 1'b0;
+      drain("burst after its fills", 20000, 4);
+      ring_wait(20);
+      expect_marks($sformatf("bank %0d: after the burst's fills", bank), fields[0], fields[1], fields[2], fields[3]);
+    end
+  endtask
+
+  // Eight hits to one bank in eight cycles. The bank starts an access at most
+  // every second cycle, so at most four have completed when the eighth counts,
+  // and the mark must read 4 to 8. The demand lasts less than one copy.
+  task automatic test_marks_short();
+    logic [31:0] value;
+    int field;
+    int longest;
+    int lowest;
+    longest = 0;
+    lowest = 32;
+    for (int bank = 0; bank < 4; bank++)
+      warm(bank, 0, 8, 1, 1);
+    drain("short bursts: warm-up", 20000, 4);
+    for (int round = 0; round < 3; round++)
+      for (int bank = 0; bank < 4; bank++) begin
+        clear_marks();
+        core_wait(5 * round + 2 * bank);
+        demand_cycles = '{0, 0, 0, 0};
+        for (int i = 0; i < 8; i++)
+          send_read(address(bank, i, 1), 8'h98);
+        drain("short burst", 20000, 4);
+        if (demand_cycles[bank] >= 32)
+          fail($sformatf("bank %0d: the short burst held demand for %0d cycles, not less than one copy", bank,
+                         demand_cycles[bank]));
+        if (demand_cycles[bank] > longest)
+          longest = demand_cycles[bank];
+        ring_wait(20);
+        ring_read(MARKS_ADDRESS, value);
+        field = int'(value[5*bank +: 5]);
+        if ((value & ~(32'h1f << 5 * bank)) !== 32'h0 || field < 4 || field > 8)
+          fail($sformatf("bank %0d: eight hits in eight cycles, register 5 reads %h, expected 4 to 8 in the bank's field alone",
+                         bank, value));
+        if (field < lowest)
+          lowest = field;
+      end
+    $display("short bursts: demand held at most %0d cycles, lowest mark %0d", longest, lowest);
+  endtask
+
+  // Pre-clear marks 16, 11, 9 and 0 stay pinned while bank 1 holds 5 misses
+  // and bank 2 takes a stream of hits, so a read up to 3 ring cycles after
+  // the clear packet returns them. One 32 cycles after it returns 0, 5, the
+  // stream's demand and 0.
+  task automatic test_marks_clear();
+    ring_command_t commands[$];
+    logic [31:0] value;
+    commands.push_back({1'b1, 5'd0, REG_CONTROL, 32'h0000_0003});
+    commands.push_back(marks_read());
+    commands.push_back(ring_filler());
+    commands.push_back(marks_read());
+    while (commands.size() < 32)
+      commands.push_back(ring_filler());
+    commands.push_back(marks_read());
+    for (int phase = 0; phase < 4; phase++) begin
+      clear_marks();
+      warm(2, 0, 8, 1, 1);
+      drain("clear: warm-up", 20000, 4);
+      burst_and_release(0, 16);
+      burst_and_release(1, 11);
+      burst_and_release(2, 9);
+      demand_peak = '{0, 0, 0, 0};
+      held_burst(1, 5);
+      for (int i = 0; i < 240; i++)
+        send_read(address(2, i % 8, 1), 8'h9a, 4);
+      ring_wait(4);
+      expect_marks("before the clear", 16, 11, 9, 0);
+
+      // sequence at a ring phase of its own, against the copy loop
+      ring_busy = 1'b1;
+      @(posedge clk_ring);
+      #0.01;
+      while (ring_cycle % 60 != 13 * phase) begin
+        @(posedge clk_ring);
+        #0.01;
+      end
+      start_sequence(commands);
+      finish_sequence();
+      ring_busy = 1'b0;
+      if (req_queue.size() == 0)
+        fail("clear: the stream of hits ended before the read 32 ring cycles after the clear");
+      expect_sequence("1 ring cycle after the clear", 1, marks_word(16, 11, 9, 0));
+      expect_sequence("3 ring cycles after the clear", 3, marks_word(16, 11, 9, 0));
+      value = sequence_data[32];
+      if (!sequence_seen[32] || value[4:0] !== 5'd0 || value[9:5] !== 5'd5 || value[14:10] == 5'd0 ||
+          value[19:15] !== 5'd0 || value[31:20] !== 12'h0)
+        fail($sformatf("32 ring cycles after the clear: register 5 reads %h, expected 0, 5, 1 to %0d and 0", value,
+                       mark_high_cleared[2]));
+      wait_outstanding("clear: stream of hits", 5, 4000);
+      check_pinned("clear", 16, 11, 9, 0);
+      fill_hold[1] = 1'b0;
+      drain("clear: held misses", 20000, 4);
+    end
+  endtask
+
+  // Demand while counting is off never reaches a mark, but it is still
+  // counted, so a burst held over the switch is marked once counting is on.
+  task automatic test_marks_enable();
+    int writes;
+    clear_marks(32'h0000_0002);
+    expect_marks("cleared with counting off", 0, 0, 0, 0);
+    held_burst(2, 12);
+    ring_wait(20);
+    expect_marks("12 misses held while counting is off", 0, 0, 0, 0);
+    fill_hold[2] = 1'b0;
+    drain("enable: burst while counting is off", 20000, 4);
+    set_control(32'h0000_0001);
+    ring_wait(20);
+    expect_marks("counting on after the burst", 0, 0, 0, 0);
+
+    set_control(32'h0000_0000);
+    held_burst(3, 11);
+    ring_wait(20);
+    expect_marks("11 misses held while counting is off", 0, 0, 0, 0);
+    set_control(32'h0000_0001);
+    ring_wait(20);
+    expect_marks("counting on with 11 misses held", 0, 0, 0, 11);
+    fill_hold[3] = 1'b0;
+    drain("enable: burst held over the switch", 20000, 4);
+    ring_wait(20);
+    expect_marks("after the fills", 0, 0, 0, 11);
+
+    // switched on and off in random traffic
+    counters_monotonic = 1'b1;
+    ring_background = 1'b1;
+    for (int i = 0; i < 600; i++)
+      random_request(0, 3, 40, 41, 10, 4, 2);
+    writes = 0;
+    while (req_queue.size() > 0) begin
+      ring_wait(stim_range(4, 30));
+      ring_write(REG_CONTROL, 32'(writes % 2 == 0 ? 0 : 1));
+      writes++;
+    end
+    drain("enable toggled in traffic", 20000, 4);
+    ring_background = 1'b0;
+    set_control(32'h0000_0001);
+    settle_ring();
+    expect_register("control after the toggles", REG_CONTROL, 32'h0000_0001);
+    counters_monotonic = 1'b0;
+    $display("marks_enable: %0d control writes in random traffic", writes);
+    flush_all_and_compare("marks_enable");
+  endtask
+
+  // A core reset in traffic with 6 misses held in bank 1. Reads while the pin
+  // is low and in the first ring cycle after the release return the last copy
+  // before the reset, one 32 ring cycles after it returns 0, and a new burst
+  // is counted from 0.
+  task automatic test_marks_core_reset();
+    ring_command_t commands[$];
+    warm(2, 0, 8, 1, 1);
+    drain("core reset: warm-up", 20000, 4);
+    clear_marks();
+    burst_and_release(0, 14);
+    burst_and_release(2, 9);
+    burst_and_release(3, 10);
+    demand_peak = '{0, 0, 0, 0};
+    held_burst(1, 6);
+    for (int i = 0; i < 300; i++)
+      send_read(address(2, i % 8, 1), 8'h9b, 4);
+    ring_wait(20);
+    expect_marks("before the core reset", 14, 6, 9, 10);
+    for (int i = 0; i < 6; i++)
+      commands.push_back(marks_read());
+    while (commands.size() < 37)
+      commands.push_back(ring_filler());
+    commands.push_back(marks_read());
+
+    // reset in mid-traffic, low from just before the first read to just
+    // before the sixth, which is sampled at the first edge after the release
+    check_pinned("core reset", 14, 6, 9, 10);
+    if (req_queue.size() == 0)
+      fail("core reset: the stream of hits ended before the reset");
+    ring_busy = 1'b1;
+    @(posedge clk_ring);
+    #0.01;
+    start_sequence(commands);
+    @(posedge clk_ring);
+    #2.0;
+    rst_core_n = 1'b0;
+    repeat (5)
+      @(posedge clk_ring);
+    #3.0;
+    rst_core_n = 1'b1;
+    req_queue.delete();
+    finish_sequence();
+    ring_busy = 1'b0;
+    for (int i = 0; i < 5; i++)
+      expect_sequence($sformatf("read %0d while rst_core_n is low", i), i, marks_word(14, 6, 9, 10));
+    expect_sequence("first ring cycle after the core reset", 5, marks_word(14, 6, 9, 10));
+    expect_sequence("32 ring cycles after the core reset", 37, marks_word(0, 0, 0, 0));
+
+    // the held misses were dropped with the demand
+    wait_core_ready("core reset");
+    held_burst(1, 7);
+    ring_wait(20);
+    expect_marks("burst after the core reset", 0, 7, 0, 0);
+    fill_hold[1] = 1'b0;
+    drain("core reset: burst after the release", 20000, 4);
+    ring_wait(20);
+    expect_marks("after the fills", 0, 7, 0, 0);
+  endtask
+
+  // A ring reset in traffic while counting is off and 6 misses are held in
+  // bank 3. The reset turns counting on, the demand is kept, and reads
+  // return 0 until the first copy after the release.
+  task automatic test_marks_ring_reset();
+    ring_command_t commands[$];
+    warm(0, 0, 8, 1, 1);
+    drain("ring reset: warm-up", 20000, 4);
+    clear_marks();
+    burst_and_release(0, 10);
+    burst_and_release(2, 13);
+    demand_peak = '{0, 0, 0, 0};
+    set_control(32'h0000_0000);
+    held_burst(3, 6);
+    for (int i = 0; i < 300; i++)
+      send_read(address(0, i % 8, 1), 8'h9c, 4);
+    ring_wait(20);
+    expect_marks("counting off before the ring reset", 10, 0, 13, 0);
+
+    // packets sampled at the first three edges after the release
+    commands.push_back(marks_read());
+    commands.push_back(marks_read());
+    commands.push_back(marks_read());
+    while (commands.size() < 32)
+      commands.push_back(ring_filler());
+    commands.push_back(marks_read());
+    commands.push_back({1'b0, 5'd0, REG_CONTROL, 32'h0});
+
+    // reset in mid-traffic
+    if (req_queue.size() == 0)
+      fail("ring reset: the stream of hits ended before the reset");
+    ring_busy = 1'b1;
+    ring_wait(2);
+    #3.0;
+    rst_ring_n = 1'b0;
+    fork
+      ring_wait(3);
+      core_wait(4);
+    join
+    @(posedge clk_ring);
+    #0.01;
+    start_sequence(commands);
+    @(posedge clk_ring);
+    #4.0;
+    rst_ring_n = 1'b1;
+    finish_sequence();
+    ring_busy = 1'b0;
+    expect_sequence("first ring cycle taken after the ring reset", 2, 32'h0);
+    expect_sequence("32 ring cycles after the ring reset", 32, marks_word(10, 0, 13, 6));
+
+    // the kept demand goes on counting
+    wait_outstanding("ring reset: stream of hits", 6, 4000);
+    held_burst(3, 4);
+    ring_wait(20);
+    expect_marks("4 more misses held after the ring reset", 10, 0, 13, 10);
+    check_pinned("ring reset", 10, 0, 13, 10);
+    fill_hold[3] = 1'b0;
+    drain("ring reset: held misses", 20000, 4);
+    ring_wait(20);
+    expect_marks("after the fills", 10, 0, 13, 10);
+  endtask
+
+  // Write misses to every bank, sent back to back with the fills held, keep
+  // 28 write-buffer entries in use at once, more than the other runs reach.
+  // Random byte masks are used because a write of no bytes would hide a
+  // shared entry, and each bank has its own source so that its responses
+  // need not wait for another bank's fills.
+  task automatic test_write_buffer_held();
+    logic [39:0] lines[$];
+    int reads_before;
+    int target;
+    fill_hold = 4'hf;
+    reads_before = mem_reads;
+    target = requests_sent + req_queue.size() + 28;
+    for (int i = 0; i < 28; i++) begin
+      lines.push_back(address(i % 4, 40 + i / 4, 60 + i));
+      send(OP_WRITE, lines[i], 8'h40 + 8'(i % 4), 1, 2'd2);
+    end
+    wait_sent("write buffer held", target);
+    core_wait(40);
+    expect_traffic("28 write misses with fills held", reads_before, mem_writes, 28, 0);
+
+    // bank 1 completes while the others hold their entries, and new writes
+    // take the entries that it released
+    fill_hold[1] = 1'b0;
+    wait_outstanding("bank 1 writes", 21, 2000);
+    target = requests_sent + req_queue.size() + 8;
+    for (int i = 0; i < 8; i++) begin
+      lines.push_back(address(1, 48 + i, 60 + i));
+      send(OP_WRITE, lines[$], 8'h46, 1, 2'd2);
+    end
+    wait_sent("writes into released entries", target);
+    core_wait(40);
+    fill_hold = '0;
+    drain("write buffer held");
+
+    // read-back
+    foreach (lines[i])
+      send_read(lines[i], 8'h45);
+    drain("write buffer read-back");
+    flush_all_and_compare("write buffer flush");
+  endtask
+
+  // A read miss waits in each queue entry in turn, behind misses held in the
+  // entries below, and a write of its line follows it. The write must wait
+  // for the read, so the bank sends one memory read a miss.
+  task automatic test_queue_dependency();
+    logic [39:0] line;
+    int reads_before;
+    int target;
+    for (int bank = 0; bank < 4; bank++)
+      for (int entry = 0; entry < PLANNED_QUEUE_DEPTH - 1; entry++) begin
+        fill_hold[bank] = 1'b1;
+        reads_before = mem_reads;
+        target = requests_sent + req_queue.size() + entry + 2;
+        for (int i = 0; i < entry; i++) begin
+          send_read(address(bank, marks_cold % 64, marks_cold), 8'h50);
+          marks_cold++;
+        end
+        line = address(bank, marks_cold % 64, marks_cold);
+        marks_cold++;
+        send_read(line, 8'h51);
+        send_write(line, 8'h52);
+        wait_sent($sformatf("bank %0d entry %0d", bank, entry), target);
+        core_wait(20);
+        expect_traffic($sformatf("bank %0d: write behind a read miss of its line in entry %0d, fills held", bank, entry),
+                       reads_before, mem_writes, entry + 1, 0);
+        fill_hold[bank] = 1'b0;
+        drain($sformatf("bank %0d entry %0d", bank, entry));
+      end
+    flush_all_and_compare("queue dependency flush");
+  endtask
+
+  // Hits to the four banks in turn, one offered each cycle with response
+  // credits never short, must reach the rate given for random banks.
+  task automatic test_hit_rate();
+    int start_sent;
+    int cycle_first;
+    int responses_first;
+    real rate;
+    for (int set = 0; set < 16; set++)
+      for (int bank = 0; bank < 4; bank++)
+        send_read(address(bank, set, 1), 8'h0f);
+    drain("hit rate warm-up");
+
+    start_sent = requests_sent;
+    for (int i = 0; i < 512; i++)
+      send_read(address(i % 4, (i / 4) % 16, 1), 8'(i % 16));
+    while (requests_sent < start_sent + 64)
+      @(posedge clk_core);
+    cycle_first = core_cycle;
+    responses_first = responses;
+    while (requests_sent < start_sent + 448)
+      @(posedge clk_core);
+    rate = real'(responses - responses_first) / real'(core_cycle - cycle_first);
+    $display("hit rate: %0d responses in %0d cycles", responses - responses_first, core_cycle - cycle_first);
+    if (rate < 0.9)
+      fail($sformatf("hits to the banks in turn: %0.3f responses a cycle, expected at least 0.9", rate));
+    drain("hit rate");
+  endtask
+
+  // With response credits held back and none left in the slice, hits to the
+  // banks in turn leave the input FIFO one a cycle until every return slot
+  // holds a response, and then no more leave.
+  task automatic test_return_slots();
+    int held;
+    int answered_before;
+    int pulses_before;
+    int first;
+    int start;
+    for (int set = 0; set < 18; set++)
+      for (int bank = 0; bank < 4; bank++)
+        send_read(address(bank, set, 1), 8'h0f);
+    drain("return slots warm-up");
+
+    // spend the credits the slice holds
+    credit_freeze = 1'b1;
+    core_wait(4);
+    held = slice_resp_credits;
+    answered_before = responses;
+    for (int i = 0; i < held; i++)
+      send_read(address(i % 4, 0, 1), 8'h60);
+    start = core_cycle;
+    while (responses - answered_before < held && core_cycle - start < 400)
+      @(posedge clk_core);
+    core_wait(20);
+    if (slice_resp_credits != 0)
+      fail($sformatf("return slots: the slice still holds %0d response credits", slice_resp_credits));
+
+    pulses_before = credit_pulses;
+    first = -1;
+    for (int i = 0; i < SLOTS + INPUT_FIFO_DEPTH; i++)
+      send_read(address(i % 4, 1 + (i / 4) % 17, 1), 8'(i % 16));
+    start = core_cycle;
+    while (core_cycle - start < 300) begin
+      @(posedge clk_core);
+      if (first < 0 && credit_pulses > pulses_before)
+        first = last_credit_cycle;
+    end
+    if (credit_pulses - pulses_before != SLOTS)
+      fail($sformatf("return slots: %0d requests left the input FIFO with response credits held back, expected %0d",
+                     credit_pulses - pulses_before, SLOTS));
+    else if (last_credit_cycle - first > SLOTS + 3)
+      fail($sformatf("return slots: %0d requests left the input FIFO over %0d cycles with slots free, expected one a cycle",
+                     SLOTS, last_credit_cycle - first + 1));
+    credit_freeze = 1'b0;
+    drain("return slots");
+  endtask
+
+  // Entries of two banks that wait for a way wake in the same cycle when the
+  // way mask is widened. Only the older may be granted in that cycle, because
+  // a second grant would meet it on the shared memory and response paths.
+  // Each waiter is placed by held misses in the entries below it, the first
+  // of which locks the only allowed way of the waiter's set.
+  task automatic wake_pair(int old_bank, int old_entry, int young_bank, int young_entry);
+    int banks [2];
+    int entries [2];
+    int reads_before;
+    int target;
+    banks = '{old_bank, young_bank};
+    entries = '{old_entry, young_entry};
+    set_control(32'h0000_0101);
+    reads_before = mem_reads;
+    for (int k = 0; k < 2; k++) begin
+      fill_hold[banks[k]] = 1'b1;
+      target = requests_sent + req_queue.size() + entries[k] + 1;
+      for (int i = 0; i < entries[k]; i++)
+        send_read(address(banks[k], 50 + i, marks_cold + i), 8'h70 + 8'(k));
+      send_read(address(banks[k], 50, marks_cold + PLANNED_QUEUE_DEPTH), 8'h72 + 8'(k));
+      marks_cold += PLANNED_QUEUE_DEPTH + 1;
+      wait_sent($sformatf("bank %0d waiter in entry %0d", banks[k], entries[k]), target);
+      core_wait(20);
+    end
+    expect_traffic("waiters placed", reads_before, mem_writes, old_entry + young_entry, 0);
+    set_control(32'h0000_0001);
+    core_wait(20);
+    expect_traffic($sformatf("bank %0d entry %0d and bank %0d entry %0d woken together", old_bank, old_entry, young_bank,
+                             young_entry), reads_before, mem_writes, old_entry + young_entry + 2, 0);
+    fill_hold = '0;
+    drain("woken pair");
+  endtask
+
+  task automatic test_wake_pairs();
+    wake_pair(3, 3, 1, 2);
+    wake_pair(3, 3, 2, 5);
+    wake_pair(0, 6, 2, 1);
+    wake_pair(2, 1, 0, 6);
+    flush_all_and_compare("woken pairs flush");
+  endtask
+
+  task automatic test_marks();
+    test_marks_burst();
+    next_sequence("marks_short");
+    test_marks_short();
+    next_sequence("marks_clear");
+    test_marks_clear();
+    next_sequence("marks_enable");
+    test_marks_enable();
+    next_sequence("marks_core_reset");
+    test_marks_core_reset();
+    next_sequence("marks_ring_reset");
+    test_marks_ring_reset();
+    next_sequence("write_buffer_held");
+    test_write_buffer_held();
+    next_sequence("queue_dependency");
+    test_queue_dependency();
+    next_sequence("hit_rate");
+    test_hit_rate();
+    next_sequence("return_slots");
+    test_return_slots();
+    next_sequence("wake_pairs");
+    test_wake_pairs();
+  endtask
+
   task automatic set_knobs(string name);
     pool_size = 16;
     credit_delay_max = 2;
@@ -2342,10 +3054,11 @@
     sticky_expected = 1'b0;
     counters_monotonic = 1'b0;
     credit_freeze = 1'b0;
+    fill_hold = '0;
     xbar_own_reset = 1'b0;
     xbar_rst_n = 1'b1;
     case (name)
-      "latency", "workload": begin
+      "latency", "workload", "hit_rate", "return_slots": begin
         pool_size = 64;
         credit_delay_max = 0;
       end
@@ -2398,11 +3111,22 @@
     @(posedge clk_core);
     #(core_period * 0.4);
     reset_both($sformatf("reset before %s", name));
+    reset_mark_bounds();
     touched_lines.delete();
     seed_random();
     $display("%s: %s sequence from core cycle %0d", test_name, name, core_cycle);
   endtask
 
+  task automatic reset_mark_bounds();
+    demand_high = '{0, 0, 0, 0};
+    demand_cycles = '{0, 0, 0, 0};
+    demand_peak = '{0, 0, 0, 0};
+    mark_high = '{0, 0, 0, 0};
+    mark_high_cleared = '{0, 0, 0, 0};
+    clear_ring_cycle = -1000;
+    marks_last = '0;
+  endtask
+
   // main sequence
   initial begin
     int eager;
@@ -2427,6 +3151,8 @@
     background_index = 0;
     for (int i = 0; i < 5; i++)
       counter_last[i] = '0;
+    reset_mark_bounds();
+    marks_cold = 5000;
 
     xbar_credits = 0;
     slice_resp_credits = 0;
@@ -2473,6 +3199,7 @@
     ring_queue.delete();
     ring_returns.delete();
     ring_return_cycles.delete();
+    ring_return_edges.delete();
     sent_history.delete();
     answered_history.delete();
     sent_history.push_back(0);
@@ -2536,6 +3263,18 @@
       "interleave": test_interleave();
       "in_order": test_in_order();
       "clear": test_clear();
+      "marks": test_marks();
+      "marks_burst": test_marks_burst();
+      "marks_short": test_marks_short();
+      "marks_clear": test_marks_clear();
+      "marks_enable": test_marks_enable();
+      "marks_core_reset": test_marks_core_reset();
+      "marks_ring_reset": test_marks_ring_reset();
+      "write_buffer_held": test_write_buffer_held();
+      "queue_dependency": test_queue_dependency();
+      "hit_rate": test_hit_rate();
+      "return_slots": test_return_slots();
+      "wake_pairs": test_wake_pairs();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/l2s_tb_pkg.sv
+++ b/tb/l2s_tb_pkg.sv
@@ -56,6 +56,14 @@
 
   localparam int CHIP_SLICES = 24;
 
+  // queue demand marks, register 5 from revision B0 on
+  localparam logic [7:0] MARKS_ADDRESS = 8'd5;
+
+  // The bench cannot read the design's QUEUE_DEPTH parameter, so the
+  // planned depth is given here and checked by the number of reads a held
+  // burst sends.
+  localparam int PLANNED_QUEUE_DEPTH = 8;
+
   // ring checker modes for the beat sampled at an edge
   localparam logic [1:0] RING_DROP = 2'd1;
   localparam logic [1:0] RING_EITHER = 2'd2;
@@ -89,6 +97,10 @@
     return int'((chip_line / 35'(lines_per_group)) % 35'(CHIP_SLICES));
   endfunction
 
+  function automatic logic [31:0] marks_word(int bank0, int bank1, int bank2, int bank3);
+    return {12'h0, 5'(bank3), 5'(bank2), 5'(bank1), 5'(bank0)};
+  endfunction
+
   function automatic logic [39:0] line_address(int bank, int set, int tag, logic [4:0] offset);
     return {tag[26:0], set[5:0], bank[1:0], offset};
   endfunction
