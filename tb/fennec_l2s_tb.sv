`timescale 1ns/1ps

module fennec_l2s_tb;
  import l2s_pkg::*;
  import l2s_tb_pkg::*;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_ring;
  logic rst_ring_n;
  logic req_valid;
  logic [1:0] req_opcode;
  logic [39:0] req_addr;
  logic [7:0] req_tag;
  logic [31:0] req_mask;
  logic [255:0] req_data;
  logic req_credit;
  logic resp_valid;
  logic [1:0] resp_status;
  logic [7:0] resp_tag;
  logic [255:0] resp_data;
  logic resp_credit;
  logic mem_req_valid;
  logic mem_req_write;
  logic [34:0] mem_req_addr;
  logic [5:0] mem_req_id;
  logic [255:0] mem_req_data;
  logic mem_req_ready;
  logic mem_fill_valid;
  logic [5:0] mem_fill_id;
  logic [255:0] mem_fill_data;
  logic mem_fill_ready;
  logic ring_in_valid;
  logic ring_in_write;
  logic [4:0] ring_in_node;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic [4:0] ring_out_node;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fennec_l2s dut (.*);

  // run selection
  string test_name;
  int unsigned seed;
  real core_period;
  real ring_phase;
  localparam real RING_PERIOD = 10.0;

  // run state
  int errors;
  int core_cycle;
  int ring_cycle;
  int progress_cycle;
  bit finished;

  // knobs
  int pool_size;
  int credit_delay_max;
  int credit_percent;
  int latency_min;
  int latency_max;
  int ready_percent;
  bit ready_hold;
  logic [34:0] slow_line;
  int slow_latency;
  bit ring_background;
  bit status_steady;
  bit sticky_expected;
  bit counters_monotonic;
  bit credit_freeze;

  // crossbar model
  request_t req_queue[$];
  expect_t outstanding[$];
  int xbar_credits;
  int slice_resp_credits;
  int resp_pool_free;
  int pool_debt;
  int credit_due[$];
  int last_send_cycle;
  int serial;
  int requests_sent;
  int responses;
  int last_latency;
  int core_release_cycle;
  int credit_pulses;
  int first_credit_cycle;
  int last_credit_cycle;
  int first_send_cycle;
  bit core_in_reset;
  int sent_history[$];
  int answered_history[$];

  // crossbar port reset, apart from rst_core_n when xbar_own_reset is set
  bit xbar_own_reset;
  bit xbar_rst_n;
  bit xbar_eager;
  int xbar_first_resp_credit;

  // reference and memory model
  // line tables are queues because exists() on an associative array is wrong under random initialization
  logic [34:0] ref_lines[$];
  logic [255:0] ref_values[$];
  logic [34:0] mem_lines[$];
  logic [255:0] mem_values[$];
  logic [34:0] touched_lines[$];
  fill_t fills[$];
  fill_t fill_current;
  bit fill_active;
  bit [63:0] read_pending;
  bit [63:0] ids_seen;
  writeback_t writeback_log[$];
  int mem_reads;
  int bank_reads [4];
  int mem_writes;
  int fills_taken;
  int strays_taken;
  int mem_transfers;
  bit mem_offer_held;
  logic [297:0] mem_offer;

  // ring model
  ring_command_t ring_queue[$];
  ring_beat_t ring_returns[$];
  int ring_return_cycles[$];
  int ring_access_cycle;
  ring_beat_t ring_expect;
  logic [1:0] ring_mode;
  bit ring_data_known;
  int ring_release_edges;
  logic [31:0] ctrl_model;
  logic [31:0] counter_last [5];
  int background_index;
  bit ring_busy;

  // random numbers
  logic [63:0] model_state;
  logic [63:0] stim_state;

  function automatic logic [31:0] model_random();
    model_state ^= model_state << 13;
    model_state ^= model_state >> 7;
    model_state ^= model_state << 17;
    return model_state[31:0];
  endfunction

  function automatic logic [31:0] stim_random();
    stim_state ^= stim_state << 13;
    stim_state ^= stim_state >> 7;
    stim_state ^= stim_state << 17;
    return stim_state[31:0];
  endfunction

  function automatic int stim_range(int low, int high);
    return low + int'(stim_random() % (high - low + 1));
  endfunction

  function automatic logic [255:0] stim_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = stim_random();
    return value;
  endfunction

  function automatic logic [255:0] model_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = model_random();
    return value;
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns core cycle %0d ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
    if (errors >= 20 && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    finished = 1;
    $display("%s: %0d requests, %0d responses, %0d memory reads, %0d write-backs, %0d fills, %0d core cycles", test_name,
             requests_sent, responses, mem_reads, mem_writes, fills_taken, core_cycle);
    $display("%s: shortest reset pulses %0.3f ns on rst_core_n and %0.3f ns on rst_ring_n", test_name, core_reset_shortest,
             ring_reset_shortest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic int find_ref(logic [34:0] line);
    for (int i = ref_lines.size() - 1; i >= 0; i--)
      if (ref_lines[i] == line)
        return i;
    return -1;
  endfunction

  function automatic int find_mem(logic [34:0] line);
    for (int i = mem_lines.size() - 1; i >= 0; i--)
      if (mem_lines[i] == line)
        return i;
    return -1;
  endfunction

  function automatic bit is_touched(logic [34:0] line);
    for (int i = touched_lines.size() - 1; i >= 0; i--)
      if (touched_lines[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [255:0] ref_read(logic [34:0] line);
    int index;
    index = find_ref(line);
    return index >= 0 ? ref_values[index] : initial_line(line);
  endfunction

  function automatic logic [255:0] mem_read(logic [34:0] line);
    int index;
    index = find_mem(line);
    return index >= 0 ? mem_values[index] : initial_line(line);
  endfunction

  function automatic void ref_write(logic [34:0] line, logic [255:0] value);
    int index;
    index = find_ref(line);
    if (index >= 0)
      ref_values[index] = value;
    else begin
      ref_lines.push_back(line);
      ref_values.push_back(value);
    end
  endfunction

  function automatic void mem_write(logic [34:0] line, logic [255:0] value);
    int index;
    index = find_mem(line);
    if (index >= 0)
      mem_values[index] = value;
    else begin
      mem_lines.push_back(line);
      mem_values.push_back(value);
    end
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_phase = 0.37 + (seed % 16) * 0.55;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // outputs at every core edge
  task automatic check_core_outputs();
    if (!rst_core_n) begin
      if (req_credit !== 1'b0 || resp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_fill_ready !== 1'b0)
        fail($sformatf("handshake output active in core reset: req_credit %b resp_valid %b mem_req_valid %b mem_fill_ready %b",
                       req_credit, resp_valid, mem_req_valid, mem_fill_ready));
      return;
    end
    if ($isunknown({req_credit, resp_valid, mem_req_valid, mem_fill_ready}))
      fail($sformatf("unknown control output: req_credit %b resp_valid %b mem_req_valid %b mem_fill_ready %b",
                     req_credit, resp_valid, mem_req_valid, mem_fill_ready));
    if (resp_valid === 1'b0 && (resp_status !== 2'b0 || resp_tag !== 8'b0 || resp_data !== 256'b0))
      fail($sformatf("response fields not zero without resp_valid: status %b tag %h data %h", resp_status, resp_tag, resp_data));
    if (mem_req_valid === 1'b1 && $isunknown({mem_req_write, mem_req_addr, mem_req_id, mem_req_data}))
      fail("unknown memory request field with mem_req_valid");
    if (mem_req_valid === 1'b0 && (mem_req_write !== 1'b0 || mem_req_addr !== '0 || mem_req_id !== '0 || mem_req_data !== '0))
      fail($sformatf("memory request fields not zero without mem_req_valid: write %b addr %h id %h", mem_req_write,
                     mem_req_addr, mem_req_id));

    // an offered request stays as it is until it is taken
    if (mem_offer_held && (mem_req_valid !== 1'b1 || {mem_req_write, mem_req_addr, mem_req_id, mem_req_data} !== mem_offer))
      fail($sformatf("memory request changed before it was taken: valid %b write %b addr %h id %h, offered write %b addr %h id %h",
                     mem_req_valid, mem_req_write, mem_req_addr, mem_req_id, mem_offer[297], mem_offer[296:262],
                     mem_offer[261:256]));
    mem_offer_held = mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
    mem_offer = {mem_req_write, mem_req_addr, mem_req_id, mem_req_data};
  endtask

  // response side of the crossbar
  task automatic take_response();
    int index;
    expect_t entry;
    index = -1;
    if ($isunknown({resp_tag, resp_status})) begin
      fail($sformatf("unknown response tag or status: tag %h status %b", resp_tag, resp_status));
      return;
    end
    for (int i = 0; i < outstanding.size(); i++)
      if (outstanding[i].tag == resp_tag) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("response with tag %h and no outstanding request of that source", resp_tag));
      return;
    end
    entry = outstanding[index];
    outstanding.delete(index);
    responses++;
    progress_cycle = core_cycle;
    last_latency = core_cycle - int'(entry.cycle);
    if (resp_status !== entry.status)
      fail($sformatf("tag %h request %0d opcode %0d line %h: status %b, expected %b",
                     entry.tag, entry.serial, entry.opcode, entry.line, resp_status, entry.status));
    if (resp_data !== entry.data)
      fail($sformatf("tag %h request %0d opcode %0d line %h: data\n    seen     %h\n    expected %h",
                     entry.tag, entry.serial, entry.opcode, entry.line, resp_data, entry.data));
  endtask

  task automatic drive_request(request_t request);
    expect_t entry;
    logic [31:0] mask;
    logic [255:0] data;
    mask = request.mask_kind == 2'd0 ? 32'hffff_ffff : request.mask_kind == 2'd1 ? 32'h0 : model_random();
    data = model_wide();
    entry.tag = request.tag;
    entry.opcode = request.opcode;
    entry.line = request.line;
    entry.cycle = core_cycle + 1;
    entry.serial = serial;
    entry.status = STATUS_OK;
    entry.data = '0;
    serial++;
    case (request.opcode)
      OP_READ: entry.data = ref_read(request.line);
      OP_WRITE: ref_write(request.line, merge_line(ref_read(request.line), data, mask));
      OP_RESERVED: entry.status = STATUS_ERROR;
      default: ;
    endcase
    if (!is_touched(request.line))
      touched_lines.push_back(request.line);
    outstanding.push_back(entry);
    requests_sent++;
    if (first_send_cycle < 0)
      first_send_cycle = core_cycle + 1;
    req_valid <= 1'b1;
    req_opcode <= request.opcode;
    req_addr <= {request.line, 5'(model_random())};
    req_tag <= request.tag;
    req_mask <= mask;
    req_data <= data;
  endtask

  task automatic crossbar_edge();
    if (resp_valid === 1'b1) begin
      if (slice_resp_credits <= 0)
        fail("response sent without a response credit");
      else
        slice_resp_credits--;
      take_response();
      credit_due.push_back(core_cycle + int'(model_random() % (credit_delay_max + 1)));
    end
    if (resp_credit)
      slice_resp_credits++;

    // response credits back to the slice
    for (int i = credit_due.size() - 1; i >= 0; i--)
      if (credit_due[i] <= core_cycle) begin
        if (pool_debt > 0)
          pool_debt--;
        else
          resp_pool_free++;
        credit_due.delete(i);
      end
    // the first response credit follows the first request credit, because one
    // sent while the slice is still in reset is lost, which xbar_eager shows
    if ((first_credit_cycle >= 0 || xbar_eager) && !credit_freeze && resp_pool_free > 0 &&
        int'(model_random() % 100) < credit_percent) begin
      resp_credit <= 1'b1;
      resp_pool_free--;
      if (xbar_first_resp_credit < 0)
        xbar_first_resp_credit = core_cycle;
    end
    else
      resp_credit <= 1'b0;

    // request credits
    if (req_credit === 1'b1) begin
      xbar_credits++;
      credit_pulses++;
      progress_cycle = core_cycle;
      if (first_credit_cycle < 0) begin
        first_credit_cycle = core_cycle;
        if (core_cycle - core_release_cycle < 64)
          fail($sformatf("first request credit %0d cycles after core reset, before the 64-row tag sweep could end",
                         core_cycle - core_release_cycle));
      end
      if (credit_pulses == 8 && core_cycle - first_credit_cycle != 7)
        fail($sformatf("initial 8 request credits spread over %0d cycles, not 8 consecutive", core_cycle - first_credit_cycle + 1));
      if (xbar_credits > INPUT_FIFO_DEPTH)
        fail($sformatf("crossbar holds %0d request credits, more than the %0d input FIFO entries", xbar_credits, INPUT_FIFO_DEPTH));
      last_credit_cycle = core_cycle;
    end

    // next request
    if (xbar_credits > 0 && req_queue.size() > 0 && core_cycle - last_send_cycle >= int'(req_queue[0].gap)) begin
      drive_request(req_queue.pop_front());
      xbar_credits--;
      last_send_cycle = core_cycle;
    end
    else begin
      req_valid <= 1'b0;
      req_opcode <= model_random();
      req_addr <= {model_random(), model_random()};
      req_tag <= model_random();
      req_mask <= model_random();
      req_data <= model_wide();
    end
  endtask

  // memory side
  task automatic memory_edge();
    int eligible[$];
    int pick;
    fill_t fill;

    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
      mem_transfers++;
      progress_cycle = core_cycle;
      if (mem_req_id[5:4] != mem_req_addr[1:0])
        fail($sformatf("memory request id %h names bank %0d for a line of bank %0d", mem_req_id, mem_req_id[5:4], mem_req_addr[1:0]));
      if (mem_req_id[3:0] >= 12)
        fail($sformatf("memory request id %h names entry %0d, beyond any allowed queue depth", mem_req_id, mem_req_id[3:0]));
      if (mem_req_write) begin
        mem_write(mem_req_addr, mem_req_data);
        mem_writes++;
        writeback_log.push_back({mem_req_addr, mem_req_data, mem_req_id});
      end
      else begin
        if (mem_req_data !== 256'b0)
          fail($sformatf("memory read of line %h with nonzero data", mem_req_addr));
        if (read_pending[mem_req_id])
          fail($sformatf("second read with id %h (line %h) before the first was answered", mem_req_id, mem_req_addr));
        read_pending[mem_req_id] = 1'b1;
        ids_seen[mem_req_id] = 1'b1;
        fill.id = mem_req_id;
        fill.line = mem_req_addr;
        fill.data = mem_read(mem_req_addr);
        fill.due = core_cycle + latency_min + int'(model_random() % (latency_max - latency_min + 1));
        if (mem_req_addr == slow_line)
          fill.due = core_cycle + slow_latency;
        fill.stray = 1'b0;
        fills.push_back(fill);
        mem_reads++;
        bank_reads[mem_req_id[5:4]]++;
      end
    end

    if (mem_fill_valid && mem_fill_ready === 1'b1) begin
      fills_taken++;
      progress_cycle = core_cycle;
      if (fill_current.stray)
        strays_taken++;
      else
        read_pending[fill_current.id] = 1'b0;
      fill_active = 1'b0;
    end

    if (!fill_active) begin
      for (int i = 0; i < fills.size(); i++)
        if (int'(fills[i].due) <= core_cycle)
          eligible.push_back(i);
      if (eligible.size() > 0) begin
        pick = eligible[model_random() % eligible.size()];
        fill_current = fills[pick];
        fills.delete(pick);
        fill_active = 1'b1;
      end
    end
    mem_fill_valid <= fill_active;
    mem_fill_id <= fill_active ? fill_current.id : 6'(model_random());
    mem_fill_data <= fill_active ? fill_current.data : model_wide();
    mem_req_ready <= !ready_hold && int'(model_random() % 100) < ready_percent;
  endtask

  task automatic reset_core_models();
    mem_offer_held = 1'b0;
    if (!core_in_reset) begin
      outstanding.delete();
      ref_lines = mem_lines;
      ref_values = mem_values;
      fills.delete();
    end
    core_in_reset = 1'b1;
    fill_active = 1'b0;
    read_pending = '0;
    mem_fill_valid <= 1'b0;
    mem_req_ready <= 1'b1;
  endtask

  task automatic reset_crossbar();
    if (rst_core_n && resp_valid === 1'b1)
      fail("response sent while the crossbar port is in reset, without a response credit");
    credit_due.delete();
    xbar_credits = 0;
    slice_resp_credits = 0;
    resp_pool_free = pool_size;
    pool_debt = 0;
    credit_pulses = 0;
    first_credit_cycle = -1;
    first_send_cycle = -1;
    xbar_first_resp_credit = -1;
    req_valid <= 1'b0;
    resp_credit <= 1'b0;
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    check_core_outputs();
    if (!rst_core_n)
      reset_core_models();
    else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_cycle = core_cycle;
      end
      memory_edge();
    end
    if (xbar_own_reset ? xbar_rst_n : rst_core_n)
      crossbar_edge();
    else
      reset_crossbar();
    sent_history.push_back(requests_sent);
    answered_history.push_back(responses);

    // watchdog
    if (!finished && (outstanding.size() > 0 || req_queue.size() > 0) && core_cycle - progress_cycle > 20000)
      fail($sformatf("no progress for 20000 cycles: %0d requests outstanding, %0d queued, %0d fills pending",
                     outstanding.size(), req_queue.size(), fills.size()));
    if (!finished && core_cycle > 200000) begin
      fail("run exceeded 200000 core cycles");
      finish_run();
    end
  end

  always @(negedge rst_core_n) begin
    if ($time > 0) begin
      #0.001;
      if (req_credit !== 1'b0 || resp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_fill_ready !== 1'b0)
        fail("handshake output still active 1 ps after rst_core_n fell");
    end
  end

  always @(negedge rst_ring_n) begin
    if ($time > 0) begin
      #0.001;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid still active 1 ps after rst_ring_n fell");
    end
  end

  // reset pulse lengths
  realtime core_reset_fall = -1.0;
  realtime ring_reset_fall = -1.0;
  realtime core_reset_shortest = 0.0;
  realtime ring_reset_shortest = 0.0;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  always @(negedge rst_ring_n)
    ring_reset_fall = $realtime;

  always @(posedge rst_core_n) begin
    if (core_reset_fall >= 0.0) begin
      if ($realtime - core_reset_fall < 3 * RING_PERIOD)
        fail($sformatf("rst_core_n low for %0.3f ns, less than 3 clk_ring cycles", $realtime - core_reset_fall));
      if (core_reset_shortest == 0.0 || $realtime - core_reset_fall < core_reset_shortest)
        core_reset_shortest = $realtime - core_reset_fall;
    end
  end

  always @(posedge rst_ring_n) begin
    if (ring_reset_fall >= 0.0) begin
      if ($realtime - ring_reset_fall < 3 * core_period)
        fail($sformatf("rst_ring_n low for %0.3f ns, less than 3 clk_core cycles", $realtime - ring_reset_fall));
      if (ring_reset_shortest == 0.0 || $realtime - ring_reset_fall < ring_reset_shortest)
        ring_reset_shortest = $realtime - ring_reset_fall;
    end
  end

  // ring side
  function automatic string beat_text(ring_beat_t beat);
    return $sformatf("valid %b write %b node %0d addr %h data %h", beat.valid, beat.write, beat.node, beat.addr, beat.data);
  endfunction

  task automatic ring_compare();
    ring_beat_t seen;
    seen = {ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data};
    if (seen[46:32] !== ring_expect[46:32] || (ring_data_known && seen.data !== ring_expect.data) || $isunknown(seen.data))
      fail($sformatf("ring output %s, expected %s%s", beat_text(seen), beat_text(ring_expect), ring_data_known ? "" : " (data not compared)"));
  endtask

  task automatic ring_returned(ring_beat_t beat);
    ring_returns.push_back(beat);
    ring_return_cycles.push_back(core_cycle);
    if (beat.node != 5'd31 || beat.write)
      return;
    if (beat.addr == REG_STATUS && status_steady) begin
      if (beat.data[31:2] !== 30'b0 || beat.data[0] !== 1'b1 || beat.data[1] !== sticky_expected)
        fail($sformatf("status read %h, expected init done and sticky error %b", beat.data, sticky_expected));
    end
    if (beat.addr >= REG_HIT && beat.addr <= REG_CONFLICT && counters_monotonic) begin
      if (beat.data < counter_last[beat.addr])
        fail($sformatf("counter %0d went back from %0d to %0d", beat.addr, counter_last[beat.addr], beat.data));
      counter_last[beat.addr] = beat.data;
    end
  endtask

  always @(posedge clk_ring) begin
    ring_command_t command;
    ring_cycle++;

    // output for the beat sampled at the last edge
    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid active in ring reset");
    end
    else begin
      if ($isunknown(ring_out_valid))
        fail("unknown ring_out_valid");
      case (ring_mode)
        RING_DROP:
          if (ring_out_valid !== 1'b0)
            fail($sformatf("ring packet passed on although the node was in reset when it arrived: %s", beat_text(ring_expect)));
        RING_EITHER:
          if (ring_out_valid === 1'b1)
            ring_compare();
        RING_PASS:
          ring_compare();
        default: ;
      endcase
      if (ring_out_valid === 1'b1 && ring_mode != RING_DROP)
        ring_returned({ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data});
    end

    // beat sampled at this edge
    if (!rst_ring_n) begin
      ctrl_model = CONTROL_DEFAULT;
      ring_release_edges = 0;
      ring_mode = RING_DROP;
    end
    else begin
      if (ring_release_edges < 3)
        ring_release_edges++;
      ring_mode = ring_release_edges == 1 ? RING_DROP : ring_release_edges == 2 ? RING_EITHER : RING_PASS;
    end
    ring_expect = {ring_in_valid, ring_in_write, ring_in_node - 5'd1, ring_in_addr, ring_in_data};
    ring_data_known = 1'b1;
    if (ring_in_valid && ring_in_node == 5'd0 && !ring_in_write) begin
      if (ring_in_addr == REG_CONTROL)
        ring_expect.data = ctrl_model;
      else if (ring_in_addr <= REG_CONFLICT)
        ring_data_known = 1'b0;
      else
        ring_expect.data = '0;
    end
    if (ring_mode == RING_PASS && ring_in_valid && ring_in_node == 5'd0 && ring_in_write && ring_in_addr == REG_CONTROL)
      ctrl_model = ring_in_data & CONTROL_READABLE;

    // next beat
    if (ring_queue.size() > 0) begin
      command = ring_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_write <= command.write;
      ring_in_node <= command.node;
      ring_in_addr <= command.addr;
      ring_in_data <= command.data;
    end
    else if (ring_background && !ring_busy && rst_ring_n && ring_cycle % 3 == 0) begin
      ring_in_valid <= 1'b1;
      ring_in_write <= 1'b0;
      ring_in_node <= 5'd0;
      ring_in_addr <= background_index == 5 ? 8'd9 : 8'(background_index);
      ring_in_data <= model_random();
      background_index = (background_index + 1) % 6;
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= model_random();
      ring_in_node <= model_random();
      ring_in_addr <= model_random();
      ring_in_data <= model_random();
    end
  end

  // test helpers
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic send(logic [1:0] opcode, logic [39:0] addr, logic [7:0] tag, int gap = 1, logic [1:0] mask_kind = 2'd2);
    request_t request;
    request.opcode = opcode;
    request.line = addr[39:5];
    request.tag = tag;
    request.gap = 8'(gap);
    request.mask_kind = mask_kind;
    req_queue.push_back(request);
  endtask

  task automatic send_read(logic [39:0] addr, logic [7:0] tag = 8'h01, int gap = 1);
    send(OP_READ, addr, tag, gap);
  endtask

  // write masks: all ones, none, or random bytes
  task automatic send_write(logic [39:0] addr, logic [7:0] tag = 8'h01, int gap = 1);
    logic [2:0] kind;
    kind = 3'(stim_random() % 6);
    send(OP_WRITE, addr, tag, gap, kind == 0 ? 2'd0 : kind == 1 ? 2'd1 : 2'd2);
  endtask

  function automatic logic [39:0] address(int bank, int set, int tag);
    return line_address(bank, set, tag, 5'(stim_random()));
  endfunction

  task automatic drain(string where, int timeout = 20000, int settle = 40);
    int start;
    start = core_cycle;
    while ((req_queue.size() > 0 || outstanding.size() > 0) && core_cycle - start < timeout)
      @(posedge clk_core);
    if (req_queue.size() > 0 || outstanding.size() > 0) begin
      fail($sformatf("%s: %0d requests still queued and %0d unanswered after %0d cycles", where, req_queue.size(),
                     outstanding.size(), timeout));
      for (int i = 0; i < outstanding.size() && i < 4; i++)
        $display("    unanswered: tag %h request %0d opcode %0d line %h sent at cycle %0d", outstanding[i].tag,
                 outstanding[i].serial, outstanding[i].opcode, outstanding[i].line, outstanding[i].cycle);
      finish_run();
    end

    // let write-backs leave the outgoing memory FIFO
    core_wait(settle);
  endtask

  task automatic wait_core_ready(string where);
    int start;
    start = core_cycle;
    while ((rst_core_n !== 1'b1 || credit_pulses < INPUT_FIFO_DEPTH) && core_cycle - start < 2000)
      @(posedge clk_core);
    if (credit_pulses < INPUT_FIFO_DEPTH) begin
      fail($sformatf("%s: only %0d request credits within 2000 cycles of reset", where, credit_pulses));
      finish_run();
    end
  endtask

  // the ring half of the copy loops is reset by rst_core_n too, so the pin
  // stays low for four ring edges, more than the 3 ring cycles it needs
  task automatic hold_core_reset(int cycles);
    ring_wait(4);
    core_wait(cycles);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    hold_core_reset(cycles);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_access(bit write, logic [4:0] node, logic [7:0] addr, logic [31:0] data, output logic [31:0] result);
    ring_command_t command;
    int waited;
    bit found;
    ring_busy = 1'b1;
    ring_wait(2);
    ring_returns.delete();
    ring_return_cycles.delete();
    command = {write, node, addr, data};
    ring_queue.push_back(command);
    found = 1'b0;
    result = 'x;
    for (waited = 0; waited < 8 && !found; waited++) begin
      @(posedge clk_ring);
      #0.01;
      foreach (ring_returns[i])
        if (!found && ring_returns[i].write == write && ring_returns[i].node == node - 5'd1 && ring_returns[i].addr == addr) begin
          result = ring_returns[i].data;
          ring_access_cycle = ring_return_cycles[i];
          found = 1'b1;
        end
    end
    if (!found)
      fail($sformatf("ring %s of register %0d at node %0d did not come back", write ? "write" : "read", addr, node));
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] result);
    ring_access(1'b0, 5'd0, addr, stim_random(), result);
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] result;
    ring_access(1'b1, 5'd0, addr, data, result);
  endtask

  task automatic expect_register(string where, logic [7:0] addr, logic [31:0] expected);
    logic [31:0] value;
    ring_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", where, addr, value, expected));
  endtask

  task automatic read_counters(output logic [31:0] hits, output logic [31:0] misses, output logic [31:0] conflicts);
    ring_read(REG_HIT, hits);
    ring_read(REG_MISS, misses);
    ring_read(REG_CONFLICT, conflicts);
  endtask

  // shadows are refreshed by the copy loop, so let it run before reading them
  task automatic settle_ring();
    ring_wait(60);
  endtask

  task automatic expect_traffic(string where, int reads_before, int writes_before, int reads, int writes);
    if (mem_reads - reads_before != reads || mem_writes - writes_before != writes)
      fail($sformatf("%s: %0d memory reads and %0d write-backs, expected %0d and %0d", where,
                     mem_reads - reads_before, mem_writes - writes_before, reads, writes));
  endtask

  // one request, drained, with its memory traffic checked
  task automatic step(string where, logic [1:0] opcode, logic [39:0] addr, int reads, int writes);
    int reads_before;
    int writes_before;
    reads_before = mem_reads;
    writes_before = mem_writes;
    if (opcode == OP_WRITE)
      send_write(addr);
    else
      send(opcode, addr, 8'h01, 1);
    drain(where);
    expect_traffic(where, reads_before, writes_before, reads, writes);
  endtask

  task automatic expect_writeback(string where, logic [39:0] addr);
    writeback_t last;
    if (writeback_log.size() == 0) begin
      fail($sformatf("%s: no write-back seen", where));
      return;
    end
    last = writeback_log[$];
    if (last.line !== addr[39:5] || last.data !== ref_read(addr[39:5]))
      fail($sformatf("%s: write-back of line %h with data %h, expected line %h with %h", where, last.line, last.data,
                     addr[39:5], ref_read(addr[39:5])));
  endtask

  task automatic flush_all_and_compare(string where);
    logic [34:0] lines[$];
    lines = touched_lines;
    foreach (lines[i])
      send(OP_FLUSH, {lines[i], 5'(stim_random())}, 8'h7f, 1);
    drain(where);
    foreach (lines[i])
      if (mem_read(lines[i]) !== ref_read(lines[i]))
        fail($sformatf("%s: memory holds %h for line %h after flushing it, expected %h", where, mem_read(lines[i]), lines[i],
                       ref_read(lines[i])));
  endtask

  task automatic warm(int bank, int set_first, int set_count, int tag_first, int tag_count);
    for (int set = set_first; set < set_first + set_count; set++)
      for (int tag = tag_first; tag < tag_first + tag_count; tag++)
        send_read(address(bank, set, tag), 8'h0f);
  endtask

  // credits the slice already holds come back as debt when the pool shrinks
  task automatic set_pool(int size);
    int cut;
    if (size >= pool_size)
      resp_pool_free += size - pool_size;
    else begin
      cut = pool_size - size;
      while (cut > 0 && resp_pool_free > 0) begin
        resp_pool_free--;
        cut--;
      end
      pool_debt += cut;
    end
    pool_size = size;
  endtask

  task automatic random_request(int bank_low, int bank_high, int set_a, int set_b, int tag_count, int source_count,
                                int gap_max);
    int bank;
    int set;
    int gap;
    logic [39:0] addr;
    logic [7:0] source;
    int choice;
    bank = stim_range(bank_low, bank_high);
    set = stim_random() % 2 == 0 ? set_a : set_b;
    addr = address(bank, set, stim_range(1, tag_count));
    source = 8'(stim_range(0, source_count - 1));
    gap = stim_random() % 10 < 7 ? 1 : stim_range(1, gap_max);
    choice = stim_range(0, 99);
    if (choice < 45)
      send_read(addr, source, gap);
    else if (choice < 80)
      send_write(addr, source, gap);
    else if (choice < 92)
      send(OP_FLUSH, addr, source, gap);
    else
      send(OP_RESERVED, addr, source, gap);
  endtask

  // A, B and A again in a fresh set: 3 reads with one allowed way, 2 with all
  task automatic mask_probe(string where, int bank, int set, int reads);
    int reads_before;
    reads_before = mem_reads;
    send_read(address(bank, set, 201));
    drain(where, 20000, 4);
    send_read(address(bank, set, 202));
    drain(where, 20000, 4);
    send_read(address(bank, set, 201));
    drain(where, 20000, 4);
    expect_traffic(where, reads_before, mem_writes, reads, 0);
  endtask

  // with mem_req_ready held low, fills of reads already at the memory are
  // still taken, and once the memory FIFO is full even a hit is not granted
  task automatic memory_held_off(int cold);
    int reads_before;
    int fills_before;
    int transfers_before;
    logic [39:0] hit_line;
    hit_line = address(3, 30, 5);
    send_read(hit_line, 8'h30);
    drain("held-off warm-up", 20000, 4);
    latency_min = 80;
    latency_max = 80;
    reads_before = mem_reads;
    for (int bank = 0; bank < 4; bank++)
      send_read(address(bank, 30, cold + bank), 8'h31);
    core_wait(30);
    expect_traffic("reads ahead of the hold", reads_before, mem_writes, 4, 0);
    ready_hold = 1'b1;
    core_wait(2);
    fills_before = fills_taken;
    transfers_before = mem_transfers;
    for (int i = 0; i < 12; i++)
      send(i % 3 == 1 ? OP_WRITE : OP_READ, address(i % 4, 31 + i / 4, cold + 8 + i), 8'h32, 1, 2'd0);
    core_wait(60);
    send_read(hit_line, 8'h33);
    core_wait(120);
    if (mem_transfers != transfers_before)
      fail("memory request transferred while mem_req_ready was low");
    if (fills_taken - fills_before != 4)
      fail($sformatf("%0d of 4 fills taken while mem_req_ready was low", fills_taken - fills_before));
    if (!source_waiting(8'h33))
      fail("a hit was granted while the memory FIFO was full");
    ready_hold = 1'b0;
    drain("memory held off", 20000, 4);
    latency_min = 8;
    latency_max = 30;
  endtask

  task automatic test_basic();
    logic [39:0] a;
    logic [39:0] c;
    logic [39:0] d;
    logic [39:0] victim;
    int reads_before;
    int writes_before;
    bit found;
    writeback_t last;

    // hits, misses, flush and reserved on single lines
    a = address(0, 5, 17);
    c = address(1, 6, 19);
    d = address(2, 7, 20);
    step("read miss", OP_READ, a, 1, 0);
    step("read hit", OP_READ, a, 0, 0);
    step("write hit", OP_WRITE, a, 0, 0);
    step("read after write", OP_READ, a, 0, 0);
    step("flush of a dirty line", OP_FLUSH, a, 0, 1);
    expect_writeback("flush of a dirty line", a);
    step("read after flush", OP_READ, a, 1, 0);
    step("flush of a clean line", OP_FLUSH, a, 0, 0);
    step("read after clean flush", OP_READ, a, 1, 0);
    step("flush miss", OP_FLUSH, address(0, 5, 18), 0, 0);
    step("write miss", OP_WRITE, c, 1, 0);
    step("read after write miss", OP_READ, c, 0, 0);
    step("second write hit", OP_WRITE, c, 0, 0);
    step("reserved opcode on a cached line", OP_RESERVED, c, 0, 0);
    step("read after reserved", OP_READ, c, 0, 0);
    step("reserved opcode on an absent line", OP_RESERVED, d, 0, 0);
    step("read after reserved miss", OP_READ, d, 1, 0);
    step("flush of a line written twice", OP_FLUSH, c, 0, 1);
    expect_writeback("flush of a line written twice", c);

    // dirty victim
    reads_before = mem_reads;
    writes_before = mem_writes;
    for (int tag = 32; tag < 40; tag++)
      send_write(address(1, 9, tag), 8'h02);
    drain("eight write misses in one set");
    expect_traffic("eight write misses in one set", reads_before, writes_before, 8, 0);
    step("ninth line evicts a dirty victim", OP_READ, address(1, 9, 40), 1, 1);
    if (writeback_log.size() > 0) begin
      last = writeback_log[$];
      found = 1'b0;
      for (int tag = 32; tag < 40; tag++)
        if (last.line == address(1, 9, tag) >> 5)
          found = 1'b1;
      if (!found)
        fail($sformatf("dirty victim write-back names line %h, which is not in the set", last.line));
      else if (last.data !== ref_read(last.line))
        fail($sformatf("dirty victim line %h written back as %h, expected %h", last.line, last.data, ref_read(last.line)));
    end
    for (int tag = 32; tag < 41; tag++)
      send_read(address(1, 9, tag), 8'h03);
    drain("reads after the dirty eviction");

    // clean victim
    warm(2, 10, 1, 48, 8);
    drain("eight read misses in one set");
    step("ninth line evicts a clean victim", OP_READ, address(2, 10, 56), 1, 0);

    memory_held_off(60);

    // sources and banks mixed
    for (int i = 0; i < 160; i++)
      random_request(0, 3, 11, 12, 10, 4, 3);
    drain("mixed requests");
    flush_all_and_compare("basic");
  endtask

  function automatic bit source_waiting(logic [7:0] source);
    foreach (outstanding[i])
      if (outstanding[i].tag == source)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_outstanding(string where, int count, int timeout);
    int start;
    start = core_cycle;
    while (outstanding.size() + req_queue.size() > count && core_cycle - start < timeout)
      @(posedge clk_core);
    if (outstanding.size() + req_queue.size() > count)
      fail($sformatf("%s: %0d requests unanswered after %0d cycles, expected %0d", where, outstanding.size() + req_queue.size(),
                     timeout, count));
  endtask

  task automatic send_op(logic [1:0] opcode, logic [39:0] addr, logic [7:0] tag, int gap);
    if (opcode == OP_WRITE)
      send_write(addr, tag, gap);
    else
      send(opcode, addr, tag, gap);
  endtask

  // the second read is swept across the edge at which the first request's
  // replay completes, so a dependency bit left on the freed entry would stop
  // the bank once the third request depends on the second
  task automatic replayed_miss_sweep(int cold);
    logic [39:0] line;
    int miss_latency;
    int gap_low;
    logic [1:0] first_ops [2];
    logic [1:0] third_ops [2];
    first_ops = '{OP_READ, OP_WRITE};
    third_ops = '{OP_WRITE, OP_READ};
    latency_min = 12;
    latency_max = 12;
    send_read(address(1, 40, cold), 8'h12);
    drain("replay calibration", 20000, 4);
    miss_latency = last_latency;
    gap_low = miss_latency > 16 ? miss_latency - 16 : 1;
    for (int first = 0; first < 2; first++)
      for (int third = 0; third < 2; third++)
        for (int gap = gap_low; gap <= miss_latency; gap++)
          for (int gap_third = 1; gap_third <= 3; gap_third++) begin
            cold++;
            line = address(cold % 4, 40 + cold % 8, cold);
            send_op(first_ops[first], line, 8'h12, 1);
            send_read({line[39:5], 5'(stim_random())}, 8'h12, gap);
            send_op(third_ops[third], {line[39:5], 5'(stim_random())}, 8'h12, gap_third);
            drain("replayed miss triple", 20000, 2);
          end
    latency_min = 8;
    latency_max = 30;
  endtask

  // the slow miss sits in entry 7, and the later hits come from other
  // sources, so that neither the queue nor the return order may hold them
  task automatic other_line_passes_miss(int bank, int cold);
    logic [39:0] hit_line;
    logic [39:0] write_line;
    logic [39:0] miss_line;
    hit_line = address(bank, 27, 5);
    write_line = address(bank, 27, 6);
    miss_line = address(bank, 27, cold);
    send_read(hit_line, 8'h50);
    send_read(write_line, 8'h50);
    drain("other line warm-up", 20000, 4);
    slow_line = miss_line[39:5];
    slow_latency = 800;
    for (int k = 0; k < 7; k++)
      send_read(address(bank, 20 + k, cold + 1 + k), 8'h51);
    send_read(miss_line, 8'h52);
    wait_outstanding("fast misses ahead of the slow one", 1, 600);
    if (!source_waiting(8'h52))
      fail("other line: the slow miss was answered before its fill");
    send_read(hit_line, 8'h53);
    send_write(write_line, 8'h54);
    core_wait(40);
    if (source_waiting(8'h53) || source_waiting(8'h54))
      fail($sformatf("bank %0d: a hit to another line of the set waited for a miss in that set", bank));
    if (!source_waiting(8'h52))
      fail("other line: the slow miss was answered before its fill");
    drain("other line", 20000, 4);
    slow_line = '1;
  endtask

  task automatic test_hazard();
    logic [1:0] patterns [4][3];
    logic [39:0] line;
    int cold;
    int reads_before;
    int writes_before;
    patterns = '{'{OP_READ, OP_READ, OP_WRITE}, '{OP_WRITE, OP_READ, OP_WRITE}, '{OP_READ, OP_WRITE, OP_READ},
                 '{OP_WRITE, OP_WRITE, OP_READ}};
    warm(0, 0, 4, 1, 1);
    drain("warm-up");

    // same-line triples, spacing swept across admission and completion
    cold = 100;
    for (int pattern = 0; pattern < 4; pattern++)
      for (int first = 1; first <= 10; first++)
        for (int second = 1; second <= 3; second++) begin
          if ((first + second) % 3 == 0) begin
            line = address(0, cold % 4, cold);
            cold++;
          end
          else
            line = address(0, (first + second) % 4, 1);
          for (int k = 0; k < 3; k++) begin
            if (patterns[pattern][k] == OP_WRITE)
              send_write({line[39:5], 5'(stim_random())}, 8'h11, k == 0 ? 1 : k == 1 ? first : second);
            else
              send_read({line[39:5], 5'(stim_random())}, 8'h11, k == 0 ? 1 : k == 1 ? first : second);
          end
          drain("same-line triple", 20000, 4);
        end
    replayed_miss_sweep(2000);

    // other lines of a set pass a waiting miss
    for (int bank = 0; bank < 4; bank++)
      other_line_passes_miss(bank, 3000 + 16 * bank);

    // back-to-back same-bank streams
    warm(2, 0, 48, 1, 1);
    drain("warm-up of bank 2");
    reads_before = mem_reads;
    writes_before = mem_writes;
    for (int set = 0; set < 48; set++)
      send_read(address(2, set, 1), 8'(set % 5));
    drain("same-bank read hits");
    for (int set = 0; set < 48; set++)
      send_write(address(2, set, 1), 8'(set % 3));
    drain("same-bank write hits");
    for (int i = 0; i < 24; i++)
      if (i % 2 == 0)
        send_write(address(2, 7, 1), 8'h21);
      else
        send_read(address(2, 7, 1), 8'h21);
    drain("same-line stream");
    expect_traffic("same-bank hit streams", reads_before, writes_before, 0, 0);
    reads_before = mem_reads;
    writes_before = mem_writes;
    for (int set = 0; set < 24; set++)
      send_read(address(3, set, 7), 8'h31);
    drain("same-bank miss stream");
    expect_traffic("same-bank miss stream", reads_before, writes_before, 24, 0);
    flush_all_and_compare("hazard");
  endtask

  task automatic test_order();
    logic [39:0] addr;
    int cold;
    logic [7:0] source;
    latency_min = 20;
    latency_max = 60;
    warm(0, 0, 8, 1, 1);
    warm(1, 0, 8, 1, 1);
    warm(2, 0, 8, 1, 1);
    warm(3, 0, 8, 1, 1);
    drain("warm-up");

    // one source at every spacing, misses ahead of hits
    cold = 300;
    for (int spacing = 1; spacing <= 12; spacing++) begin
      source = 8'h40 + 8'(spacing);

      // hits alone, so a release can meet the next admission of the source
      for (int k = 0; k < 6; k++)
        if (k % 3 == 2)
          send_write(address(k % 4, k, 1), source, spacing);
        else
          send_read(address(k % 4, k, 1), source, spacing);
      drain("one source, hits", 20000, 4);

      for (int k = 0; k < 8; k++) begin
        if (k % 4 == 0) begin
          addr = address(k % 4 + spacing % 4 == 0 ? 0 : (k + spacing) % 4, 9 + spacing, cold);
          cold++;
        end
        else
          addr = address(stim_range(0, 3), stim_range(0, 7), 1);
        if (k % 3 == 1)
          send_write(addr, source, spacing);
        else
          send_read(addr, source, spacing);
      end
      drain("one source", 20000, 4);
    end

    // several sources interleaved with short response credits
    set_pool(3);
    credit_delay_max = 6;
    for (int i = 0; i < 400; i++) begin
      if (stim_random() % 4 == 0) begin
        addr = address(stim_range(0, 3), stim_range(20, 23), cold);
        cold++;
      end
      else
        addr = address(stim_range(0, 3), stim_range(0, 7), 1);
      source = 8'(stim_range(1, 6));
      case (stim_random() % 10)
        0: send(OP_FLUSH, addr, source, stim_range(1, 3));
        1: send(OP_RESERVED, addr, source, stim_range(1, 3));
        2, 3, 4: send_write(addr, source, stim_range(1, 3));
        default: send_read(addr, source, stim_range(1, 3));
      endcase
    end
    drain("interleaved sources");
    set_pool(16);
    credit_delay_max = 2;
    flush_all_and_compare("order");
  endtask

  task automatic set_control(logic [31:0] value);
    ring_write(REG_CONTROL, value);
    ring_wait(20);
  endtask

  // with one allowed way the second miss of the set waits for a way. Other
  // misses then fill and replay one at a time, so a conflict is counted only
  // if the waiting entry wakes without a lock being cleared
  task automatic wait_way_stays_asleep(int bank, int cold);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [39:0] slow;
    set_control(32'h0000_0101);
    settle_ring();
    ring_read(REG_CONFLICT, count_before);
    slow = address(bank, 44, cold);
    slow_line = slow[39:5];
    slow_latency = 1200;
    send_read(slow, 8'h60);
    core_wait(60);
    send_read(address(bank, 44, cold + 1), 8'h61);
    core_wait(60);
    for (int k = 0; k < 4; k++) begin
      send(k == 2 ? OP_WRITE : OP_READ, address(bank, 45 + k, cold + 2 + k), 8'h62, 1, 2'd0);
      core_wait(90);
    end
    if (!source_waiting(8'h60) || !source_waiting(8'h61))
      fail("wait for a way: the locked set was served before its fill");
    drain("wait for a way", 20000, 4);
    slow_line = '1;
    settle_ring();
    ring_read(REG_CONFLICT, count_after);
    if (count_after != count_before)
      fail($sformatf("bank %0d: %0d conflict cycles with never two requests ready, so an entry waiting for a way woke without a lock being cleared",
                     bank, count_after - count_before));
    set_control(32'h0000_0001);
  endtask

  // one read in every bank
  task automatic way_step(string where, int set, int tag, int reads);
    int reads_before;
    reads_before = mem_reads;
    for (int bank = 0; bank < 4; bank++)
      send_read(address(bank, set, tag), 8'h70 + 8'(bank));
    drain(where, 20000, 2);
    expect_traffic(where, reads_before, mem_writes, reads, 0);
  endtask

  // a hit in the upper pair first points that half's pair bit at the lower pair
  task automatic single_way_victim(int way, int tag_base);
    int set;
    int half;
    int other;
    int tags [8];
    int next;
    set = 50 + way;
    half = way / 4;
    set_control(32'h0000_0001 | (32'h100 << way));
    tags[way] = tag_base;
    way_step("line into the allowed way", set, tag_base, 4);
    set_control(32'h0000_0001);
    next = 1;
    for (int w = 0; w < 8; w++)
      if (w != way) begin
        tags[w] = tag_base + next;
        next++;
        way_step("lines into the other ways", set, tags[w], 4);
      end
    other = 4 * half + 2 == way ? 4 * half + 3 : 4 * half + 2;
    way_step("touch of the upper pair", set, tags[other], 0);
    set_control(32'h0000_0001 | (32'h100 << way));
    way_step("miss under a single-way mask", set, tag_base + 8, 4);
    for (int w = 0; w < 8; w++)
      if (w != way)
        way_step($sformatf("way %0d mask: line of another way", way), set, tags[w], 0);
    way_step($sformatf("way %0d mask: line of the allowed way", way), set, tags[way], 4);
    set_control(32'h0000_0001);
  endtask

  // in-order issue holds younger hits behind a miss
  task automatic in_order_issue(int cold);
    logic [39:0] slow;
    logic [39:0] hit_line;
    hit_line = address(1, 3, 1);
    send_read(hit_line, 8'h78);
    drain("in-order warm-up", 20000, 4);
    set_control(32'h0000_0005);
    slow = address(0, 3, cold);
    slow_line = slow[39:5];
    slow_latency = 300;
    send_read(slow, 8'h79);
    send_read(hit_line, 8'h7a, 3);
    send_read(address(2, 3, 1), 8'h7b, 1);
    core_wait(200);
    if (!source_waiting(8'h7a) || !source_waiting(8'h7b))
      fail("in-order issue: a younger request was answered while an older miss waited for its fill");
    drain("in-order issue", 20000, 4);
    slow_line = '1;
    set_control(32'h0000_0001);
    send_read(slow, 8'h79);
    send_read(hit_line, 8'h7a, 1);
    drain("after in-order issue", 20000, 4);
  endtask

  task automatic test_locked();
    int reads_before;
    int writes_before;
    int fills_before;
    logic [31:0] masks [6];
    masks = '{32'h0000_0101, 32'h0000_8001, 32'h0000_1001, 32'h0000_0001, 32'h0000_4001, 32'h0000_0001};
    warm(1, 0, 8, 1, 1);
    warm(3, 0, 4, 1, 1);
    drain("warm-up");

    // two allowed ways and four misses to one set
    ring_write(REG_CONTROL, 32'h0000_0301);
    settle_ring();
    latency_min = 300;
    latency_max = 300;
    reads_before = mem_reads;
    for (int tag = 50; tag < 54; tag++)
      send_read(address(0, 3, tag), 8'h05);
    for (int set = 0; set < 8; set++)
      send_read(address(1, set, 1), 8'h06);
    core_wait(150);
    if (mem_reads - reads_before != 2)
      fail($sformatf("two allowed ways: %0d reads sent while both ways were locked, expected 2", mem_reads - reads_before));
    if (outstanding.size() != 4)
      fail($sformatf("two allowed ways: %0d requests unanswered, expected only the 4 misses", outstanding.size()));
    drain("locked ways");
    expect_traffic("locked ways", reads_before, mem_writes, 4, 0);

    // an all-zero mask wakes entries that wait for a way
    latency_min = 2500;
    latency_max = 2500;
    reads_before = mem_reads;
    fills_before = fills_taken;
    for (int tag = 60; tag < 64; tag++)
      send_read(address(0, 4, tag), 8'h07);
    core_wait(100);
    if (mem_reads - reads_before != 2)
      fail($sformatf("mask 0x03: %0d reads before the mask change, expected 2", mem_reads - reads_before));
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_wait(50);
    if (mem_reads - reads_before != 4 || fills_taken != fills_before)
      fail($sformatf("mask 0: %0d reads and %0d fills after the change, expected 4 reads before any fill",
                     mem_reads - reads_before, fills_taken - fills_before));
    drain("mask change", 20000);

    // single-way masks changed under traffic with misses
    latency_min = 10;
    latency_max = 80;
    for (int phase = 0; phase < 6; phase++) begin
      for (int i = 0; i < 50; i++)
        random_request(0, 1, 2 + phase, 8 + phase, 12, 3, 2);
      ring_wait(2);
      ring_write(REG_CONTROL, masks[phase]);
      drain("single-way masks");
    end

    // every way of one set waiting for its fill
    settle_ring();
    latency_min = 400;
    latency_max = 400;
    reads_before = mem_reads;
    writes_before = mem_writes;
    for (int tag = 90; tag < 99; tag++)
      send_read(address(2, 5, tag), 8'h08);
    for (int set = 0; set < 4; set++)
      send_read(address(3, set, 1), 8'h09);
    drain("full set locked");
    expect_traffic("full set locked", reads_before, writes_before, 9, 0);
    latency_min = 8;
    latency_max = 30;

    // wakes only from a lock cleared by a replay
    for (int bank = 0; bank < 4; bank++)
      wait_way_stays_asleep(bank, 700 + 8 * bank);

    // victim with one allowed way
    for (int way = 0; way < 8; way++)
      single_way_victim(way, 800 + 16 * way);

    in_order_issue(1000);
    flush_all_and_compare("locked");
  endtask

  task automatic reset_in_cycle(string where, bit want_credit, bit want_fill);
    int start;
    bit found;
    start = core_cycle;
    found = 1'b0;
    while (!found && core_cycle - start < 4000) begin
      @(posedge clk_core);
      #(core_period * 0.1);
      if ((!want_credit || req_credit === 1'b1) && (!want_fill || (mem_fill_valid === 1'b1 && mem_fill_ready === 1'b1)))
        found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("%s: no cycle with the pending transfers found", where));
      return;
    end
    #(core_period * 0.35);
    rst_core_n = 1'b0;
    hold_core_reset(4);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_core_ready(where);
  endtask

  task automatic core_traffic(int count, int cold_base);
    logic [39:0] addr;
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 0)
        addr = address(i % 4, 16 + i % 8, cold_base + i);
      else
        addr = address(stim_range(0, 3), stim_range(0, 3), 1);
      if (i % 5 == 2)
        send_write(addr, 8'(i % 4));
      else
        send_read(addr, 8'(i % 4));
    end
  endtask

  task automatic test_core_reset();
    bit [63:0] ids_before;
    int start;
    int pending;
    ring_background = 1'b1;
    warm(0, 0, 4, 1, 1);
    warm(1, 0, 4, 1, 1);
    warm(2, 0, 4, 1, 1);
    warm(3, 0, 4, 1, 1);
    drain("warm-up");

    // reset with reads outstanding at the memory side
    latency_min = 60;
    latency_max = 200;
    core_traffic(80, 400);
    start = core_cycle;
    pending = 0;
    while (core_cycle - start < 4000 && !(pending >= 4 && outstanding.size() > 0 && req_queue.size() > 0)) begin
      @(posedge clk_core);
      pending = $countones(read_pending);
    end
    if (pending < 4)
      fail("core reset: never had four reads outstanding");
    ids_before = ids_seen;
    ids_seen = '0;
    core_reset_pulse(6);
    wait_core_ready("core reset with reads outstanding");
    @(posedge clk_core);
    #0.01;
    if (first_send_cycle != first_credit_cycle + 1)
      fail($sformatf("first request after reset went at cycle %0d, not in the cycle after the first credit (%0d)",
                     first_send_cycle, first_credit_cycle));
    core_traffic(24, 500);
    drain("after core reset", 40000);
    if ((ids_seen & ids_before) == 0)
      fail("core reset: no memory id used before the reset was used again after it");

    // reset in mid-cycle with a credit and a fill pending
    latency_min = 10;
    latency_max = 40;
    core_traffic(120, 600);
    reset_in_cycle("credit and fill pending", 1'b1, 1'b1);
    core_traffic(60, 800);
    reset_in_cycle("credit pending", 1'b1, 1'b0);
    core_traffic(60, 900);
    reset_in_cycle("fill pending", 1'b0, 1'b1);
    core_traffic(40, 1000);
    drain("after mid-cycle resets", 40000);
    flush_all_and_compare("core reset");
    ring_background = 1'b0;
  endtask

  task automatic ring_reset_in_traffic();
    ring_command_t command;
    ring_busy = 1'b1;
    ring_wait(2);

    // a packet in the node when the reset falls is dropped
    command = {1'b0, 5'd0, REG_CONTROL, 32'h0};
    ring_queue.push_back(command);
    ring_wait(2);
    #3.0;
    rst_ring_n = 1'b0;
    fork
      ring_wait(3);
      core_wait(4);
    join

    // reads from the first cycle after release
    for (int i = 0; i < 6; i++)
      ring_queue.push_back(command);
    @(posedge clk_ring);
    #4.0;
    rst_ring_n = 1'b1;
    ring_wait(10);
    ring_busy = 1'b0;
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] conflicts;
    int hits;
    int misses;
    warm(1, 0, 8, 1, 1);
    drain("warm-up");
    misses = 8;
    hits = 0;
    settle_ring();
    status_steady = 1'b1;

    // reset values, other nodes, read-only and unused registers
    expect_register("after reset", REG_CONTROL, CONTROL_DEFAULT);
    expect_register("after reset", REG_STATUS, 32'h1);
    expect_register("after warm-up", REG_MISS, misses);
    expect_register("after warm-up", REG_HIT, hits);
    expect_register("unused", 8'd5, 32'h0);
    expect_register("unused", 8'h80, 32'h0);
    expect_register("unused", 8'hff, 32'h0);
    ring_access(1'b1, 5'd3, REG_CONTROL, 32'hffff_ffff, value);
    ring_access(1'b0, 5'd7, REG_CONTROL, 32'h1234_5678, value);
    expect_register("write for another node", REG_CONTROL, CONTROL_DEFAULT);
    ring_write(REG_STATUS, 32'hffff_ffff);
    ring_write(REG_HIT, 32'h0000_1234);
    ring_write(8'h20, 32'hffff_ffff);
    expect_register("read-only", REG_STATUS, 32'h1);
    expect_register("read-only", REG_HIT, hits);
    expect_register("unused after write", 8'h20, 32'h0);
    ring_write(REG_CONTROL, 32'hffff_ffff);
    expect_register("readable bits", REG_CONTROL, CONTROL_READABLE);

    // that write also cleared the counters
    settle_ring();
    hits = 0;
    misses = 0;

    // one allocation way
    ring_write(REG_CONTROL, 32'h0000_0101);
    settle_ring();
    mask_probe("way mask 0x01", 0, 20, 3);
    misses += 3;
    send_read(address(0, 20, 201));
    drain("hit after probe");
    hits++;
    settle_ring();
    expect_register("counters with one way", REG_MISS, misses);
    expect_register("counters with one way", REG_HIT, hits);

    // ring reset alone in mid-traffic
    for (int i = 0; i < 200; i++)
      send_read(address(1, i % 8, 1), 8'(i % 3));
    core_wait(20);
    status_steady = 1'b0;
    ring_reset_in_traffic();
    drain("traffic through a ring reset");
    hits += 200;
    settle_ring();
    status_steady = 1'b1;
    expect_register("after ring reset", REG_CONTROL, CONTROL_DEFAULT);
    expect_register("after ring reset", REG_HIT, hits);
    expect_register("after ring reset", REG_MISS, misses);
    mask_probe("default mask after ring reset", 0, 21, 2);
    misses += 2;
    hits++;

    // core reset alone keeps the ring configuration
    ring_write(REG_CONTROL, 32'h0000_0100);
    settle_ring();
    status_steady = 1'b0;
    core_reset_pulse(5);
    wait_core_ready("core reset in ring test");
    settle_ring();
    status_steady = 1'b1;
    expect_register("after core reset", REG_CONTROL, 32'h0000_0100);
    expect_register("after core reset", REG_STATUS, 32'h1);
    expect_register("after core reset", REG_HIT, 0);
    expect_register("after core reset", REG_MISS, 0);
    mask_probe("way mask kept over core reset", 0, 22, 3);
    settle_ring();
    expect_register("counters disabled", REG_MISS, 0);
    expect_register("counters disabled", REG_HIT, 0);

    // enable, clear and conflicts
    ring_write(REG_CONTROL, 32'h0000_0001);
    settle_ring();
    warm(1, 0, 8, 1, 1);
    drain("warm-up after core reset");
    for (int i = 0; i < 32; i++)
      send_read(address(1, i % 8, 1), 8'h01);
    drain("same-bank hits");
    settle_ring();
    expect_register("enabled", REG_MISS, 8);
    expect_register("enabled", REG_HIT, 32);
    ring_read(REG_CONFLICT, value);
    if (value == 0)
      fail("conflict count is 0 after a same-bank stream");
    ring_write(REG_CONTROL, 32'h0000_0003);
    settle_ring();
    expect_register("cleared", REG_HIT, 0);
    expect_register("cleared", REG_MISS, 0);
    expect_register("cleared", REG_CONFLICT, 0);
    expect_register("clear command", REG_CONTROL, 32'h0000_0001);
    for (int i = 0; i < 8; i++)
      send_read(address(1, i, 1), 8'h01);
    drain("hits after clear");
    settle_ring();
    expect_register("after clear", REG_HIT, 8);
    expect_register("after clear", REG_MISS, 0);
    ring_read(REG_CONFLICT, conflicts);
    ring_write(REG_CONTROL, 32'h0000_0000);
    settle_ring();
    for (int i = 0; i < 16; i++)
      send_read(address(1, i % 8, 1), 8'h01);
    drain("hits while disabled");
    settle_ring();
    expect_register("disabled", REG_HIT, 8);
    expect_register("disabled", REG_CONFLICT, conflicts);

    // reads during traffic
    ring_write(REG_CONTROL, 32'h0000_0001);
    settle_ring();
    counters_monotonic = 1'b1;
    ring_background = 1'b1;
    for (int i = 0; i < 300; i++)
      random_request(0, 3, 30, 31, 10, 4, 2);
    drain("traffic with ring reads");
    ring_background = 1'b0;
    counters_monotonic = 1'b0;
    flush_all_and_compare("ring");
  endtask

  task automatic stray(logic [5:0] id);
    fill_t fill;
    fill.id = id;
    fill.line = '0;
    fill.data = stim_wide();
    fill.due = core_cycle;
    fill.stray = 1'b1;
    fills.push_back(fill);
  endtask

  // no entry of the quiet bank waits for a fill or is about to, so every
  // stray to it must be dropped
  task automatic strays_to_quiet_bank(int quiet);
    int strays_before;
    int injected;
    int bank;
    int start;
    strays_before = strays_taken;
    injected = 0;
    for (int i = 0; i < 80; i++) begin
      bank = (quiet + 1 + stim_range(0, 2)) % 4;
      random_request(bank, bank, 3, 4, 10, 4, 2);
    end
    while (req_queue.size() > 0) begin
      core_wait(15);
      stray({2'(quiet), 4'(stim_range(0, 7))});
      injected++;
    end
    drain("traffic beside a quiet bank", 20000, 4);
    start = core_cycle;
    while ((fills.size() > 0 || fill_active) && core_cycle - start < 2000)
      @(posedge clk_core);
    if (strays_taken - strays_before != injected)
      fail($sformatf("quiet bank %0d: %0d of %0d stray fills taken", quiet, strays_taken - strays_before, injected));
  endtask

  task automatic test_stray_fill();
    int strays_before;
    int injected;
    settle_ring();
    status_steady = 1'b1;
    expect_register("before any stray fill", REG_STATUS, 32'h1);

    // at an idle slice
    strays_before = strays_taken;
    stray({2'd0, 4'hf});
    core_wait(100);
    if (strays_taken != strays_before + 1)
      fail("stray fill at an idle slice was not taken");
    status_steady = 1'b0;
    settle_ring();
    sticky_expected = 1'b1;
    status_steady = 1'b1;
    expect_register("after a stray fill", REG_STATUS, 32'h3);

    // during traffic, on indices beyond any queue and on a bank without traffic
    latency_min = 10;
    latency_max = 40;
    strays_before = strays_taken;
    injected = 0;
    for (int i = 0; i < 300; i++)
      random_request(0, 2, 3, 4, 10, 4, 2);
    while (req_queue.size() > 0) begin
      core_wait(15);
      stray(injected % 3 == 0 ? {2'(stim_range(0, 3)), 4'he} : injected % 3 == 1 ? {2'(stim_range(0, 3)), 4'hf}
                                                                                   : {2'd3, 4'(stim_range(0, 7))});
      injected++;
    end
    drain("traffic with stray fills");
    if (strays_taken - strays_before != injected)
      fail($sformatf("%0d of %0d stray fills taken", strays_taken - strays_before, injected));

    // each bank quiet in turn, with strays for entry numbers that waited before
    for (int quiet = 0; quiet < 4; quiet++)
      strays_to_quiet_bank(quiet);
    flush_all_and_compare("stray fills");

    // the error bit survives a ring reset and clears with a core reset
    status_steady = 1'b0;
    ring_reset_in_traffic();
    settle_ring();
    status_steady = 1'b1;
    expect_register("after ring reset", REG_STATUS, 32'h3);
    status_steady = 1'b0;
    core_reset_pulse(5);
    wait_core_ready("core reset after stray fills");
    settle_ring();
    sticky_expected = 1'b0;
    status_steady = 1'b1;
    expect_register("after core reset", REG_STATUS, 32'h1);
    for (int i = 0; i < 60; i++)
      random_request(0, 3, 3, 4, 10, 4, 2);
    drain("traffic after the error was cleared");
  endtask

  task automatic test_latency();
    int reads_before;
    int worst;
    worst = 0;
    latency_min = 8;
    latency_max = 8;
    for (int bank = 0; bank < 4; bank++)
      send_read(address(bank, 1, 1), 8'h01);
    drain("warm-up");
    core_wait(30);
    for (int bank = 0; bank < 4; bank++) begin
      reads_before = mem_reads;
      send_read(address(bank, 1, 1), 8'h01);
      drain("latency", 20000, 30);
      expect_traffic("latency hit", reads_before, mem_writes, 0, 0);
      $display("hit latency bank %0d: %0d cycles", bank, last_latency);
      if (last_latency > 12)
        fail($sformatf("hit latency %0d cycles on bank %0d, above the specification's 12", last_latency, bank));
      if (last_latency > worst)
        worst = last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  task automatic test_workload();
    int reads_before;
    int start_sent;
    int cycle_first;
    int cycle_last;
    int responses_first;
    int responses_last;
    real rate;
    latency_min = 4;
    latency_max = 12;

    // warm 1024 lines, four ways of every set
    for (int set = 0; set < 64; set++)
      for (int tag = 1; tag <= 4; tag++)
        for (int bank = 0; bank < 4; bank++)
          send_read(address(bank, set, tag), 8'h0f);
    drain("warm-up", 40000);

    // one read offered each cycle, uniformly random banks
    reads_before = mem_reads;
    start_sent = requests_sent;
    for (int i = 0; i < 4600; i++)
      send_read(address(stim_range(0, 3), stim_range(0, 63), stim_range(1, 4)), 8'(stim_range(0, 15)));
    while (requests_sent < start_sent + 300)
      @(posedge clk_core);
    cycle_first = core_cycle;
    responses_first = responses;
    while (requests_sent < start_sent + 4300)
      @(posedge clk_core);
    cycle_last = core_cycle;
    responses_last = responses;
    drain("workload", 40000);
    expect_traffic("workload", reads_before, mem_writes, 0, 0);
    rate = real'(responses_last - responses_first) / real'(cycle_last - cycle_first);
    $display("workload window: %0d responses in %0d cycles", responses_last - responses_first, cycle_last - cycle_first);
    $display("FIGURE hits_per_cycle %0.3f", rate);
  endtask

  task automatic test_random();
    int count;
    int set_a;
    int set_b;
    count = seed == 1 ? 2500 : 2000;
    set_a = stim_range(0, 31);
    set_b = stim_range(32, 63);
    counters_monotonic = 1'b1;
    ring_background = 1'b1;
    for (int i = 0; i < count; i++) begin
      random_request(0, 3, set_a, set_b, 12, 8, 4);
      if (seed != 1 && i % 500 == 499) begin
        if (i == 499)
          drain("random before in-order issue", 100000, 4);
        while (req_queue.size() > 50)
          @(posedge clk_core);
        case (i / 500)
          0: set_control(32'h0000_0005);
          1: ring_write(REG_CONTROL, 32'h0000_0f01);
          2: ring_write(REG_CONTROL, 32'h0000_8001);
          default: ring_write(REG_CONTROL, 32'h0000_0001);
        endcase
      end
      if (seed != 1 && i == 650) begin
        drain("random before in-order issue ends", 100000, 4);
        set_control(32'h0000_0001);
      end
    end
    drain("random", 100000);
    ring_background = 1'b0;
    counters_monotonic = 1'b0;
    flush_all_and_compare("random");
  endtask

  // reset with skewed crossbar port

  // skew counts from the slice's first active edge, the third after the pin
  // rises, to the first edge at which the crossbar port is out of reset
  task automatic skewed_core_reset(int skew);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    xbar_rst_n = 1'b0;
    core_wait(32);
    for (int step = 0; step <= 4 || step <= 6 + skew; step++) begin
      @(posedge clk_core);
      #(core_period * 0.3);
      if (step == 4)
        rst_core_n = 1'b1;
      if (step == 6 + skew)
        xbar_rst_n = 1'b1;
    end
  endtask

  // the slice must still hold every response credit the crossbar gave, so
  // with credits frozen exactly that many responses leave
  task automatic credit_audit(string where, int cold);
    int held;
    int answered_before;
    int start;
    core_wait(20);
    credit_freeze = 1'b1;
    core_wait(4);
    held = slice_resp_credits;
    answered_before = responses;
    for (int i = 0; i < held + 2; i++)
      send_read(address(i % 4, 60, cold + i), 8'h20 + 8'(i));
    start = core_cycle;
    while (responses - answered_before < held && core_cycle - start < 400)
      @(posedge clk_core);
    core_wait(20);
    if (responses - answered_before != held)
      fail($sformatf("%s: %0d responses left on the %0d response credits the crossbar gave, so %0d credits were lost",
                     where, responses - answered_before, held, held - (responses - answered_before)));
    credit_freeze = 1'b0;
    wait_outstanding(where, 0, 2000);
  endtask

  task automatic test_reset_skew();
    int cold;
    int answered_before;
    bit answered;
    cold = 1200;
    warm(0, 0, 4, 1, 1);
    drain("warm-up");
    xbar_own_reset = 1'b1;
    xbar_rst_n = 1'b1;
    for (int skew = -4; skew <= 8; skew++) begin
      core_traffic(40, cold);
      cold += 40;
      core_wait(60);
      skewed_core_reset(skew);
      req_queue.delete();
      wait_core_ready($sformatf("skew %0d", skew));

      // traffic after the reset
      answered_before = responses;
      core_traffic(60, cold);
      cold += 60;
      wait_outstanding($sformatf("skew %0d: traffic after the reset", skew), 0, 3000);
      answered = outstanding.size() == 0 && req_queue.size() == 0;
      $display("reset_skew: port released %0d cycles after the slice, first request credit %0d and response credit %0d cycles after the pin, %0d responses, %0d unanswered",
               skew, first_credit_cycle - core_release_cycle + 1, xbar_first_resp_credit - core_release_cycle + 1,
               responses - answered_before, outstanding.size() + req_queue.size());
      if (answered)
        credit_audit($sformatf("skew %0d: credit audit", skew), cold);
      cold += 8;
    end
    flush_all_and_compare("reset skew");
  endtask

  // one slice's share of a linear stream of chip lines

  task automatic test_interleave();
    int slice;
    int group;
    int unmapped;
    logic [34:0] chip_line;
    logic [34:0] lines[$];
    int bank_requests [4];
    int set_requests [256];
    int reads_by_bank [4];
    int reads_before;
    logic [31:0] hits [3];
    logic [31:0] misses [3];
    logic [31:0] conflicts;
    int sets_used;
    int banks_used;
    int uneven_sets;
    string mode;
    slice = 5;
    group = 1;
    unmapped = 0;
    void'($value$plusargs("interleave_group=%d", group));
    void'($value$plusargs("interleave_unmapped=%d", unmapped));
    mode = unmapped != 0 ? "interleave unmapped" : "interleave";
    latency_min = 8;
    latency_max = 40;

    // 2,048 lines of this slice, in chip order
    chip_line = 35'h12_3457;
    while (lines.size() < 2048) begin
      if (slice_of_line(chip_line, group) == slice)
        lines.push_back(unmapped != 0 ? chip_line : slice_local_line(chip_line, group));
      chip_line++;
    end

    settle_ring();
    read_counters(hits[0], misses[0], conflicts);
    for (int pass = 1; pass <= 2; pass++) begin
      for (int i = 0; i < 4; i++) begin
        bank_requests[i] = 0;
        reads_by_bank[i] = bank_reads[i];
      end
      for (int i = 0; i < 256; i++)
        set_requests[i] = 0;
      reads_before = mem_reads;
      foreach (lines[i]) begin
        send_read({lines[i], 5'(stim_random())}, 8'(i % 16));
        bank_requests[lines[i][1:0]]++;
        set_requests[lines[i][7:0]]++;
      end
      drain($sformatf("interleave pass %0d", pass), 40000, 40);
      for (int i = 0; i < 4; i++)
        reads_by_bank[i] = bank_reads[i] - reads_by_bank[i];
      settle_ring();
      read_counters(hits[pass], misses[pass], conflicts);
      sets_used = 0;
      banks_used = 0;
      for (int i = 0; i < 256; i++)
        if (set_requests[i] > 0)
          sets_used++;
      for (int i = 0; i < 4; i++)
        if (bank_requests[i] > 0)
          banks_used++;
      $display("%s pass %0d: %0d hits, %0d misses, %0d memory reads, requests by bank %0d %0d %0d %0d, %0d of 256 sets, reads by bank %0d %0d %0d %0d",
               mode, pass, hits[pass] - hits[pass - 1], misses[pass] - misses[pass - 1],
               mem_reads - reads_before, bank_requests[0], bank_requests[1], bank_requests[2], bank_requests[3], sets_used,
               reads_by_bank[0], reads_by_bank[1], reads_by_bank[2], reads_by_bank[3]);
      if (unmapped != 0)
        continue;
      uneven_sets = 0;
      for (int i = 0; i < 256; i++)
        if (set_requests[i] != 8)
          uneven_sets++;
      if (bank_requests[0] != 512 || bank_requests[1] != 512 || bank_requests[2] != 512 || bank_requests[3] != 512 ||
          uneven_sets != 0)
        fail($sformatf("pass %0d: requests by bank %0d %0d %0d %0d and %0d sets without exactly 8, expected 512 a bank and 8 a set",
                       pass, bank_requests[0], bank_requests[1], bank_requests[2], bank_requests[3], uneven_sets));
      if (pass == 1) begin
        expect_traffic("interleave first pass", reads_before, mem_writes, 2048, 0);
        if (reads_by_bank[0] != 512 || reads_by_bank[1] != 512 || reads_by_bank[2] != 512 || reads_by_bank[3] != 512)
          fail($sformatf("first pass: memory reads by bank %0d %0d %0d %0d, expected 512 each", reads_by_bank[0],
                         reads_by_bank[1], reads_by_bank[2], reads_by_bank[3]));
        if (misses[1] - misses[0] != 2048 || hits[1] != hits[0])
          fail($sformatf("first pass: %0d misses and %0d hits counted, expected 2048 and 0", misses[1] - misses[0],
                         hits[1] - hits[0]));
      end
      else begin
        expect_traffic("interleave second pass", reads_before, mem_writes, 0, 0);
        if (hits[2] - hits[1] != 2048 || misses[2] != misses[1])
          fail($sformatf("second pass: %0d hits and %0d misses counted, expected 2048 and 0", hits[2] - hits[1],
                         misses[2] - misses[1]));
      end
    end
    if (unmapped != 0)
      $display("interleave unmapped: chip addresses forwarded, %0d of 2048 lines hit in the second pass (%0d KB reused), %0d bank and %0d sets in use, room for %0d lines (%0d KB)",
               hits[2] - hits[1], (hits[2] - hits[1]) * 32 / 1024, banks_used, sets_used, sets_used * 8,
               sets_used * 8 * 32 / 1024);
  endtask

  // in-order issue set while an entry waits for a locked way

  task automatic release_fill(logic [34:0] line);
    for (int i = 0; i < fills.size(); i++)
      if (fills[i].line == line)
        fills[i].due = core_cycle;
  endtask

  // F flushes A, W reads A behind F, Y reads B of the same set. With way 0
  // alone allowed, Y's miss locks it and W waits for a way. Y's fill is held
  // until the in-order bit has reached the core, so that Y's replay must pass
  // the older W.
  task automatic in_order_lock(int bank, int set, int tag);
    logic [39:0] line_a;
    logic [39:0] line_b;
    int reads_before;
    int writes_before;
    line_a = address(bank, set, tag);
    line_b = address(bank, set, tag + 1);
    set_control(32'h0000_0101);
    send(OP_WRITE, line_a, 8'h80, 1, 2'd0);
    drain("in-order: A written", 20000, 4);
    slow_line = line_b[39:5];
    slow_latency = 100000;
    reads_before = mem_reads;
    writes_before = mem_writes;
    send(OP_FLUSH, line_a, 8'h81, 1);
    send_read(line_a, 8'h82, 1);
    send_read(line_b, 8'h83, 1);
    core_wait(150);
    if (source_waiting(8'h81))
      fail($sformatf("bank %0d: flush F unanswered", bank));
    if (!source_waiting(8'h82) || !source_waiting(8'h83))
      fail($sformatf("bank %0d: W or Y answered while Y's fill was held", bank));
    expect_traffic("in-order: F, W and Y issued", reads_before, writes_before, 1, 1);
    expect_writeback("in-order: flush F", line_a);

    ring_write(REG_CONTROL, 32'h0000_0105);
    ring_wait(24);
    release_fill(line_b[39:5]);
    slow_line = '1;
    drain($sformatf("bank %0d: in-order set while W waits for the way Y holds", bank), 4000, 4);
    expect_traffic("in-order: W after Y's replay", reads_before, writes_before, 2, 1);
  endtask

  task automatic test_in_order();
    int start_sent;
    int writes;
    logic [31:0] settings [6];
    settings = '{32'h0000_0105, 32'h0000_0101, 32'h0000_0005, 32'h0000_0001, 32'h0000_0305, 32'h0000_0001};
    for (int bank = 0; bank < 4; bank++)
      in_order_lock(bank, 12 + bank, 1400 + 4 * bank);

    // the bit cleared in traffic
    latency_min = 10;
    latency_max = 80;
    start_sent = requests_sent;
    for (int i = 0; i < 300; i++)
      random_request(0, 3, 20, 21, 12, 4, 2);
    while (requests_sent < start_sent + 120)
      @(posedge clk_core);
    ring_write(REG_CONTROL, 32'h0000_0101);
    drain("in-order cleared in traffic", 20000);

    // toggled in traffic with misses
    for (int i = 0; i < 1200; i++)
      random_request(0, 3, 22, 23, 12, 6, 3);
    writes = 0;
    while (req_queue.size() > 0) begin
      ring_wait(stim_range(4, 40));
      ring_write(REG_CONTROL, settings[stim_range(0, 5)]);
      writes++;
    end
    drain("in-order toggled in traffic", 20000);
    $display("in_order: %0d control writes in random traffic", writes);
    set_control(32'h0000_0001);
    latency_min = 8;
    latency_max = 30;
    flush_all_and_compare("in_order");
  endtask

  // counter clear as a command

  task automatic counter_traffic(int cold);
    for (int i = 0; i < 12; i++)
      send_read(address(2, i % 4, 1), 8'(i % 3));
    send_read(address(3, 60, cold), 8'h44);
    drain("counter traffic", 20000, 4);
  endtask

  task automatic expect_counters(string where, logic [31:0] hits, logic [31:0] misses, logic [31:0] conflicts);
    logic [31:0] hit_value;
    logic [31:0] miss_value;
    logic [31:0] conflict_value;
    read_counters(hit_value, miss_value, conflict_value);
    if (hit_value !== hits || miss_value !== misses || conflict_value !== conflicts)
      fail($sformatf("%s: counters read hit %0d miss %0d conflict %0d, expected %0d %0d %0d", where, hit_value,
                     miss_value, conflict_value, hits, misses, conflicts));
  endtask

  // the pair starts at ring cycle phase modulo 60, a multiple of every copy
  // loop period from 3 to 6 ring cycles, so the phases 0 to 7 meet the loop
  // at every offset
  task automatic clear_pair(int phase, logic [31:0] second, output bit lost);
    ring_command_t clear_command;
    ring_command_t second_command;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] conflicts;
    bit seen_clear;
    bit seen_second;
    counter_traffic(1500 + phase + (second[0] ? 0 : 8));
    settle_ring();
    read_counters(hits, misses, conflicts);
    if (hits == 0 || misses == 0 || conflicts == 0)
      fail($sformatf("clear phase %0d: counters hit %0d miss %0d conflict %0d before the clear, expected none at 0", phase,
                     hits, misses, conflicts));

    // sampled just after the edge, since the ring model counts at the edge
    ring_busy = 1'b1;
    @(posedge clk_ring);
    #0.01;
    while (ring_cycle % 60 != phase) begin
      @(posedge clk_ring);
      #0.01;
    end
    ring_returns.delete();
    ring_return_cycles.delete();
    clear_command = {1'b1, 5'd0, REG_CONTROL, 32'h0000_0003};
    second_command = {1'b1, 5'd0, REG_CONTROL, second};
    ring_queue.push_back(clear_command);
    ring_queue.push_back(second_command);
    ring_wait(5);
    #0.01;
    seen_clear = 1'b0;
    seen_second = 1'b0;
    foreach (ring_returns[i])
      if (ring_returns[i].write && ring_returns[i].node == 5'd31 && ring_returns[i].addr == REG_CONTROL) begin
        if (!seen_clear && ring_returns[i].data == 32'h0000_0003)
          seen_clear = 1'b1;
        else if (seen_clear && ring_returns[i].data == second)
          seen_second = 1'b1;
      end
    if (!seen_clear || !seen_second)
      fail($sformatf("clear phase %0d: the two control writes did not come back in order", phase));
    ring_busy = 1'b0;

    // reads leave the node 32 ring cycles or more after the clear
    ring_wait(32);
    read_counters(hits, misses, conflicts);
    lost = hits != 0 || misses != 0 || conflicts != 0;
    if (lost)
      fail($sformatf("clear then %h in the next ring cycle, phase %0d: counters read hit %0d miss %0d conflict %0d, expected 0",
                     second, phase, hits, misses, conflicts));
    expect_register("control after the pair", REG_CONTROL, second & CONTROL_READABLE);
    if (!second[0])
      set_control(32'h0000_0001);
  endtask

  // bounds on the hit count read after a clear in a stream of hits, from
  // the requests sent and answered around the clear and the read
  task automatic clear_in_traffic();
    int start_sent;
    int clear_cycle;
    int read_cycle;
    int lowest;
    int highest;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] misses;
    for (int bank = 0; bank < 4; bank++)
      warm(bank, 0, 8, 1, 1);
    drain("clear: warm-up", 20000, 4);
    start_sent = requests_sent;
    for (int i = 0; i < 4000; i++)
      send_read(address(stim_range(0, 3), stim_range(0, 7), 1), 8'(i % 8));
    while (requests_sent < start_sent + 600)
      @(posedge clk_core);
    ring_write(REG_CONTROL, 32'h0000_0003);
    clear_cycle = ring_access_cycle - 8;
    ring_wait(56);
    ring_read(REG_HIT, value);
    read_cycle = ring_access_cycle - 8;
    ring_read(REG_MISS, misses);
    lowest = answered_history[read_cycle - 16 * 8 - 16] - sent_history[clear_cycle + 16 * 8 + 16];
    highest = sent_history[read_cycle] - answered_history[clear_cycle - 16];
    $display("clear in traffic: hit count %0d, bounds %0d to %0d", value, lowest, highest);
    if (lowest <= 0)
      fail("clear in traffic: the read comes too soon after the clear to bound the count");
    if (int'(value) < lowest || int'(value) > highest)
      fail($sformatf("clear in traffic: hit count %0d, expected %0d to %0d from the requests after the clear", value,
                     lowest, highest));
    if (misses != 0)
      fail($sformatf("clear in traffic: miss count %0d, expected 0 in a stream of hits", misses));
    ring_wait(60);
    ring_read(REG_HIT, later);
    if (later == 0 || later <= value)
      fail($sformatf("clear in traffic: hit count %0d later in the stream, after %0d", later, value));
    drain("clear in traffic", 20000, 4);
  endtask

  task automatic test_clear();
    bit lost;
    string lost_phases;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] conflicts;
    warm(2, 0, 4, 1, 1);
    drain("warm-up");

    // clear, then a control write in the next ring cycle
    lost_phases = "";
    for (int zero = 0; zero < 2; zero++)
      for (int phase = 0; phase < 8; phase++) begin
        clear_pair(phase, zero != 0 ? 32'h0000_0000 : 32'h0000_0001, lost);
        if (lost)
          lost_phases = {lost_phases, $sformatf(" %0d/%0d", phase, zero != 0 ? 0 : 1)};
      end
    $display("clear pairs lost (phase/second write):%s", lost_phases == "" ? " none" : lost_phases);

    clear_in_traffic();

    // bit 1 reads as 0
    ring_write(REG_CONTROL, 32'h0000_0003);
    expect_register("clear command", REG_CONTROL, 32'h0000_0001);
    ring_write(REG_CONTROL, 32'h0000_ff07);
    expect_register("clear command with a way mask", REG_CONTROL, 32'h0000_ff05);
    set_control(32'h0000_0001);

    // a write of 0 to bit 1 alone clears nothing
    counter_traffic(1530);
    settle_ring();
    read_counters(hits, misses, conflicts);
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_write(REG_CONTROL, 32'h0000_0101);
    ring_wait(32);
    expect_counters("after control writes without a clear", hits, misses, conflicts);
    set_control(32'h0000_0001);

    // clear with the counters disabled
    ring_write(REG_CONTROL, CONTROL_CLEAR);
    ring_wait(32);
    expect_counters("clear with counting disabled", 0, 0, 0);
    counter_traffic(1531);
    settle_ring();
    expect_counters("traffic with counting disabled", 0, 0, 0);
    set_control(32'h0000_0001);
    counter_traffic(1532);
    settle_ring();
    read_counters(hits, misses, conflicts);
    if (hits != 12 || misses != 1)
      fail($sformatf("counting enabled again: hit %0d miss %0d, expected 12 and 1", hits, misses));
    flush_all_and_compare("clear");
  endtask

  task automatic set_knobs(string name);
    pool_size = 16;
    credit_delay_max = 2;
    credit_percent = 100;
    latency_min = 8;
    latency_max = 30;
    ready_percent = 100;
    ready_hold = 1'b0;
    slow_line = '1;
    slow_latency = 0;
    ring_background = 1'b0;
    status_steady = 1'b0;
    sticky_expected = 1'b0;
    counters_monotonic = 1'b0;
    credit_freeze = 1'b0;
    xbar_own_reset = 1'b0;
    xbar_rst_n = 1'b1;
    case (name)
      "latency", "workload": begin
        pool_size = 64;
        credit_delay_max = 0;
      end
      "reset_skew": pool_size = 3;
      "random": begin
        pool_size = seed == 1 ? 2 : 1;
        credit_delay_max = seed == 1 ? 8 : 4;
        credit_percent = seed == 1 ? 70 : 50;
        latency_min = 5;
        latency_max = seed == 1 ? 120 : 200;
        ready_percent = seed == 1 ? 70 : 50;
      end
      default: ;
    endcase
  endtask

  task automatic seed_random();
    model_state = 64'h2545_f491_4f6c_dd1d ^ {32'h0, seed};
    stim_state = 64'h9e37_79b9_7f4a_7c15 ^ {seed, 32'h0};
  endtask

  // both domains released apart, ring first. The core edges keep rst_ring_n
  // low for its 3 core cycles when +period_ns slows the core clock.
  task automatic reset_both(string where);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      ring_wait(3);
      core_wait(4);
    join
    #3.1;
    rst_ring_n = 1'b1;
    core_wait(11);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_core_ready(where);
  endtask

  // A second sequence in the same run starts as its own run would. The knobs
  // go back to their defaults, the random streams restart from the seed, and
  // a reset of both domains clears the tags, the control register with its way
  // mask, the counters and the sticky error bit. Every line was flushed at the
  // end of the first sequence, so no data is lost with the tags.
  task automatic next_sequence(string name);
    drain($sformatf("end of %s", test_name), 20000, 40);
    set_knobs(name);
    background_index = 0;
    for (int i = 0; i < 5; i++)
      counter_last[i] = '0;
    @(posedge clk_core);
    #(core_period * 0.4);
    reset_both($sformatf("reset before %s", name));
    touched_lines.delete();
    seed_random();
    $display("%s: %s sequence from core cycle %0d", test_name, name, core_cycle);
  endtask

  // main sequence
  initial begin
    int eager;
    errors = 0;
    finished = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    progress_cycle = 0;
    test_name = "basic";
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random();
    set_knobs(test_name);
    mem_offer_held = 1'b0;
    mem_offer = '0;
    eager = 0;
    void'($value$plusargs("xbar_eager=%d", eager));
    xbar_eager = eager != 0;
    xbar_first_resp_credit = -1;
    ring_busy = 1'b0;
    background_index = 0;
    for (int i = 0; i < 5; i++)
      counter_last[i] = '0;

    xbar_credits = 0;
    slice_resp_credits = 0;
    resp_pool_free = pool_size;
    last_send_cycle = 0;
    serial = 0;
    requests_sent = 0;
    responses = 0;
    last_latency = 0;
    core_release_cycle = 0;
    credit_pulses = 0;
    first_credit_cycle = -1;
    last_credit_cycle = -1;
    first_send_cycle = -1;
    core_in_reset = 1'b1;
    fill_active = 1'b0;
    read_pending = '0;
    ids_seen = '0;
    mem_reads = 0;
    for (int i = 0; i < 4; i++)
      bank_reads[i] = 0;
    mem_writes = 0;
    fills_taken = 0;
    strays_taken = 0;
    mem_transfers = 0;
    ring_release_edges = 0;
    ring_mode = RING_DROP;
    ring_data_known = 1'b1;
    ring_expect = '0;
    ctrl_model = CONTROL_DEFAULT;

    resp_pool_free = pool_size;
    pool_debt = 0;
    req_queue.delete();
    outstanding.delete();
    credit_due.delete();
    ref_lines.delete();
    ref_values.delete();
    mem_lines.delete();
    mem_values.delete();
    touched_lines.delete();
    fills.delete();
    writeback_log.delete();
    ring_queue.delete();
    ring_returns.delete();
    ring_return_cycles.delete();
    sent_history.delete();
    answered_history.delete();
    sent_history.push_back(0);
    answered_history.push_back(0);

    // inputs idle
    req_valid = 1'b0;
    req_opcode = '0;
    req_addr = '0;
    req_tag = '0;
    req_mask = '0;
    req_data = '0;
    resp_credit = 1'b0;
    mem_req_ready = 1'b1;
    mem_fill_valid = 1'b0;
    mem_fill_id = '0;
    mem_fill_data = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // a falling edge even from a random start, so the synchronizers clear at once
    #0.1;
    reset_both("power-on reset");

    case (test_name)
      "basic": begin
        test_basic();
        next_sequence("interleave");
        test_interleave();
      end
      "hazard": test_hazard();
      "order": test_order();
      "locked": begin
        test_locked();
        next_sequence("in_order");
        test_in_order();
      end
      "core_reset": begin
        test_core_reset();
        next_sequence("reset_skew");
        test_reset_skew();
      end
      "ring": begin
        test_ring();
        next_sequence("clear");
        test_clear();
      end
      "stray_fill": test_stray_fill();
      "latency": test_latency();
      "workload": test_workload();
      "random": test_random();
      "reset_skew": test_reset_skew();
      "interleave": test_interleave();
      "in_order": test_in_order();
      "clear": test_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
