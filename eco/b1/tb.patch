--- a/tb/fennec_l2s_tb.sv
+++ b/tb/fennec_l2s_tb.sv
@@ -155,6 +155,12 @@
   logic [31:0] marks_last;
   int marks_cold;
 
+  // the last error clear packet, and the core edge that took the last stray fill
+  int error_clear_ring_cycle;
+  int error_clear_core_cycle;
+  bit sticky_before_clear;
+  int stray_taken_cycle;
+
   // commands sent one a ring cycle, and what this slice's reads returned
   int sequence_start;
   int sequence_length;
@@ -495,8 +501,10 @@
     if (mem_fill_valid && mem_fill_ready === 1'b1) begin
       fills_taken++;
       progress_cycle = core_cycle;
-      if (fill_current.stray)
+      if (fill_current.stray) begin
         strays_taken++;
+        stray_taken_cycle = core_cycle;
+      end
       else
         read_pending[fill_current.id] = 1'b0;
       fill_active = 1'b0;
@@ -683,6 +691,18 @@
     marks_last = value;
   endfunction
 
+  // Status [1] may still show the bit from before an error clear in a read
+  // that leaves the node less than 32 ring cycles after the clear packet.
+  function automatic bit sticky_allowed(logic value);
+    int age;
+    age = ring_cycle - 1 - error_clear_ring_cycle;
+    if (age <= 3)
+      return value === sticky_before_clear;
+    if (age < 32)
+      return value === sticky_before_clear || value === sticky_expected;
+    return value === sticky_expected;
+  endfunction
+
   task automatic ring_returned(ring_beat_t beat);
     ring_returns.push_back(beat);
     ring_return_cycles.push_back(core_cycle);
@@ -692,7 +712,7 @@
     if (beat.addr == MARKS_ADDRESS)
       check_marks_bound(beat.data);
     if (beat.addr == REG_STATUS && status_steady) begin
-      if (beat.data[31:2] !== 30'b0 || beat.data[0] !== 1'b1 || beat.data[1] !== sticky_expected)
+      if (beat.data[31:2] !== 30'b0 || beat.data[0] !== 1'b1 || !sticky_allowed(beat.data[1]))
         fail($sformatf("status read %h, expected init done and sticky error %b", beat.data, sticky_expected));
     end
     if (beat.addr >= REG_HIT && beat.addr <= REG_CONFLICT && counters_monotonic) begin
@@ -757,6 +777,12 @@
         mark_high_cleared = '{0, 0, 0, 0};
         marks_last = '0;
       end
+      if (ring_in_data[3]) begin
+        error_clear_ring_cycle = ring_cycle;
+        error_clear_core_cycle = core_cycle;
+        sticky_before_clear = sticky_expected;
+        sticky_expected = 1'b0;
+      end
     end
 
     // next beat
@@ -1699,6 +1725,8 @@
     expect_register("read-only", REG_STATUS, 32'h1);
     expect_register("read-only", REG_HIT, hits);
     expect_register("unused after write", 8'h20, 32'h0);
+    // From revision B1 this write is also an error clear. The sticky bit is
+    // 0 here, so status still reads 1, and the ring model clears its copy.
     ring_write(REG_CONTROL, 32'hffff_ffff);
     expect_register("readable bits", REG_CONTROL, CONTROL_READABLE);
 
@@ -3015,6 +3043,26 @@
     flush_all_and_compare("woken pairs flush");
   endtask
 
+  // With in-order issue set, only the oldest of a bank's burst of misses may
+  // issue while its fill is held, so the full queue sends one memory read.
+  // Every other entry has an older valid entry and must be held back.
+  task automatic test_in_order_held();
+    int reads_before;
+    set_control(32'h0000_0005);
+    for (int bank = 0; bank < 4; bank++) begin
+      reads_before = mem_reads;
+      held_burst(bank, PLANNED_QUEUE_DEPTH);
+      core_wait(40);
+      expect_traffic($sformatf("bank %0d: a full queue of misses with in-order issue and the first fill held", bank),
+                     reads_before, mem_writes, 1, 0);
+      fill_hold[bank] = 1'b0;
+      drain($sformatf("bank %0d: in-order misses", bank), 20000, 4);
+      expect_traffic($sformatf("bank %0d: in-order misses", bank), reads_before, mem_writes, PLANNED_QUEUE_DEPTH, 0);
+    end
+    set_control(32'h0000_0001);
+    flush_all_and_compare("in_order_held");
+  endtask
+
   task automatic test_marks();
     test_marks_burst();
     next_sequence("marks_short");
@@ -3037,6 +3085,437 @@
     test_return_slots();
     next_sequence("wake_pairs");
     test_wake_pairs();
+    next_sequence("in_order_held");
+    test_in_order_held();
+  endtask
+
+  // error clear, revision B1
+
+  function automatic ring_command_t status_read();
+    return {1'b0, 5'd0, REG_STATUS, 32'h0};
+  endfunction
+
+  function automatic ring_command_t control_write(logic [31:0] value);
+    return {1'b1, 5'd0, REG_CONTROL, value};
+  endfunction
+
+  function automatic logic [31:0] status_word(bit error);
+    return {30'b0, error, 1'b1};
+  endfunction
+
+  // a fill for entry 15 of bank 0, which no queue depth has, so it is always dropped
+  task automatic raise_error(string where);
+    int strays_before;
+    int start;
+    strays_before = strays_taken;
+    stray({2'd0, 4'hf});
+    start = core_cycle;
+    while (strays_taken == strays_before && core_cycle - start < 400)
+      @(posedge clk_core);
+    if (strays_taken == strays_before)
+      fail($sformatf("%s: the stray fill was not taken within 400 cycles", where));
+  endtask
+
+  task automatic expect_status(string where, bit error);
+    expect_register(where, REG_STATUS, status_word(error));
+  endtask
+
+  task automatic expect_status_at(string where, int index, logic [31:0] expected);
+    if (!sequence_seen[index])
+      fail($sformatf("%s: the read sampled %0d ring cycles into the sequence did not come back", where, index));
+    else if (sequence_data[index] !== expected)
+      fail($sformatf("%s: status reads %h, expected %h", where, sequence_data[index], expected));
+  endtask
+
+  // just after a ring edge whose number modulo 60 is the phase, since 60 is a
+  // multiple of every copy loop period from 3 to 6 ring cycles
+  task automatic wait_loop_phase(int phase);
+    @(posedge clk_ring);
+    #0.01;
+    while (ring_cycle % 60 != phase) begin
+      @(posedge clk_ring);
+      #0.01;
+    end
+  endtask
+
+  // An error, then an error clear followed in the next ring cycle by a control
+  // write without bit 3. Reads 1 and 3 ring cycles after the clear packet
+  // return the bit from before it, and one 32 ring cycles after returns 0.
+  task automatic error_clear_pair(int phase, logic [31:0] second);
+    ring_command_t commands[$];
+    raise_error($sformatf("error clear at phase %0d", phase));
+    ring_wait(20);
+    commands.push_back(status_read());
+    commands.push_back(control_write(32'h0000_0009));
+    commands.push_back(status_read());
+    commands.push_back(control_write(second));
+    commands.push_back(status_read());
+    while (commands.size() < 33)
+      commands.push_back(ring_filler());
+    commands.push_back(status_read());
+    commands.push_back({1'b0, 5'd0, REG_CONTROL, 32'h0});
+    ring_busy = 1'b1;
+    wait_loop_phase(phase);
+    start_sequence(commands);
+    finish_sequence();
+    ring_busy = 1'b0;
+    expect_status_at($sformatf("phase %0d, before the error clear", phase), 0, status_word(1'b1));
+    expect_status_at($sformatf("phase %0d, 1 ring cycle after the error clear", phase), 2, status_word(1'b1));
+    expect_status_at($sformatf("phase %0d, 3 ring cycles after the error clear", phase), 4, status_word(1'b1));
+    expect_status_at($sformatf("phase %0d, 32 ring cycles after the error clear and a write of %h", phase, second), 33,
+                     status_word(1'b0));
+    if (!sequence_seen[34] || sequence_data[34] !== (second & CONTROL_READABLE))
+      fail($sformatf("phase %0d: control reads %h after the pair, expected %h", phase, sequence_data[34],
+                     second & CONTROL_READABLE));
+  endtask
+
+  task automatic test_error_clear();
+    logic [31:0] hits;
+    logic [31:0] misses;
+    logic [31:0] conflicts;
+    logic [31:0] marks;
+    warm(2, 0, 8, 1, 1);
+    drain("error clear: warm-up", 20000, 4);
+    settle_ring();
+    expect_status("before any error", 1'b0);
+
+    // bit 3 reads as 0, and a clear with no error changes nothing
+    ring_write(REG_CONTROL, 32'h0000_0009);
+    expect_register("error clear command", REG_CONTROL, 32'h0000_0001);
+    ring_write(REG_CONTROL, 32'h0000_ff0d);
+    expect_register("error clear with a way mask", REG_CONTROL, 32'h0000_ff05);
+    set_control(32'h0000_0001);
+    ring_wait(32);
+    expect_status("error clear without an error", 1'b0);
+
+    // clears at eight phases of the copy loop, in a stream of hits
+    for (int phase = 0; phase < 8; phase++) begin
+      for (int i = 0; i < 200; i++)
+        send_read(address(2, i % 8, 1), 8'h9a, 4);
+      error_clear_pair(phase, phase % 2 == 0 ? 32'h0000_0001 : 32'h0000_0000);
+      drain("error clear in a stream of hits", 20000, 4);
+      set_control(32'h0000_0001);
+    end
+
+    // The counter clear leaves the bit, also when it is written at once after
+    // the fill was dropped, before any read could return the error.
+    counter_traffic(1600);
+    raise_error("error before a counter clear");
+    ring_write(REG_CONTROL, 32'h0000_0003);
+    ring_wait(32);
+    expect_status("counter clear at once after an error", 1'b1);
+    expect_counters("counter clear at once after an error", 0, 0, 0);
+    expect_marks("counter clear at once after an error", 0, 0, 0, 0);
+    clear_marks();
+    expect_status("counter clear after a read of the error", 1'b1);
+
+    // the error clear leaves the counters and the marks
+    counter_traffic(1601);
+    burst_and_release(1, 5);
+    settle_ring();
+    read_counters(hits, misses, conflicts);
+    ring_read(MARKS_ADDRESS, marks);
+    if (hits == 0 || misses == 0 || conflicts == 0 || marks[9:5] != 5'd5)
+      fail($sformatf("error clear: counters hit %0d miss %0d conflict %0d and marks %h before it, expected none at 0", hits,
+                     misses, conflicts, marks));
+    ring_write(REG_CONTROL, 32'h0000_0009);
+    ring_wait(32);
+    expect_status("error clear", 1'b0);
+    expect_counters("error clear", hits, misses, conflicts);
+    expect_register("error clear", MARKS_ADDRESS, marks);
+
+    // bits 1 and 3 in one write give both commands
+    raise_error("error before both clears");
+    settle_ring();
+    expect_status("before both clears", 1'b1);
+    ring_write(REG_CONTROL, 32'h0000_000b);
+    ring_wait(32);
+    expect_status("both clears", 1'b0);
+    expect_counters("both clears", 0, 0, 0);
+    expect_marks("both clears", 0, 0, 0, 0);
+
+    // an error after the clear is kept
+    raise_error("error after the clear");
+    ring_wait(20);
+    expect_status("error after the clear", 1'b1);
+    flush_all_and_compare("error clear");
+  endtask
+
+  // One trial: an error, an error clear at the loop phase, and a second stray
+  // fill taken the given number of core edges after the ring edge that samples
+  // the clear packet. The read 48 ring cycles after the clear shows whether
+  // the second error was kept.
+  task automatic edge_trial(int phase, int offset, output int taken, output bit kept);
+    ring_command_t commands[$];
+    int base;
+    int strays_before;
+    commands.push_back(control_write(32'h0000_0009));
+    while (commands.size() < 48)
+      commands.push_back(ring_filler());
+    commands.push_back(status_read());
+    raise_error("error before the clear");
+    ring_busy = 1'b1;
+    wait_loop_phase(phase);
+    base = core_cycle;
+    strays_before = strays_taken;
+    start_sequence(commands);
+
+    // the packet is sampled at the second ring edge, 16 core edges on, and
+    // the memory model offers a fill at the edge after it is queued
+    while (core_cycle < base + 16 + offset - 2) begin
+      @(posedge clk_core);
+      #0.01;
+    end
+    stray({2'd0, 4'hf});
+    finish_sequence();
+    ring_busy = 1'b0;
+    taken = stray_taken_cycle - error_clear_core_cycle;
+    kept = sequence_data[48][1];
+    if (strays_taken != strays_before + 1)
+      fail($sformatf("error edge, offset %0d: the second stray fill was not taken", offset));
+    if (!sequence_seen[48] || sequence_data[48] !== status_word(kept))
+      fail($sformatf("error edge, offset %0d: status reads %h", offset, sequence_data[48]));
+  endtask
+
+  // The clear's edge comes 1 to 16 ring cycles after the packet leaves the
+  // node, at or one ring cycle after the edge that samples it, and a fill is
+  // dropped in the cycle after the edge that takes it. A fill taken up to 5
+  // core edges after the sampling edge is therefore always cleared, and one
+  // taken 139 or more after it always kept, with two edges to spare. Between
+  // them the outcome may change once, from cleared to kept.
+  task automatic check_edge_outcomes(int phase, int taken[$], bit kept[$]);
+    int last_cleared;
+    int first_kept;
+    last_cleared = -1000;
+    first_kept = 1000;
+    foreach (taken[i]) begin
+      if (taken[i] <= 5 && kept[i])
+        fail($sformatf("error edge, phase %0d: a fill taken %0d core edges after the clear packet was kept", phase, taken[i]));
+      if (taken[i] >= 139 && !kept[i])
+        fail($sformatf("error edge, phase %0d: a fill taken %0d core edges after the clear packet was cleared", phase,
+                       taken[i]));
+      if (!kept[i] && taken[i] > last_cleared)
+        last_cleared = taken[i];
+      if (kept[i] && taken[i] < first_kept)
+        first_kept = taken[i];
+    end
+    if (last_cleared >= first_kept)
+      fail($sformatf("error edge, phase %0d: a fill taken at %0d was kept and a later one at %0d cleared", phase, first_kept,
+                     last_cleared));
+    if (last_cleared == -1000)
+      $display("error edge, phase %0d: no fill cleared, fills taken from %0d core edges after the clear packet kept", phase,
+               first_kept);
+    else
+      $display("error edge, phase %0d: fills taken up to %0d core edges after the clear packet cleared, from %0d kept", phase,
+               last_cleared, first_kept);
+  endtask
+
+  task automatic test_error_edge();
+    int phases [2];
+    int taken[$];
+    bit kept[$];
+    int offset_taken;
+    bit offset_kept;
+    int coarse_cleared;
+    phases = '{0, 37};
+    for (int p = 0; p < 2; p++) begin
+      taken.delete();
+      kept.delete();
+      coarse_cleared = -1000;
+      for (int offset = -8; offset <= 152; offset += p == 0 ? 8 : 16) begin
+        edge_trial(phases[p], offset, offset_taken, offset_kept);
+        taken.push_back(offset_taken);
+        kept.push_back(offset_kept);
+        if (!offset_kept)
+          coarse_cleared = offset;
+      end
+
+      // every edge between the last cleared and the first kept, at one phase
+      if (p == 0 && coarse_cleared > -1000)
+        for (int offset = coarse_cleared + 1; offset < coarse_cleared + 8; offset++) begin
+          edge_trial(phases[p], offset, offset_taken, offset_kept);
+          taken.push_back(offset_taken);
+          kept.push_back(offset_kept);
+        end
+      check_edge_outcomes(phases[p], taken, kept);
+    end
+  endtask
+
+  // A ring reset 1 ns after the edge that samples an error clear. The core
+  // cannot take a copy with the clear before the reset reaches its half of the
+  // loop, so the clear is dropped and the error is kept.
+  task automatic ring_reset_with_clear_pending();
+    ring_command_t commands[$];
+    raise_error("error before the ring reset");
+    settle_ring();
+    expect_status("before the ring reset", 1'b1);
+    for (int i = 0; i < 300; i++)
+      send_read(address(2, i % 8, 1), 8'h9c, 4);
+    ring_busy = 1'b1;
+    @(posedge clk_ring);
+    #0.01;
+    ring_queue.push_back(control_write(32'h0000_0009));
+    ring_wait(2);
+    #1.0;
+    rst_ring_n = 1'b0;
+    sticky_expected = 1'b1;
+    fork
+      ring_wait(3);
+      core_wait(4);
+    join
+
+    // packets sampled at the first three edges after the release
+    commands.push_back(status_read());
+    commands.push_back(status_read());
+    commands.push_back(status_read());
+    while (commands.size() < 32)
+      commands.push_back(ring_filler());
+    commands.push_back(status_read());
+    commands.push_back({1'b0, 5'd0, REG_CONTROL, 32'h0});
+    @(posedge clk_ring);
+    #0.01;
+    start_sequence(commands);
+    @(posedge clk_ring);
+    #4.0;
+    rst_ring_n = 1'b1;
+    finish_sequence();
+    ring_busy = 1'b0;
+    expect_status_at("first ring cycle taken after the ring reset", 2, 32'h0);
+    expect_status_at("32 ring cycles after a ring reset with an error clear pending", 32, status_word(1'b1));
+    if (!sequence_seen[33] || sequence_data[33] !== CONTROL_DEFAULT)
+      fail($sformatf("control reads %h after the ring reset, expected %h", sequence_data[33], CONTROL_DEFAULT));
+    drain("ring reset with an error clear pending", 20000, 4);
+
+    // a counter clear after the ring reset keeps the error, an error clear does not
+    ring_write(REG_CONTROL, 32'h0000_0003);
+    ring_wait(32);
+    expect_status("counter clear after the ring reset", 1'b1);
+    ring_write(REG_CONTROL, 32'h0000_0009);
+    ring_wait(32);
+    expect_status("error clear after the ring reset", 1'b0);
+  endtask
+
+  // A core reset in a stream of hits with misses held in bank 1. An error
+  // clear, when sent, is sampled while rst_core_n is low, so the node holds
+  // it over the reset and the first copy after the release carries it. Reads
+  // while the pin is low and in the first ring cycle after the release return
+  // the last copy before the reset. A stray fill queued during the reset is
+  // taken at the first edge that the slice allows.
+  task automatic core_reset_trial(string where, bit held_clear, bit early_fill, output int taken, output bit early_kept);
+    ring_command_t commands[$];
+    int strays_before;
+    warm(2, 0, 8, 1, 1);
+    drain($sformatf("%s: warm-up", where), 20000, 4);
+    raise_error($sformatf("%s: error before the reset", where));
+    settle_ring();
+    expect_status($sformatf("%s: before the reset", where), 1'b1);
+    held_burst(1, 6);
+    for (int i = 0; i < 300; i++)
+      send_read(address(2, i % 8, 1), 8'h9b, 4);
+    core_wait(40);
+    for (int i = 0; i < 5; i++)
+      commands.push_back(status_read());
+    commands.push_back(held_clear ? control_write(32'h0000_0009) : ring_filler());
+    commands.push_back(status_read());
+    commands.push_back(status_read());
+    commands.push_back(status_read());
+    while (commands.size() < 40)
+      commands.push_back(ring_filler());
+    commands.push_back(status_read());
+
+    // low from just before the first read to just before the ninth, which is
+    // sampled at the first ring edge after the release
+    ring_busy = 1'b1;
+    @(posedge clk_ring);
+    #0.01;
+    start_sequence(commands);
+    @(posedge clk_ring);
+    #2.0;
+    rst_core_n = 1'b0;
+    repeat (8)
+      @(posedge clk_ring);
+    strays_before = strays_taken;
+    if (early_fill)
+      stray({2'd0, 4'hf});
+    #3.0;
+    rst_core_n = 1'b1;
+    req_queue.delete();
+    finish_sequence();
+    ring_busy = 1'b0;
+    fill_hold[1] = 1'b0;
+    for (int i = 0; i < 8; i++)
+      if (i != 5)
+        expect_status_at($sformatf("%s: read %0d while rst_core_n is low", where, i), i, status_word(1'b1));
+    expect_status_at($sformatf("%s: first ring cycle after the release", where), 8, status_word(1'b1));
+    taken = early_fill ? stray_taken_cycle - core_release_cycle : -1;
+    early_kept = sequence_data[40][1];
+    if (early_fill && strays_taken != strays_before + 1)
+      fail($sformatf("%s: the stray fill after the release was not taken", where));
+    if (!early_fill || held_clear)
+      expect_status_at($sformatf("%s: 32 ring cycles after the release", where), 40,
+                       status_word(early_fill && early_kept));
+    else
+      expect_status_at($sformatf("%s: 32 ring cycles after the release, fill taken %0d edges after it", where, taken), 40,
+                       status_word(1'b1));
+    wait_core_ready(where);
+  endtask
+
+  // With test_mode high the reset pins pass around the synchronizers, and each
+  // reset still acts on its own domain alone.
+  task automatic resets_in_test_mode();
+    raise_error("error before the resets in test mode");
+    set_control(32'h0000_0105);
+    settle_ring();
+    expect_status("before the resets in test mode", 1'b1);
+    test_mode = 1'b1;
+    ring_busy = 1'b1;
+    ring_wait(2);
+    #3.0;
+    rst_ring_n = 1'b0;
+    fork
+      ring_wait(3);
+      core_wait(4);
+    join
+    #4.0;
+    rst_ring_n = 1'b1;
+    ring_wait(4);
+    test_mode = 1'b0;
+    ring_busy = 1'b0;
+    settle_ring();
+    expect_register("after a ring reset in test mode", REG_CONTROL, CONTROL_DEFAULT);
+    expect_status("after a ring reset in test mode", 1'b1);
+
+    set_control(32'h0000_0105);
+    test_mode = 1'b1;
+    core_reset_pulse(5);
+    wait_core_ready("core reset in test mode");
+    test_mode = 1'b0;
+    settle_ring();
+    expect_register("after a core reset in test mode", REG_CONTROL, 32'h0000_0105);
+    expect_status("after a core reset in test mode", 1'b0);
+    set_control(32'h0000_0001);
+  endtask
+
+  task automatic test_error_resets();
+    int taken;
+    bit kept;
+    ring_reset_with_clear_pending();
+    core_reset_trial("core reset with an error clear held", 1'b1, 1'b0, taken, kept);
+    core_reset_trial("core reset, fill at once", 1'b0, 1'b1, taken, kept);
+    core_reset_trial("core reset with an error clear held, fill at once", 1'b1, 1'b1, taken, kept);
+    if (kept)
+      $display("error resets: with an error clear held over a core reset, a fill taken %0d core edges after the release was kept",
+               taken);
+    else
+      $display("error resets: with an error clear held over a core reset, a fill taken %0d core edges after the release was cleared",
+               taken);
+
+    // the held clear acted once
+    raise_error("error after the held clear");
+    settle_ring();
+    expect_status("error after the held clear", 1'b1);
+    resets_in_test_mode();
+    flush_all_and_compare("error resets");
   endtask
 
   task automatic set_knobs(string name);
@@ -3112,6 +3591,7 @@
     #(core_period * 0.4);
     reset_both($sformatf("reset before %s", name));
     reset_mark_bounds();
+    error_clear_ring_cycle = -1000;
     touched_lines.delete();
     seed_random();
     $display("%s: %s sequence from core cycle %0d", test_name, name, core_cycle);
@@ -3153,6 +3633,8 @@
       counter_last[i] = '0;
     reset_mark_bounds();
     marks_cold = 5000;
+    error_clear_ring_cycle = -1000;
+    stray_taken_cycle = -1;
 
     xbar_credits = 0;
     slice_resp_credits = 0;
@@ -3255,7 +3737,15 @@
         next_sequence("clear");
         test_clear();
       end
-      "stray_fill": test_stray_fill();
+      "stray_fill": begin
+        test_stray_fill();
+        next_sequence("error_clear");
+        test_error_clear();
+        next_sequence("error_edge");
+        test_error_edge();
+        next_sequence("error_resets");
+        test_error_resets();
+      end
       "latency": test_latency();
       "workload": test_workload();
       "random": test_random();
@@ -3275,6 +3765,10 @@
       "hit_rate": test_hit_rate();
       "return_slots": test_return_slots();
       "wake_pairs": test_wake_pairs();
+      "in_order_held": test_in_order_held();
+      "error_clear": test_error_clear();
+      "error_edge": test_error_edge();
+      "error_resets": test_error_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/l2s_tb_pkg.sv
+++ b/tb/l2s_tb_pkg.sv
@@ -54,6 +54,9 @@
   localparam logic [31:0] CONTROL_READABLE = 32'h0000_ff05;
   localparam logic [31:0] CONTROL_CLEAR = 32'h0000_0002;
 
+  // error clear, control bit 3 from revision B1 on, also a command that reads as 0
+  localparam logic [31:0] CONTROL_ERROR_CLEAR = 32'h0000_0008;
+
   localparam int CHIP_SLICES = 24;
 
   // queue demand marks, register 5 from revision B0 on
