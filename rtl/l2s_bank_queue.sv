module l2s_bank_queue
  import l2s_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      enq_valid,
  input  logic [1:0]                enq_opcode,
  input  logic [TAG_WIDTH-1:0]      enq_tag_bits,
  input  logic [SET_WIDTH-1:0]      enq_set,
  input  logic [MASK_WIDTH-1:0]     enq_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SOURCE_WIDTH-1:0]   enq_source,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WB_INDEX_WIDTH-1:0] enq_wb_index,
  input  logic [SLOT_WIDTH-1:0]     enq_slot,
  output logic                      has_free,

  output logic [QUEUE_DEPTH-1:0]    entry_ready,
  output logic [QUEUE_DEPTH-1:0]    entry_valid,
  output logic [QUEUE_DEPTH-1:0]    entry_issued,
  output logic [QUEUE_DEPTH-1:0]    alloc_onehot,
  input  logic [QUEUE_DEPTH-1:0]    grant,
  output logic                      bank_busy,

  input  logic                      fill_valid,
  input  logic [ID_WIDTH-1:0]       fill_id,
  output logic                      fill_taken,
  output logic                      fill_bad,

  output logic                      s1_valid,
  output logic                      s1_fill,
  output logic [3:0]                s1_entry,
  output logic [1:0]                s1_opcode,
  output logic [TAG_WIDTH-1:0]      s1_tag_bits,
  output logic [SET_WIDTH-1:0]      s1_set,
  output logic [MASK_WIDTH-1:0]     s1_mask,
  output logic [WB_INDEX_WIDTH-1:0] s1_wb_index,
  output logic [SLOT_WIDTH-1:0]     s1_slot,
  output logic [2:0]                s1_way,
  output logic                      s1_replay,

  input  logic                      s3_valid,
  input  logic [3:0]                s3_entry,
  input  logic                      s3_complete,
  input  logic                      s3_wait_fill,
  input  logic [2:0]                s3_way,
  input  logic                      s3_wait_way,
  input  logic                      s3_filled,
  input  logic                      s3_lock_cleared,

  input  logic                      config_wake
);

  typedef struct packed {
    logic [1:0]                opcode;
    logic [TAG_WIDTH-1:0]      tag_bits;
    logic [SET_WIDTH-1:0]      set;
    logic [MASK_WIDTH-1:0]     mask;
    logic [WB_INDEX_WIDTH-1:0] wb_index;
    logic [SLOT_WIDTH-1:0]     slot;
  } payload_t;

  localparam int PAYLOAD_WIDTH = 2 + TAG_WIDTH + SET_WIDTH + MASK_WIDTH + WB_INDEX_WIDTH + SLOT_WIDTH;

  // entry state
  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] dependency [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] in_flight;
  logic [QUEUE_DEPTH-1:0] wait_fill;
  logic [QUEUE_DEPTH-1:0] wait_way;
  logic [QUEUE_DEPTH-1:0] replay;
  logic [QUEUE_DEPTH-1:0] issued;
  logic [2:0]             way [QUEUE_DEPTH];
  payload_t               payload [QUEUE_DEPTH];

  // ready and allocation
  logic [QUEUE_DEPTH-1:0] blocked;
  logic [QUEUE_DEPTH-1:0] free_first;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      blocked[e] = |dependency[e];
    end
  end

  assign entry_ready = valid & ~blocked & ~in_flight & ~wait_fill & ~wait_way;
  assign entry_valid = valid;
  assign entry_issued = issued;
  assign has_free = ~&valid;

  always_comb begin
    free_first = '0;
    for (int e = QUEUE_DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  assign alloc_onehot = free_first & {QUEUE_DEPTH{enq_valid}};

  // outcome decode
  logic [QUEUE_DEPTH-1:0] outcome;
  logic [QUEUE_DEPTH-1:0] completing;
  logic                   wake;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      outcome[e] = s3_valid & (s3_entry == 4'(e));
    end
  end

  assign completing = outcome & {QUEUE_DEPTH{s3_complete}};
  assign wake = config_wake | (s3_valid & s3_lock_cleared);

  // same-line compare
  logic [QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0] new_dependency;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      same_line[e] = valid[e] & (payload[e].tag_bits == enq_tag_bits) & (payload[e].set == enq_set);
    end
  end

  // An entry whose completion is written at this edge is left out, because
  // its clear would be lost under the new vector and the bit never cleared.
  assign new_dependency = same_line & ~completing;

  // entry state update
  // in_flight is held from the grant until the T3 outcome is written, so an
  // entry is never granted twice for one access. A wake clears wait_way even
  // as it is set, because that access may have seen the old way mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      in_flight <= '0;
      wait_fill <= '0;
      wait_way <= '0;
    end else begin
      valid <= (valid | alloc_onehot) & ~completing;
      in_flight <= (in_flight | grant) & ~outcome;
      wait_fill <= (wait_fill | (outcome & {QUEUE_DEPTH{s3_wait_fill}})) & ~(outcome & {QUEUE_DEPTH{s3_filled}});
      wait_way <= (wait_way | (outcome & {QUEUE_DEPTH{s3_wait_way}})) & ~{QUEUE_DEPTH{wake}};
    end
  end

  // dependency, replay, issued and way are written at allocation, so they
  // need no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (alloc_onehot[e]) begin
        dependency[e] <= new_dependency;
        replay[e] <= 1'b0;
        issued[e] <= 1'b0;
        way[e] <= 3'd0;
      end else begin
        dependency[e] <= dependency[e] & ~completing;
        if (grant[e]) begin
          issued[e] <= 1'b1;
        end
        if (outcome[e] && s3_wait_fill) begin
          replay[e] <= 1'b1;
          way[e] <= s3_way;
        end
      end
    end
  end

  // payload behind one clock gate per entry
  payload_t enq_payload;

  assign enq_payload.opcode = enq_opcode;
  assign enq_payload.tag_bits = enq_tag_bits;
  assign enq_payload.set = enq_set;
  assign enq_payload.mask = enq_mask;
  assign enq_payload.wb_index = enq_wb_index;
  assign enq_payload.slot = enq_slot;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic     payload_clk;
    payload_t stored;

    l2s_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (alloc_onehot[e]),
      .test_enable (test_enable),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stored <= enq_payload;
    end

    assign payload[e] = stored;
  end

  // fill pickup
  logic                   fill_here;
  logic [QUEUE_DEPTH-1:0] fill_match;
  logic [QUEUE_DEPTH-1:0] fill_select;

  assign fill_here = fill_valid & (fill_id[5:4] == 2'(BANK));

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      fill_match[e] = fill_here & (fill_id[3:0] == 4'(e)) & wait_fill[e];
    end
  end

  assign fill_bad = fill_here & ~|fill_match;
  assign fill_taken = |fill_match & ~s1_valid;
  assign fill_select = fill_match & {QUEUE_DEPTH{~s1_valid}};
  assign bank_busy = s1_valid | fill_here;

  // issue register
  logic [QUEUE_DEPTH-1:0] issue_select;
  logic [PAYLOAD_WIDTH-1:0] pick_bits;
  payload_t               pick_payload;
  logic [2:0]             pick_way;
  logic                   pick_replay;
  logic [3:0]             pick_entry;

  // A grant and a fill pickup never meet in one bank, since a staged fill
  // for this bank holds bank_busy high and the select then skips the bank.
  assign issue_select = grant | fill_select;

  always_comb begin
    pick_bits = '0;
    pick_way = '0;
    pick_replay = 1'b0;
    pick_entry = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      pick_bits = pick_bits | (payload[e] & {PAYLOAD_WIDTH{issue_select[e]}});
      pick_way = pick_way | (way[e] & {3{issue_select[e]}});
      pick_replay = pick_replay | (replay[e] & issue_select[e]);
      pick_entry = pick_entry | (4'(e) & {4{issue_select[e]}});
    end
  end

  assign pick_payload = pick_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fill <= 1'b0;
    end else begin
      s1_valid <= |issue_select;
      s1_fill <= fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry <= pick_entry;
    s1_opcode <= pick_payload.opcode;
    s1_tag_bits <= pick_payload.tag_bits;
    s1_set <= pick_payload.set;
    s1_mask <= pick_payload.mask;
    s1_wb_index <= pick_payload.wb_index;
    s1_slot <= pick_payload.slot;
    s1_way <= pick_way;
    s1_replay <= pick_replay;
  end

endmodule
