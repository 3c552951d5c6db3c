--- a/tb/fennec_l2s_tb.sv
+++ b/tb/fennec_l2s_tb.sv
@@ -161,6 +161,10 @@
   bit sticky_before_clear;
   int stray_taken_cycle;
 
+  // lines whose fills the memory holds, one a bank, for the configuration wake
+  logic [39:0] wake_lock_lines [4];
+  int wake_cold;
+
   // commands sent one a ring cycle, and what this slice's reads returned
   int sequence_start;
   int sequence_length;
@@ -640,6 +644,14 @@
   always @(negedge rst_ring_n)
     ring_reset_fall = $realtime;
 
+  // a pulse of 3 core cycles can fall between two ring edges, so the ring
+  // model takes the reset at the pin as well as at the next edge
+  always @(negedge rst_ring_n) begin
+    ctrl_model = CONTROL_DEFAULT;
+    ring_release_edges = 0;
+    ring_mode = RING_DROP;
+  end
+
   always @(posedge rst_core_n) begin
     if (core_reset_fall >= 0.0) begin
       if ($realtime - core_reset_fall < 3 * RING_PERIOD)
@@ -3518,6 +3530,392 @@
     flush_all_and_compare("error resets");
   endtask
 
+  // response bound and configuration wake, revision C0
+
+  task automatic wait_core_cycle(int cycle);
+    while (core_cycle < cycle) begin
+      @(posedge clk_core);
+      #0.01;
+    end
+  endtask
+
+  function automatic int port_cycle(logic [7:0] source);
+    foreach (outstanding[i])
+      if (outstanding[i].tag == source)
+        return int'(outstanding[i].cycle);
+    return -1;
+  endfunction
+
+  function automatic bit source_pending(logic [7:0] source);
+    foreach (req_queue[i])
+      if (req_queue[i].tag == source)
+        return 1'b1;
+    return source_waiting(source);
+  endfunction
+
+  task automatic expect_port_cycle(string where, logic [7:0] source, int planned);
+    if (port_cycle(source) < 0)
+      fail($sformatf("%s: not on the port by cycle %0d, planned for cycle %0d", where, core_cycle, planned));
+    else if (port_cycle(source) != planned)
+      fail($sformatf("%s: on the port in cycle %0d, planned for cycle %0d", where, port_cycle(source), planned));
+  endtask
+
+  // source 1 fills return slots 0 to 62 and source 2 slot 63 while the slice
+  // holds no response credit, and source 1 streams on into the input FIFO.
+  // With from_slot_0, 64 responses of source 3 leave first on exactly 64
+  // credits, so that the search for the next response starts at slot 0.
+  task automatic response_bound_trial(int delay, int stream, bit from_slot_0);
+    int held;
+    int answered_before;
+    int sent_before;
+    int start;
+    int credit_cycle;
+    int granted;
+    int first_response;
+    int others;
+    string where;
+    where = $sformatf("response bound, credits back %0d cycles after source 2's hit", delay);
+    if (from_slot_0)
+      where = $sformatf("response bound from slot 0, credits back %0d cycles after source 2's hit", delay);
+
+    // spend the credits the slice holds
+    credit_freeze = 1'b1;
+    core_wait(4);
+    held = slice_resp_credits;
+    answered_before = responses;
+    for (int i = 0; i < held; i++)
+      send_read(address(i % 4, i / 4 % 16, 1), 8'h0f);
+    start = core_cycle;
+    while (responses - answered_before < held && core_cycle - start < 400)
+      @(posedge clk_core);
+    core_wait(20);
+    if (slice_resp_credits != 0 || outstanding.size() != 0)
+      fail($sformatf("%s: %0d response credits held and %0d requests unanswered after spending %0d, expected none", where,
+                     slice_resp_credits, outstanding.size(), held));
+
+    if (from_slot_0) begin
+      sent_before = requests_sent;
+      for (int i = 0; i < SLOTS; i++)
+        send_read(address(i % 4, i / 4 % 16, 1), 8'h03);
+      wait_sent(where, sent_before + SLOTS);
+      core_wait(30);
+      #0.01;
+      granted = 0;
+      start = core_cycle;
+      credit_freeze = 1'b0;
+      while (granted < SLOTS && core_cycle - start < 400) begin
+        @(posedge clk_core);
+        #0.01;
+        if (resp_credit === 1'b1)
+          granted++;
+      end
+      credit_freeze = 1'b1;
+      if (granted != SLOTS)
+        fail($sformatf("%s: the crossbar model gave %0d response credits in 400 cycles, expected %0d", where, granted, SLOTS));
+      wait_outstanding(where, 0, 400);
+      core_wait(4);
+      if (slice_resp_credits != 0)
+        fail($sformatf("%s: %0d response credits held after source 3's responses, expected none", where,
+                       slice_resp_credits));
+    end
+
+    // source 2's hit is the 64th request
+    sent_before = requests_sent;
+    for (int i = 0; i < SLOTS + stream; i++)
+      send_read(address(i % 4, i / 4 % 16, 1), i == SLOTS - 1 ? 8'h02 : 8'h01);
+    wait_sent(where, sent_before + SLOTS);
+    core_wait(delay);
+    #0.01;
+
+    // source 2's hit is complete before the first credit, which comes after
+    // the hit latency limit, so at most 63 other responses may leave ahead of it
+    answered_before = responses;
+    credit_freeze = 1'b0;
+
+    // the first credit is driven at the next edge and sampled at the one after
+    credit_cycle = core_cycle + 2;
+    first_response = -1;
+    while (source_waiting(8'h02) && core_cycle - credit_cycle < 4000) begin
+      @(posedge clk_core);
+      #0.01;
+      if (first_response < 0 && responses > answered_before)
+        first_response = core_cycle;
+    end
+    others = responses - answered_before - 1;
+    $display("%s: %0d credits spent, %0d other responses ahead of it, the first response %0d cycles and source 2's %0d cycles after the first credit",
+             where, held, others, first_response - credit_cycle, core_cycle - credit_cycle);
+    if (source_waiting(8'h02))
+      fail($sformatf("%s: no response to source 2 within 4000 cycles", where));
+    else if (others > SLOTS - 1)
+      fail($sformatf("%s: %0d other responses left ahead of it, expected at most %0d", where, others, SLOTS - 1));
+    else if (req_queue.size() == 0)
+      fail($sformatf("%s: source 1 had stopped before source 2 was answered, so the bound was not tried", where));
+    drain(where, 20000, 4);
+  endtask
+
+  task automatic test_response_bound();
+    for (int set = 0; set < 16; set++)
+      for (int bank = 0; bank < 4; bank++)
+        send_read(address(bank, set, 1), 8'h0f);
+    drain("response bound: warm-up");
+    for (int delay = 20; delay <= 40; delay += 5) begin
+      response_bound_trial(delay, 200, 1'b0);
+      response_bound_trial(delay, 200, 1'b1);
+    end
+    flush_all_and_compare("response bound");
+  endtask
+
+  // the miss Z takes the only allowed way of its set, and the memory holds its fill
+  task automatic lock_way(string where, logic [39:0] line, logic [7:0] source);
+    int reads_before;
+    reads_before = mem_reads;
+    slow_line = line[39:5];
+    slow_latency = 1000000;
+    send_read(line, source);
+    core_wait(40);
+    slow_line = '1;
+    expect_traffic(where, reads_before, mem_writes, 1, 0);
+  endtask
+
+  // W is on the port in cycle c, two edges after it is queued, and rst_ring_n
+  // falls 0.4 of a cycle into cycle c + offset for the shortest pulse allowed
+  task automatic ring_reset_wake(int trial, int offset, output int delay);
+    logic [39:0] lock_line;
+    logic [39:0] wait_line;
+    int queued;
+    int fall;
+    int reads_before;
+    int read_cycle;
+    string fall_cycle;
+    string wait_state;
+    string lock_state;
+    lock_line = address(trial % 4, 32 + trial, 1);
+    wait_line = address(trial % 4, 32 + trial, 2);
+    set_control(32'h0000_0101);
+    lock_way("ring reset wake: Z", lock_line, 8'hb0);
+    reads_before = mem_reads;
+    read_cycle = -1;
+    wait_core_cycle(core_cycle + 1);
+    queued = core_cycle + 8;
+    fall = queued + 1 + offset;
+    fork
+      begin
+        wait_core_cycle(queued);
+        send_read(wait_line, 8'hb1);
+        wait_core_cycle(queued + 1);
+        expect_port_cycle("ring reset wake: W", 8'hb1, queued + 2);
+      end
+      begin
+        wait_core_cycle(fall);
+        #(core_period * 0.4 - 0.01);
+        rst_ring_n = 1'b0;
+        #(core_period * 3.1);
+        rst_ring_n = 1'b1;
+      end
+      begin
+        wait_core_cycle(queued + 1);
+        while (source_pending(8'hb1) && core_cycle < fall + 200) begin
+          @(posedge clk_core);
+          #0.01;
+          if (read_cycle < 0 && mem_req_valid === 1'b1 && mem_req_write === 1'b0 && mem_req_addr == wait_line[39:5])
+            read_cycle = core_cycle;
+        end
+      end
+    join
+    ring_wait(4);
+    expect_register("ring reset of 3 core cycles", REG_CONTROL, CONTROL_DEFAULT);
+
+    delay = read_cycle < 0 ? -1 : read_cycle - (queued + 2);
+    if (source_pending(8'hb1) || mem_reads - reads_before != 1 || !source_waiting(8'hb0)) begin
+      fall_cycle = offset < 0 ? $sformatf("c%0d", offset) : $sformatf("c+%0d", offset);
+      wait_state = "answered";
+      lock_state = "answered";
+      if (source_pending(8'hb1))
+        wait_state = "unanswered";
+      if (source_waiting(8'hb0))
+        lock_state = "waiting";
+      fail($sformatf("rst_ring_n falling in cycle %s, W on the port in cycle c: W %s after %0d memory reads, Z %s, expected W answered after one read while Z's fill is held",
+                     fall_cycle, wait_state, mem_reads - reads_before, lock_state));
+    end
+    release_fill(lock_line[39:5]);
+    drain("ring reset wake", 20000, 4);
+  endtask
+
+  function automatic string offset_range(int low, int high);
+    if (low > high)
+      return "none";
+    return $sformatf("%0d to %0d", low, high);
+  endfunction
+
+  // a W that allocates at once sends its read soonest, and one woken from a
+  // wait for a way later. The outcome must change once over the offsets, or
+  // the sweep did not meet every cycle around the change of the core copy
+  task automatic check_wake_split(string where, bit woken_first, int offsets[$], int delays[$]);
+    int quickest;
+    int woken;
+    int immediate;
+    int woken_low;
+    int woken_high;
+    int immediate_low;
+    int immediate_high;
+    bit split;
+    quickest = 1000;
+    foreach (delays[i])
+      if (delays[i] >= 0 && delays[i] < quickest)
+        quickest = delays[i];
+    woken = 0;
+    immediate = 0;
+    woken_low = 1000;
+    woken_high = -1000;
+    immediate_low = 1000;
+    immediate_high = -1000;
+    foreach (delays[i])
+      if (delays[i] > quickest) begin
+        woken++;
+        woken_low = offsets[i] < woken_low ? offsets[i] : woken_low;
+        woken_high = offsets[i] > woken_high ? offsets[i] : woken_high;
+      end
+      else if (delays[i] == quickest) begin
+        immediate++;
+        immediate_low = offsets[i] < immediate_low ? offsets[i] : immediate_low;
+        immediate_high = offsets[i] > immediate_high ? offsets[i] : immediate_high;
+      end
+    split = woken > 0 && immediate > 0 && (woken_first ? woken_high < immediate_low : immediate_high < woken_low);
+    $display("%s: %0d W woken at offsets %s, %0d allocated at once at offsets %s, read %0d cycles after the request", where,
+             woken, offset_range(woken_low, woken_high), immediate, offset_range(immediate_low, immediate_high), quickest);
+    if (!split && woken_first)
+      fail($sformatf("%s: W woken at offsets %s and allocated at once at %s, expected the early offsets to wait and one change between the outcomes",
+                     where, offset_range(woken_low, woken_high), offset_range(immediate_low, immediate_high)));
+    if (!split && !woken_first)
+      fail($sformatf("%s: W woken at offsets %s and allocated at once at %s, expected the late offsets to wait and one change between the outcomes",
+                     where, offset_range(woken_low, woken_high), offset_range(immediate_low, immediate_high)));
+  endtask
+
+  task automatic lock_wake_sets();
+    set_control(32'h0000_0101);
+    for (int bank = 0; bank < 4; bank++) begin
+      wake_lock_lines[bank] = address(bank, 60, wake_cold);
+      wake_cold++;
+      lock_way("control write wake: Z", wake_lock_lines[bank], 8'hb0 + 8'(bank));
+    end
+  endtask
+
+  task automatic release_wake_sets();
+    for (int bank = 0; bank < 4; bank++)
+      release_fill(wake_lock_lines[bank][39:5]);
+    drain("control write wake: fills released", 20000, 4);
+  endtask
+
+  // Z holds way 0 of set 60 in every bank. The narrow mask goes 30 ring cycles
+  // ahead of the wide one, which is written at a fixed ring phase so that its
+  // copy reaches the core at the same edge in every trial. The four W, one a
+  // bank, follow on the port from offset cycles after the edge that samples
+  // the wide mask
+  task automatic control_write_wake(int phase, int offset, output bit passed, output int delays[4]);
+    logic [39:0] lines [4];
+    int read_cycles [4];
+    int base;
+    int reads_before;
+    int answered;
+    string unanswered;
+    for (int bank = 0; bank < 4; bank++) begin
+      lines[bank] = address(bank, 60, wake_cold);
+      wake_cold++;
+      read_cycles[bank] = -1;
+      delays[bank] = -1;
+    end
+
+    ring_busy = 1'b1;
+    wait_loop_phase((phase + 30) % 60);
+    ring_queue.push_back(control_write(32'h0000_0101));
+    wait_loop_phase(phase);
+    base = core_cycle;
+    ring_queue.push_back(control_write(32'h0000_0301));
+    reads_before = mem_reads;
+    wait_core_cycle(base + 14 + offset);
+    for (int bank = 0; bank < 4; bank++)
+      send_read(lines[bank], 8'hb4 + 8'(bank));
+
+    // watch the memory port until every W is answered
+    answered = 0;
+    while (answered < 4 && core_cycle < base + 225) begin
+      @(posedge clk_core);
+      #0.01;
+      if (core_cycle == base + 18 + offset)
+        for (int bank = 0; bank < 4; bank++)
+          expect_port_cycle($sformatf("control write wake: W of bank %0d", bank), 8'hb4 + 8'(bank),
+                            base + 16 + offset + bank);
+      if (mem_req_valid === 1'b1 && mem_req_write === 1'b0)
+        for (int bank = 0; bank < 4; bank++)
+          if (read_cycles[bank] < 0 && mem_req_addr == lines[bank][39:5])
+            read_cycles[bank] = core_cycle;
+      answered = 0;
+      for (int bank = 0; bank < 4; bank++)
+        if (!source_pending(8'hb4 + 8'(bank)))
+          answered++;
+    end
+    ring_busy = 1'b0;
+
+    for (int bank = 0; bank < 4; bank++)
+      if (read_cycles[bank] >= 0)
+        delays[bank] = read_cycles[bank] - (base + 16 + offset + bank);
+    unanswered = "";
+    for (int bank = 0; bank < 4; bank++)
+      if (source_pending(8'hb4 + 8'(bank)))
+        unanswered = {unanswered, $sformatf(" %0d", offset + bank)};
+    if (unanswered.len() == 0)
+      unanswered = " none";
+    passed = answered == 4 && mem_reads - reads_before == 4;
+    for (int bank = 0; bank < 4; bank++)
+      if (!source_waiting(8'hb0 + 8'(bank)))
+        passed = 1'b0;
+    if (!passed)
+      fail($sformatf("control write at ring phase %0d, W on the port %0d to %0d cycles after the edge that samples it: %0d of 4 W answered (unanswered at%s) after %0d memory reads while Z's fills were held, expected 4 and 4",
+                     phase, offset, offset + 3, answered, unanswered, mem_reads - reads_before));
+  endtask
+
+  task automatic test_config_wake();
+    int phases [2];
+    int delays [4];
+    int delay;
+    bit passed;
+    int offsets[$];
+    int wake_delays[$];
+    int offsets_by_phase [2][$];
+    int delays_by_phase [2][$];
+
+    // ring reset around W's cycle
+    for (int offset = -4; offset <= 6; offset++) begin
+      ring_reset_wake(offset + 4, offset, delay);
+      offsets.push_back(offset);
+      wake_delays.push_back(delay);
+    end
+    check_wake_split("ring reset wake", 1'b0, offsets, wake_delays);
+
+    // control write over the window in which its copy reaches the core
+    phases = '{0, 37};
+    wake_cold = 3000;
+    lock_wake_sets();
+    for (int offset = -8; offset <= 132; offset += 4)
+      for (int p = 0; p < 2; p++) begin
+        control_write_wake(phases[p], offset, passed, delays);
+        for (int bank = 0; bank < 4; bank++) begin
+          offsets_by_phase[p].push_back(offset + bank);
+          delays_by_phase[p].push_back(delays[bank]);
+        end
+        if (!passed) begin
+          release_wake_sets();
+          lock_wake_sets();
+        end
+      end
+    release_wake_sets();
+    for (int p = 0; p < 2; p++)
+      check_wake_split($sformatf("control write wake, ring phase %0d", phases[p]), 1'b1, offsets_by_phase[p],
+                       delays_by_phase[p]);
+    set_control(32'h0000_0001);
+    flush_all_and_compare("configuration wake");
+  endtask
+
   task automatic set_knobs(string name);
     pool_size = 16;
     credit_delay_max = 2;
@@ -3537,10 +3935,14 @@
     xbar_own_reset = 1'b0;
     xbar_rst_n = 1'b1;
     case (name)
-      "latency", "workload", "hit_rate", "return_slots": begin
+      "latency", "workload", "hit_rate", "return_slots", "response_bound": begin
         pool_size = 64;
         credit_delay_max = 0;
       end
+      "config_wake": begin
+        latency_min = 8;
+        latency_max = 12;
+      end
       "reset_skew": pool_size = 3;
       "random": begin
         pool_size = seed == 1 ? 2 : 1;
@@ -3721,11 +4123,17 @@
         test_interleave();
       end
       "hazard": test_hazard();
-      "order": test_order();
+      "order": begin
+        test_order();
+        next_sequence("response_bound");
+        test_response_bound();
+      end
       "locked": begin
         test_locked();
         next_sequence("in_order");
         test_in_order();
+        next_sequence("config_wake");
+        test_config_wake();
       end
       "core_reset": begin
         test_core_reset();
@@ -3769,6 +4177,8 @@
       "error_clear": test_error_clear();
       "error_edge": test_error_edge();
       "error_resets": test_error_resets();
+      "response_bound": test_response_bound();
+      "config_wake": test_config_wake();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
