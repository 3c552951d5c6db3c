--- a/tb/fennec_l2s_tb.sv
+++ b/tb/fennec_l2s_tb.sv
@@ -161,6 +161,15 @@
   bit sticky_before_clear;
   int stray_taken_cycle;
 
+  // lines whose fills the memory holds, one a bank, for the configuration wake
+  logic [39:0] wake_lock_lines [4];
+  int wake_cold;
+
+  // held misses for a ring reset after a control write, in way 0 of set 61
+  // of every bank, and in way 1 too when the mask moves there
+  logic [39:0] reset_lock_lines [2][4];
+  int reset_cold;
+
   // commands sent one a ring cycle, and what this slice's reads returned
   int sequence_start;
   int sequence_length;
@@ -640,6 +649,14 @@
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
@@ -3518,6 +3535,849 @@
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
+  // response bound of a miss, revision C0
+
+  // R's fill is taken in cycle n. The fill reaches T2 in n + 3, or in n + 4
+  // when an access of its bank was granted in n, and clears R's wait at the
+  // end of its T3, n + 5 at the latest. No other fill is staged, the memory
+  // FIFO is empty and the hits admitted before R have completed, so R is then
+  // the oldest ready entry and waits only while its bank is busy, which a hit
+  // granted in n + 5 makes it in n + 6. The replay is granted by n + 7 and
+  // completes at the end of its T3, by the end of n + 10. Responses sent from
+  // n + 11 on therefore came after R's request completed.
+  localparam int MISS_COMPLETION_CYCLES = 10;
+  localparam int RESPONSE_BOUND = 65;
+
+  // R is source 2's read miss, admitted into slot 63 behind 63 hits of source
+  // 1 while the slice holds no response credit, and source 1 streams on. With
+  // credits back in every cycle, source 1's oldest slot is the only other one
+  // that may leave, so the search passes R's slot once in every 63 responses.
+  // Every other hit goes to R's bank, so that one waits behind the staged fill
+  // and keeps the bank busy when the replay would be granted. R's fill is
+  // released once release_after responses have left.
+  task automatic response_bound_miss_trial(int bank, int release_after, int cold, output int after_fill,
+                                           output int after_completion);
+    logic [39:0] miss_line;
+    int held;
+    int answered_before;
+    int sent_before;
+    int reads_before;
+    int fills_before;
+    int start;
+    int seen;
+    int taken;
+    int answered;
+    bit released;
+    bit streaming;
+    int others[$];
+    string where;
+    where = $sformatf("response bound of a miss in bank %0d, fill released after %0d responses", bank, release_after);
+    after_fill = -1;
+    after_completion = -1;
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
+    // slots 0 to 62 for source 1, slot 63 for R, then 160 more hits
+    miss_line = address(bank, 40 + cold % 16, cold);
+    slow_line = miss_line[39:5];
+    slow_latency = 1000000;
+    reads_before = mem_reads;
+    sent_before = requests_sent;
+    for (int i = 0; i < SLOTS + 160; i++)
+      if (i == SLOTS - 1)
+        send_read(miss_line, 8'h02);
+      else
+        send_read(address(i % 2 == 0 ? bank : (bank + 1 + i / 2 % 3) % 4, i / 4 % 16, 1), 8'h01);
+    wait_sent(where, sent_before + SLOTS);
+    core_wait(30);
+    slow_line = '1;
+    if (mem_reads - reads_before != 1 || responses != answered_before + held)
+      fail($sformatf("%s: %0d memory reads and %0d responses before the first credit, expected 1 and none", where,
+                     mem_reads - reads_before, responses - answered_before - held));
+
+    // credits every cycle, then R's fill
+    answered_before = responses;
+    fills_before = fills_taken;
+    seen = responses;
+    taken = -1;
+    answered = -1;
+    released = 1'b0;
+    streaming = 1'b0;
+    credit_freeze = 1'b0;
+    start = core_cycle;
+    while (answered < 0 && core_cycle - start < 2000) begin
+      @(posedge clk_core);
+      #0.01;
+      if (responses != seen) begin
+        seen = responses;
+        if (source_waiting(8'h02))
+          others.push_back(core_cycle);
+        else begin
+          answered = core_cycle;
+          streaming = source_pending(8'h01);
+        end
+      end
+      if (!released && responses - answered_before >= release_after) begin
+        release_fill(miss_line[39:5]);
+        released = 1'b1;
+      end
+      if (taken < 0 && fills_taken != fills_before)
+        taken = core_cycle;
+    end
+
+    if (answered < 0 || taken < 0) begin
+      fail($sformatf("%s: R's fill taken in cycle %0d and R answered in cycle %0d, expected both within 2000 cycles after credits resumed in cycle %0d (-1 for none)",
+                     where, taken, answered, start));
+      release_fill(miss_line[39:5]);
+      drain(where, 20000, 4);
+      return;
+    end
+    after_fill = 0;
+    after_completion = 0;
+    foreach (others[i]) begin
+      if (others[i] > taken)
+        after_fill++;
+      if (others[i] > taken + MISS_COMPLETION_CYCLES)
+        after_completion++;
+    end
+    $display("%s: fill taken %0d cycles after the first credit, R answered %0d cycles after it, %0d other responses sent after the fill was taken and %0d after cycle n + %0d",
+             where, taken - start, answered - taken, after_fill, after_completion, MISS_COMPLETION_CYCLES);
+    if (after_completion > RESPONSE_BOUND)
+      fail($sformatf("%s: %0d other responses sent after cycle n + %0d, by which R had completed, expected at most %0d",
+                     where, after_completion, MISS_COMPLETION_CYCLES, RESPONSE_BOUND));
+    else if (!streaming)
+      fail($sformatf("%s: source 1 had stopped before R was answered, so the bound was not tried", where));
+    drain(where, 20000, 4);
+  endtask
+
+  // the release is swept over one turn of the search, so in one trial R may
+  // leave within three cycles after the search has passed its slot. R
+  // completes in n + 8 to n + 10, so in that trial at least 60 others must
+  // be sent after n + 10, or the sweep missed the worst case.
+  task automatic test_response_bound_miss();
+    int after_fill;
+    int after_completion;
+    int most_fill;
+    int most_completion;
+    for (int set = 0; set < 16; set++)
+      for (int bank = 0; bank < 4; bank++)
+        send_read(address(bank, set, 1), 8'h0f);
+    drain("response bound of a miss: warm-up");
+
+    most_fill = -1;
+    most_completion = -1;
+    for (int release_after = 0; release_after < SLOTS - 1; release_after++) begin
+      response_bound_miss_trial(release_after % 4, release_after, 7000 + release_after, after_fill, after_completion);
+      if (after_fill > most_fill)
+        most_fill = after_fill;
+      if (after_completion > most_completion)
+        most_completion = after_completion;
+    end
+    $display("response bound of a miss: at most %0d other responses after the fill was taken and %0d after cycle n + %0d",
+             most_fill, most_completion, MISS_COMPLETION_CYCLES);
+    if (most_completion < 60)
+      fail($sformatf("response bound of a miss: at most %0d other responses after cycle n + %0d over one turn of the search, expected a trial with 60 or more",
+                     most_completion, MISS_COMPLETION_CYCLES));
+    flush_all_and_compare("response bound of a miss");
+  endtask
+
+  // ring reset after a control write, revision C0
+
+  task automatic lock_reset_sets(bit moved);
+    set_control(32'h0000_0101);
+    for (int bank = 0; bank < 4; bank++) begin
+      reset_lock_lines[0][bank] = address(bank, 61, reset_cold);
+      reset_cold++;
+      lock_way("reset after write: Z in way 0", reset_lock_lines[0][bank], 8'hc0 + 8'(bank));
+    end
+    if (moved) begin
+      set_control(32'h0000_0201);
+      for (int bank = 0; bank < 4; bank++) begin
+        reset_lock_lines[1][bank] = address(bank, 61, reset_cold);
+        reset_cold++;
+        lock_way("reset after write: Z in way 1", reset_lock_lines[1][bank], 8'hc4 + 8'(bank));
+      end
+    end
+  endtask
+
+  task automatic release_reset_sets(bit moved);
+    for (int bank = 0; bank < 4; bank++) begin
+      release_fill(reset_lock_lines[0][bank][39:5]);
+      if (moved)
+        release_fill(reset_lock_lines[1][bank][39:5]);
+    end
+    drain("reset after write: fills released", 20000, 4);
+  endtask
+
+  // every trial starts from a ring reset released at the same ring phase, so
+  // the copy loop stands at the same point when the write is sampled and its
+  // copy reaches the core at the same edge in every trial. The write widens
+  // the mask from way 0 to ways 0 and 1, or moves it to way 1, which a second
+  // held miss locks. rst_ring_n falls 0.4 of a cycle after the core edge
+  // that comes fall cycles after the edge that samples the write, and the
+  // four W, one a bank, are on the port from offset cycles after that edge.
+  task automatic reset_after_write_trial(bit moved, bit with_reset, int fall, int offset, output bit passed,
+                                         output int delays[4]);
+    logic [39:0] lines [4];
+    logic [31:0] written;
+    int read_cycles [4];
+    int base;
+    int sample;
+    int reads_before;
+    int answered;
+    string unanswered;
+    string timing;
+    written = moved ? 32'h0000_0201 : 32'h0000_0301;
+    for (int bank = 0; bank < 4; bank++) begin
+      lines[bank] = address(bank, 61, reset_cold);
+      reset_cold++;
+      read_cycles[bank] = -1;
+      delays[bank] = -1;
+    end
+
+    // ring reset, then way 0 alone
+    @(posedge clk_ring);
+    #1.0;
+    rst_ring_n = 1'b0;
+    @(posedge clk_ring);
+    #3.1;
+    rst_ring_n = 1'b1;
+    set_control(32'h0000_0101);
+
+    ring_busy = 1'b1;
+    @(posedge clk_ring);
+    #0.01;
+    base = core_cycle;
+    ring_queue.push_back(control_write(written));
+    sample = base + 16;
+    reads_before = mem_reads;
+    answered = 0;
+    fork
+      begin
+        wait_core_cycle(sample + offset - 2);
+        for (int bank = 0; bank < 4; bank++)
+          send_read(lines[bank], 8'hc8 + 8'(bank));
+      end
+      if (with_reset) begin
+        wait_core_cycle(sample + fall);
+        #(core_period * 0.4 - 0.01);
+        rst_ring_n = 1'b0;
+        #(core_period * 3.1);
+        rst_ring_n = 1'b1;
+      end
+      begin
+        wait_core_cycle(sample + offset - 1);
+        while (answered < 4 && core_cycle < sample + offset + 200) begin
+          @(posedge clk_core);
+          #0.01;
+          if (core_cycle == sample + offset + 5)
+            for (int bank = 0; bank < 4; bank++)
+              expect_port_cycle($sformatf("reset after write: W of bank %0d", bank), 8'hc8 + 8'(bank),
+                                sample + offset + bank);
+          if (mem_req_valid === 1'b1 && mem_req_write === 1'b0)
+            for (int bank = 0; bank < 4; bank++)
+              if (read_cycles[bank] < 0 && mem_req_addr == lines[bank][39:5])
+                read_cycles[bank] = core_cycle;
+          answered = 0;
+          for (int bank = 0; bank < 4; bank++)
+            if (!source_pending(8'hc8 + 8'(bank)))
+              answered++;
+        end
+      end
+    join
+    ring_busy = 1'b0;
+
+    for (int bank = 0; bank < 4; bank++)
+      if (read_cycles[bank] >= 0)
+        delays[bank] = read_cycles[bank] - (sample + offset + bank);
+    unanswered = "";
+    for (int bank = 0; bank < 4; bank++)
+      if (source_pending(8'hc8 + 8'(bank)))
+        unanswered = {unanswered, $sformatf(" %0d", offset + bank)};
+    if (unanswered.len() == 0)
+      unanswered = " none";
+    passed = answered == 4 && mem_reads - reads_before == 4;
+    for (int bank = 0; bank < 4; bank++)
+      if (!source_waiting(8'hc0 + 8'(bank)) || (moved && !source_waiting(8'hc4 + 8'(bank))))
+        passed = 1'b0;
+    timing = with_reset ? $sformatf("rst_ring_n falling %0d cycles after the edge that samples a control write of %h", fall,
+                                    written) : $sformatf("a control write of %h alone", written);
+    if (!passed)
+      fail($sformatf("%s, W on the port %0d to %0d cycles after that edge: %0d of 4 W answered (unanswered at%s) after %0d memory reads while Z's fills were held, expected 4 and 4",
+                     timing, offset, offset + 3, answered, unanswered, mem_reads - reads_before));
+    ring_wait(4);
+    expect_register($sformatf("reset after write, %s", timing), REG_CONTROL, with_reset ? CONTROL_DEFAULT : written);
+  endtask
+
+  // the first offset at which W allocated at once, when the row has W woken
+  // at its early end and allocated at once at its late end with one change
+  // between. Otherwise -1000.
+  function automatic int first_immediate(int quickest, int offsets[$], int delays[$]);
+    int first;
+    int last_woken;
+    first = 1000;
+    last_woken = -1000;
+    foreach (delays[i]) begin
+      if (delays[i] < 0)
+        return -1000;
+      if (delays[i] == quickest && offsets[i] < first)
+        first = offsets[i];
+      if (delays[i] > quickest && offsets[i] > last_woken)
+        last_woken = offsets[i];
+    end
+    if (first == 1000 || last_woken == -1000 || last_woken > first)
+      return -1000;
+    return first;
+  endfunction
+
+  // a W on the port in cycle w has its T2 in w + 4 and decides on the copy of
+  // the cycle before. With the mask widened, the first W that allocates at
+  // once marks the write's copy, and with the mask moved, the ring reset's
+  // default. Their distance is that of the two changes of the copy.
+  task automatic test_config_wake_reset_after_write();
+    int delays [4];
+    bit passed;
+    int offsets[$];
+    int write_delays[$];
+    int quickest;
+    int low;
+    int high;
+    int middle;
+    int woken;
+    int immediate;
+    int change;
+    int write_edge;
+    int fall_low;
+    int fall_high;
+    int trial_moved[$];
+    int trial_falls[$];
+    int trial_offsets[$];
+    int trial_delays[$];
+    int row_offsets[$];
+    int row_delays[$];
+    int first [2];
+    bit seen [4];
+    string masks [2];
+    string order;
+    string where;
+    reset_cold = 6000;
+
+    // the write alone, found by halving
+    lock_reset_sets(1'b0);
+    reset_after_write_trial(1'b0, 1'b0, 0, 136, passed, delays);
+    quickest = 1000;
+    for (int bank = 0; bank < 4; bank++) begin
+      offsets.push_back(136 + bank);
+      write_delays.push_back(delays[bank]);
+      if (delays[bank] >= 0 && delays[bank] < quickest)
+        quickest = delays[bank];
+    end
+    low = -8;
+    high = 136;
+    write_edge = -1000;
+    reset_after_write_trial(1'b0, 1'b0, 0, low, passed, delays);
+    for (int bank = 0; bank < 4; bank++) begin
+      offsets.push_back(low + bank);
+      write_delays.push_back(delays[bank]);
+    end
+    if (!passed) begin
+      release_reset_sets(1'b0);
+      lock_reset_sets(1'b0);
+    end
+    while (high - low > 4 && write_edge == -1000) begin
+      middle = low + (high - low) / 8 * 4;
+      reset_after_write_trial(1'b0, 1'b0, 0, middle, passed, delays);
+      woken = 0;
+      immediate = 0;
+      change = -1000;
+      for (int bank = 0; bank < 4; bank++) begin
+        offsets.push_back(middle + bank);
+        write_delays.push_back(delays[bank]);
+        if (delays[bank] > quickest)
+          woken++;
+        if (delays[bank] == quickest) begin
+          immediate++;
+          if (change == -1000)
+            change = middle + bank;
+        end
+      end
+      if (woken == 4)
+        low = middle;
+      else if (immediate == 4)
+        high = middle;
+      else
+        write_edge = change == -1000 ? middle : change;
+      if (!passed) begin
+        release_reset_sets(1'b0);
+        lock_reset_sets(1'b0);
+      end
+    end
+    if (write_edge == -1000)
+      write_edge = high;
+    check_wake_split("reset after write, the write alone", 1'b1, offsets, write_delays);
+    $display("reset after write: W allocates at once from %0d cycles after the edge that samples the write", write_edge);
+
+    // a row for each ring reset fall
+    fall_low = write_edge - 3;
+    fall_high = fall_low + 8;
+    for (int moved = 0; moved < 2; moved++) begin
+      if (moved == 1)
+        lock_reset_sets(1'b1);
+      for (int fall = fall_low; fall <= fall_high; fall++)
+        for (int offset = write_edge - 4; offset <= write_edge + 4; offset += 4) begin
+          reset_after_write_trial(moved[0], 1'b1, fall, offset, passed, delays);
+          for (int bank = 0; bank < 4; bank++) begin
+            trial_moved.push_back(moved);
+            trial_falls.push_back(fall);
+            trial_offsets.push_back(offset + bank);
+            trial_delays.push_back(delays[bank]);
+          end
+          if (!passed) begin
+            release_reset_sets(moved[0]);
+            lock_reset_sets(moved[0]);
+          end
+        end
+      release_reset_sets(moved[0]);
+    end
+
+    // coverage of the rows
+    seen = '{0, 0, 0, 0};
+    masks = '{"widened", "moved"};
+    for (int fall = fall_low; fall <= fall_high; fall++) begin
+      where = $sformatf("reset after write, rst_ring_n falling %0d cycles after the edge that samples the write", fall);
+      for (int moved = 0; moved < 2; moved++) begin
+        row_offsets.delete();
+        row_delays.delete();
+        foreach (trial_delays[i])
+          if (trial_moved[i] == moved && trial_falls[i] == fall) begin
+            row_offsets.push_back(trial_offsets[i]);
+            row_delays.push_back(trial_delays[i]);
+          end
+        first[moved] = first_immediate(quickest, row_offsets, row_delays);
+        if (first[moved] == -1000)
+          fail($sformatf("%s, mask %s: W not woken at the early offsets and allocated at once at the late ones with one change between",
+                         where, masks[moved]));
+      end
+      if (first[0] == -1000 || first[1] == -1000)
+        continue;
+      if (first[0] == write_edge && first[1] - write_edge >= 0 && first[1] - write_edge <= 3)
+        seen[first[1] - write_edge] = 1'b1;
+      if (first[0] != write_edge)
+        order = "the default ahead of the write's copy";
+      else if (first[1] - write_edge == 1)
+        order = "the default 1 cycle after the write's copy";
+      else
+        order = $sformatf("the default %0d cycles after the write's copy", first[1] - write_edge);
+      $display("%s: W allocated at once from offset %0d with the mask widened and from %0d with it moved, %s", where,
+               first[0], first[1], order);
+    end
+    for (int distance = 0; distance < 4; distance++)
+      if (!seen[distance])
+        fail($sformatf("reset after write: no ring reset fall from %0d to %0d cycles after the sampling edge put the default into the copy at distance %0d from the write's copy",
+                       fall_low, fall_high, distance));
+    set_control(32'h0000_0001);
+    flush_all_and_compare("reset after write");
+  endtask
+
   task automatic set_knobs(string name);
     pool_size = 16;
     credit_delay_max = 2;
@@ -3537,10 +4397,14 @@
     xbar_own_reset = 1'b0;
     xbar_rst_n = 1'b1;
     case (name)
-      "latency", "workload", "hit_rate", "return_slots": begin
+      "latency", "workload", "hit_rate", "return_slots", "response_bound", "response_bound_miss": begin
         pool_size = 64;
         credit_delay_max = 0;
       end
+      "config_wake", "config_wake_reset_after_write": begin
+        latency_min = 8;
+        latency_max = 12;
+      end
       "reset_skew": pool_size = 3;
       "random": begin
         pool_size = seed == 1 ? 2 : 1;
@@ -3721,11 +4585,21 @@
         test_interleave();
       end
       "hazard": test_hazard();
-      "order": test_order();
+      "order": begin
+        test_order();
+        next_sequence("response_bound");
+        test_response_bound();
+        next_sequence("response_bound_miss");
+        test_response_bound_miss();
+      end
       "locked": begin
         test_locked();
         next_sequence("in_order");
         test_in_order();
+        next_sequence("config_wake");
+        test_config_wake();
+        next_sequence("config_wake_reset_after_write");
+        test_config_wake_reset_after_write();
       end
       "core_reset": begin
         test_core_reset();
@@ -3769,6 +4643,10 @@
       "error_clear": test_error_clear();
       "error_edge": test_error_edge();
       "error_resets": test_error_resets();
+      "response_bound": test_response_bound();
+      "config_wake": test_config_wake();
+      "response_bound_miss": test_response_bound_miss();
+      "config_wake_reset_after_write": test_config_wake_reset_after_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
