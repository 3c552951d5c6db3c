module fennec_l2s
  import l2s_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_ring,
  input  logic                    rst_ring_n,

  input  logic                    req_valid,
  input  logic [1:0]              req_opcode,
  input  logic [ADDR_WIDTH-1:0]   req_addr,
  input  logic [SOURCE_WIDTH-1:0] req_tag,
  input  logic [MASK_WIDTH-1:0]   req_mask,
  input  logic [DATA_WIDTH-1:0]   req_data,
  output logic                    req_credit,

  output logic                    resp_valid,
  output logic [1:0]              resp_status,
  output logic [SOURCE_WIDTH-1:0] resp_tag,
  output logic [DATA_WIDTH-1:0]   resp_data,
  input  logic                    resp_credit,

  output logic                    mem_req_valid,
  output logic                    mem_req_write,
  output logic [LINE_WIDTH-1:0]   mem_req_addr,
  output logic [ID_WIDTH-1:0]     mem_req_id,
  output logic [DATA_WIDTH-1:0]   mem_req_data,
  input  logic                    mem_req_ready,

  input  logic                    mem_fill_valid,
  input  logic [ID_WIDTH-1:0]     mem_fill_id,
  input  logic [DATA_WIDTH-1:0]   mem_fill_data,
  output logic                    mem_fill_ready,

  input  logic                    ring_in_valid,
  input  logic                    ring_in_write,
  input  logic [4:0]              ring_in_node,
  input  logic [7:0]              ring_in_addr,
  input  logic [31:0]             ring_in_data,

  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic [4:0]              ring_out_node,
  output logic [7:0]              ring_out_addr,
  output logic [31:0]             ring_out_data,

  input  logic                    scan_en,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]             scan_out
);

  localparam int ENTRIES = NUM_BANKS * QUEUE_DEPTH;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_rst_n;

  l2s_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  l2s_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // tag sweep
  logic       init_active;
  logic [5:0] init_row;
  logic       init_done;

  l2s_init u_init (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // request input
  logic [NUM_BANKS-1:0]      queue_free;
  logic                      slot_free;
  logic [SLOT_WIDTH-1:0]     free_slot;
  logic [WB_INDEX_WIDTH-1:0] wb_free_index;
  logic                      wb_alloc;
  logic [DATA_WIDTH-1:0]     wb_write_data;
  logic                      admit;
  logic [1:0]                head_opcode;
  logic [1:0]                head_bank;
  logic [TAG_WIDTH-1:0]      head_tag_bits;
  logic [SET_WIDTH-1:0]      head_set;
  logic [MASK_WIDTH-1:0]     head_mask;
  logic [SOURCE_WIDTH-1:0]   head_source;
  logic [WB_INDEX_WIDTH-1:0] head_wb_index;

  // credits follow the tag sweep and the first configuration copy
  logic config_loaded;
  logic credits_ready;

  assign credits_ready = init_done & config_loaded;

  l2s_req_in u_req_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rst_async_n   (core_rst_n),
    .init_done     (credits_ready),
    .req_valid     (req_valid),
    .req_opcode    (req_opcode),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_mask      (req_mask),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .queue_free    (queue_free),
    .slot_free     (slot_free),
    .wb_free_index (wb_free_index),
    .wb_alloc      (wb_alloc),
    .wb_write_data (wb_write_data),
    .admit         (admit),
    .head_opcode   (head_opcode),
    .head_bank     (head_bank),
    .head_tag_bits (head_tag_bits),
    .head_set      (head_set),
    .head_mask     (head_mask),
    .head_source   (head_source),
    .head_wb_index (head_wb_index)
  );

  // per-bank signals
  logic [ENTRIES-1:0]        entry_ready;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_issued;
  logic [ENTRIES-1:0]        alloc_onehot;
  logic [ENTRIES-1:0]        grant;
  logic [NUM_BANKS-1:0]      bank_busy;
  logic [NUM_BANKS-1:0]      bank_fill_taken;
  logic [NUM_BANKS-1:0]      bank_fill_bad;
  logic [NUM_BANKS-1:0]      bank_fill_done;

  logic                      s1_valid       [NUM_BANKS];
  logic                      s1_fill        [NUM_BANKS];
  logic [3:0]                s1_entry       [NUM_BANKS];
  logic [1:0]                s1_opcode      [NUM_BANKS];
  logic [TAG_WIDTH-1:0]      s1_tag_bits    [NUM_BANKS];
  logic [SET_WIDTH-1:0]      s1_set         [NUM_BANKS];
  logic [MASK_WIDTH-1:0]     s1_mask        [NUM_BANKS];
  logic [WB_INDEX_WIDTH-1:0] s1_wb_index    [NUM_BANKS];
  logic [SLOT_WIDTH-1:0]     s1_slot        [NUM_BANKS];
  logic [2:0]                s1_way         [NUM_BANKS];
  logic                      s1_replay      [NUM_BANKS];

  logic                      s3_valid       [NUM_BANKS];
  logic [3:0]                s3_entry       [NUM_BANKS];
  logic                      s3_complete    [NUM_BANKS];
  logic                      s3_wait_fill   [NUM_BANKS];
  logic [2:0]                s3_way         [NUM_BANKS];
  logic                      s3_wait_way    [NUM_BANKS];
  logic                      s3_filled      [NUM_BANKS];
  logic                      s3_lock_cleared[NUM_BANKS];

  logic                      bank_wb_read_valid    [NUM_BANKS];
  logic [WB_INDEX_WIDTH-1:0] bank_wb_read_index    [NUM_BANKS];
  // verilator lint_off UNUSEDSIGNAL
  logic                      bank_rd_valid         [NUM_BANKS];
  // verilator lint_on UNUSEDSIGNAL
  logic [DATA_WIDTH-1:0]     bank_rd_data          [NUM_BANKS];
  logic                      bank_resp_valid       [NUM_BANKS];
  logic [SLOT_WIDTH-1:0]     bank_resp_slot        [NUM_BANKS];
  logic [1:0]                bank_resp_status      [NUM_BANKS];
  logic                      bank_resp_has_data    [NUM_BANKS];
  logic                      bank_wb_release_valid [NUM_BANKS];
  logic [WB_INDEX_WIDTH-1:0] bank_wb_release_index [NUM_BANKS];
  logic                      bank_mem_wb_valid     [NUM_BANKS];
  logic [LINE_WIDTH-1:0]     bank_mem_wb_addr      [NUM_BANKS];
  logic [ID_WIDTH-1:0]       bank_mem_wb_id        [NUM_BANKS];
  logic                      bank_mem_rd_valid     [NUM_BANKS];
  logic [LINE_WIDTH-1:0]     bank_mem_rd_addr      [NUM_BANKS];
  logic [ID_WIDTH-1:0]       bank_mem_rd_id        [NUM_BANKS];
  logic                      bank_t3_access        [NUM_BANKS];
  logic                      bank_hit              [NUM_BANKS];
  logic                      bank_miss             [NUM_BANKS];

  // shared buses
  logic                      fill_valid;
  logic [ID_WIDTH-1:0]       fill_id;
  logic [DATA_WIDTH-1:0]     fill_data;
  logic [DATA_WIDTH-1:0]     wb_read_data;
  logic [7:0]                way_mask;
  logic                      config_wake;

  // bank queues

  l2s_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BANK        (0)
  ) u_queue0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enq_valid       (admit & (head_bank == 2'd0)),
    .enq_opcode      (head_opcode),
    .enq_tag_bits    (head_tag_bits),
    .enq_set         (head_set),
    .enq_mask        (head_mask),
    .enq_source      (head_source),
    .enq_wb_index    (head_wb_index),
    .enq_slot        (free_slot),
    .has_free        (queue_free[0]),
    .entry_ready     (entry_ready[0+:QUEUE_DEPTH]),
    .entry_valid     (entry_valid[0+:QUEUE_DEPTH]),
    .entry_issued    (entry_issued[0+:QUEUE_DEPTH]),
    .alloc_onehot    (alloc_onehot[0+:QUEUE_DEPTH]),
    .grant           (grant[0+:QUEUE_DEPTH]),
    .bank_busy       (bank_busy[0]),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_taken      (bank_fill_taken[0]),
    .fill_bad        (bank_fill_bad[0]),
    .s1_valid        (s1_valid[0]),
    .s1_fill         (s1_fill[0]),
    .s1_entry        (s1_entry[0]),
    .s1_opcode       (s1_opcode[0]),
    .s1_tag_bits     (s1_tag_bits[0]),
    .s1_set          (s1_set[0]),
    .s1_mask         (s1_mask[0]),
    .s1_wb_index     (s1_wb_index[0]),
    .s1_slot         (s1_slot[0]),
    .s1_way          (s1_way[0]),
    .s1_replay       (s1_replay[0]),
    .s3_valid        (s3_valid[0]),
    .s3_entry        (s3_entry[0]),
    .s3_complete     (s3_complete[0]),
    .s3_wait_fill    (s3_wait_fill[0]),
    .s3_way          (s3_way[0]),
    .s3_wait_way     (s3_wait_way[0]),
    .s3_filled       (s3_filled[0]),
    .s3_lock_cleared (s3_lock_cleared[0]),
    .config_wake     (config_wake)
  );

  l2s_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BANK        (1)
  ) u_queue1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enq_valid       (admit & (head_bank == 2'd1)),
    .enq_opcode      (head_opcode),
    .enq_tag_bits    (head_tag_bits),
    .enq_set         (head_set),
    .enq_mask        (head_mask),
    .enq_source      (head_source),
    .enq_wb_index    (head_wb_index),
    .enq_slot        (free_slot),
    .has_free        (queue_free[1]),
    .entry_ready     (entry_ready[QUEUE_DEPTH+:QUEUE_DEPTH]),
    .entry_valid     (entry_valid[QUEUE_DEPTH+:QUEUE_DEPTH]),
    .entry_issued    (entry_issued[QUEUE_DEPTH+:QUEUE_DEPTH]),
    .alloc_onehot    (alloc_onehot[QUEUE_DEPTH+:QUEUE_DEPTH]),
    .grant           (grant[QUEUE_DEPTH+:QUEUE_DEPTH]),
    .bank_busy       (bank_busy[1]),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_taken      (bank_fill_taken[1]),
    .fill_bad        (bank_fill_bad[1]),
    .s1_valid        (s1_valid[1]),
    .s1_fill         (s1_fill[1]),
    .s1_entry        (s1_entry[1]),
    .s1_opcode       (s1_opcode[1]),
    .s1_tag_bits     (s1_tag_bits[1]),
    .s1_set          (s1_set[1]),
    .s1_mask         (s1_mask[1]),
    .s1_wb_index     (s1_wb_index[1]),
    .s1_slot         (s1_slot[1]),
    .s1_way          (s1_way[1]),
    .s1_replay       (s1_replay[1]),
    .s3_valid        (s3_valid[1]),
    .s3_entry        (s3_entry[1]),
    .s3_complete     (s3_complete[1]),
    .s3_wait_fill    (s3_wait_fill[1]),
    .s3_way          (s3_way[1]),
    .s3_wait_way     (s3_wait_way[1]),
    .s3_filled       (s3_filled[1]),
    .s3_lock_cleared (s3_lock_cleared[1]),
    .config_wake     (config_wake)
  );

  l2s_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BANK        (2)
  ) u_queue2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enq_valid       (admit & (head_bank == 2'd2)),
    .enq_opcode      (head_opcode),
    .enq_tag_bits    (head_tag_bits),
    .enq_set         (head_set),
    .enq_mask        (head_mask),
    .enq_source      (head_source),
    .enq_wb_index    (head_wb_index),
    .enq_slot        (free_slot),
    .has_free        (queue_free[2]),
    .entry_ready     (entry_ready[2*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .entry_valid     (entry_valid[2*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .entry_issued    (entry_issued[2*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .alloc_onehot    (alloc_onehot[2*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .grant           (grant[2*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .bank_busy       (bank_busy[2]),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_taken      (bank_fill_taken[2]),
    .fill_bad        (bank_fill_bad[2]),
    .s1_valid        (s1_valid[2]),
    .s1_fill         (s1_fill[2]),
    .s1_entry        (s1_entry[2]),
    .s1_opcode       (s1_opcode[2]),
    .s1_tag_bits     (s1_tag_bits[2]),
    .s1_set          (s1_set[2]),
    .s1_mask         (s1_mask[2]),
    .s1_wb_index     (s1_wb_index[2]),
    .s1_slot         (s1_slot[2]),
    .s1_way          (s1_way[2]),
    .s1_replay       (s1_replay[2]),
    .s3_valid        (s3_valid[2]),
    .s3_entry        (s3_entry[2]),
    .s3_complete     (s3_complete[2]),
    .s3_wait_fill    (s3_wait_fill[2]),
    .s3_way          (s3_way[2]),
    .s3_wait_way     (s3_wait_way[2]),
    .s3_filled       (s3_filled[2]),
    .s3_lock_cleared (s3_lock_cleared[2]),
    .config_wake     (config_wake)
  );

  l2s_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BANK        (3)
  ) u_queue3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enq_valid       (admit & (head_bank == 2'd3)),
    .enq_opcode      (head_opcode),
    .enq_tag_bits    (head_tag_bits),
    .enq_set         (head_set),
    .enq_mask        (head_mask),
    .enq_source      (head_source),
    .enq_wb_index    (head_wb_index),
    .enq_slot        (free_slot),
    .has_free        (queue_free[3]),
    .entry_ready     (entry_ready[3*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .entry_valid     (entry_valid[3*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .entry_issued    (entry_issued[3*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .alloc_onehot    (alloc_onehot[3*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .grant           (grant[3*QUEUE_DEPTH+:QUEUE_DEPTH]),
    .bank_busy       (bank_busy[3]),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_taken      (bank_fill_taken[3]),
    .fill_bad        (bank_fill_bad[3]),
    .s1_valid        (s1_valid[3]),
    .s1_fill         (s1_fill[3]),
    .s1_entry        (s1_entry[3]),
    .s1_opcode       (s1_opcode[3]),
    .s1_tag_bits     (s1_tag_bits[3]),
    .s1_set          (s1_set[3]),
    .s1_mask         (s1_mask[3]),
    .s1_wb_index     (s1_wb_index[3]),
    .s1_slot         (s1_slot[3]),
    .s1_way          (s1_way[3]),
    .s1_replay       (s1_replay[3]),
    .s3_valid        (s3_valid[3]),
    .s3_entry        (s3_entry[3]),
    .s3_complete     (s3_complete[3]),
    .s3_wait_fill    (s3_wait_fill[3]),
    .s3_way          (s3_way[3]),
    .s3_wait_way     (s3_wait_way[3]),
    .s3_filled       (s3_filled[3]),
    .s3_lock_cleared (s3_lock_cleared[3]),
    .config_wake     (config_wake)
  );

  // banks

  l2s_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .init_active      (init_active),
    .init_row         (init_row),
    .way_mask         (way_mask),
    .s1_valid         (s1_valid[0]),
    .s1_fill          (s1_fill[0]),
    .s1_entry         (s1_entry[0]),
    .s1_opcode        (s1_opcode[0]),
    .s1_tag_bits      (s1_tag_bits[0]),
    .s1_set           (s1_set[0]),
    .s1_mask          (s1_mask[0]),
    .s1_wb_index      (s1_wb_index[0]),
    .s1_slot          (s1_slot[0]),
    .s1_way           (s1_way[0]),
    .s1_replay        (s1_replay[0]),
    .s3_valid         (s3_valid[0]),
    .s3_entry         (s3_entry[0]),
    .s3_complete      (s3_complete[0]),
    .s3_wait_fill     (s3_wait_fill[0]),
    .s3_way           (s3_way[0]),
    .s3_wait_way      (s3_wait_way[0]),
    .s3_filled        (s3_filled[0]),
    .s3_lock_cleared  (s3_lock_cleared[0]),
    .wb_read_valid    (bank_wb_read_valid[0]),
    .wb_read_index    (bank_wb_read_index[0]),
    .wb_read_data     (wb_read_data),
    .fill_data        (fill_data),
    .fill_done        (bank_fill_done[0]),
    .rd_valid         (bank_rd_valid[0]),
    .rd_data          (bank_rd_data[0]),
    .resp_valid       (bank_resp_valid[0]),
    .resp_slot        (bank_resp_slot[0]),
    .resp_status      (bank_resp_status[0]),
    .resp_has_data    (bank_resp_has_data[0]),
    .wb_release_valid (bank_wb_release_valid[0]),
    .wb_release_index (bank_wb_release_index[0]),
    .mem_wb_valid     (bank_mem_wb_valid[0]),
    .mem_wb_addr      (bank_mem_wb_addr[0]),
    .mem_wb_id        (bank_mem_wb_id[0]),
    .mem_rd_valid     (bank_mem_rd_valid[0]),
    .mem_rd_addr      (bank_mem_rd_addr[0]),
    .mem_rd_id        (bank_mem_rd_id[0]),
    .t3_access        (bank_t3_access[0]),
    .hit              (bank_hit[0]),
    .miss             (bank_miss[0])
  );

  l2s_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .init_active      (init_active),
    .init_row         (init_row),
    .way_mask         (way_mask),
    .s1_valid         (s1_valid[1]),
    .s1_fill          (s1_fill[1]),
    .s1_entry         (s1_entry[1]),
    .s1_opcode        (s1_opcode[1]),
    .s1_tag_bits      (s1_tag_bits[1]),
    .s1_set           (s1_set[1]),
    .s1_mask          (s1_mask[1]),
    .s1_wb_index      (s1_wb_index[1]),
    .s1_slot          (s1_slot[1]),
    .s1_way           (s1_way[1]),
    .s1_replay        (s1_replay[1]),
    .s3_valid         (s3_valid[1]),
    .s3_entry         (s3_entry[1]),
    .s3_complete      (s3_complete[1]),
    .s3_wait_fill     (s3_wait_fill[1]),
    .s3_way           (s3_way[1]),
    .s3_wait_way      (s3_wait_way[1]),
    .s3_filled        (s3_filled[1]),
    .s3_lock_cleared  (s3_lock_cleared[1]),
    .wb_read_valid    (bank_wb_read_valid[1]),
    .wb_read_index    (bank_wb_read_index[1]),
    .wb_read_data     (wb_read_data),
    .fill_data        (fill_data),
    .fill_done        (bank_fill_done[1]),
    .rd_valid         (bank_rd_valid[1]),
    .rd_data          (bank_rd_data[1]),
    .resp_valid       (bank_resp_valid[1]),
    .resp_slot        (bank_resp_slot[1]),
    .resp_status      (bank_resp_status[1]),
    .resp_has_data    (bank_resp_has_data[1]),
    .wb_release_valid (bank_wb_release_valid[1]),
    .wb_release_index (bank_wb_release_index[1]),
    .mem_wb_valid     (bank_mem_wb_valid[1]),
    .mem_wb_addr      (bank_mem_wb_addr[1]),
    .mem_wb_id        (bank_mem_wb_id[1]),
    .mem_rd_valid     (bank_mem_rd_valid[1]),
    .mem_rd_addr      (bank_mem_rd_addr[1]),
    .mem_rd_id        (bank_mem_rd_id[1]),
    .t3_access        (bank_t3_access[1]),
    .hit              (bank_hit[1]),
    .miss             (bank_miss[1])
  );

  l2s_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .init_active      (init_active),
    .init_row         (init_row),
    .way_mask         (way_mask),
    .s1_valid         (s1_valid[2]),
    .s1_fill          (s1_fill[2]),
    .s1_entry         (s1_entry[2]),
    .s1_opcode        (s1_opcode[2]),
    .s1_tag_bits      (s1_tag_bits[2]),
    .s1_set           (s1_set[2]),
    .s1_mask          (s1_mask[2]),
    .s1_wb_index      (s1_wb_index[2]),
    .s1_slot          (s1_slot[2]),
    .s1_way           (s1_way[2]),
    .s1_replay        (s1_replay[2]),
    .s3_valid         (s3_valid[2]),
    .s3_entry         (s3_entry[2]),
    .s3_complete      (s3_complete[2]),
    .s3_wait_fill     (s3_wait_fill[2]),
    .s3_way           (s3_way[2]),
    .s3_wait_way      (s3_wait_way[2]),
    .s3_filled        (s3_filled[2]),
    .s3_lock_cleared  (s3_lock_cleared[2]),
    .wb_read_valid    (bank_wb_read_valid[2]),
    .wb_read_index    (bank_wb_read_index[2]),
    .wb_read_data     (wb_read_data),
    .fill_data        (fill_data),
    .fill_done        (bank_fill_done[2]),
    .rd_valid         (bank_rd_valid[2]),
    .rd_data          (bank_rd_data[2]),
    .resp_valid       (bank_resp_valid[2]),
    .resp_slot        (bank_resp_slot[2]),
    .resp_status      (bank_resp_status[2]),
    .resp_has_data    (bank_resp_has_data[2]),
    .wb_release_valid (bank_wb_release_valid[2]),
    .wb_release_index (bank_wb_release_index[2]),
    .mem_wb_valid     (bank_mem_wb_valid[2]),
    .mem_wb_addr      (bank_mem_wb_addr[2]),
    .mem_wb_id        (bank_mem_wb_id[2]),
    .mem_rd_valid     (bank_mem_rd_valid[2]),
    .mem_rd_addr      (bank_mem_rd_addr[2]),
    .mem_rd_id        (bank_mem_rd_id[2]),
    .t3_access        (bank_t3_access[2]),
    .hit              (bank_hit[2]),
    .miss             (bank_miss[2])
  );

  l2s_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .init_active      (init_active),
    .init_row         (init_row),
    .way_mask         (way_mask),
    .s1_valid         (s1_valid[3]),
    .s1_fill          (s1_fill[3]),
    .s1_entry         (s1_entry[3]),
    .s1_opcode        (s1_opcode[3]),
    .s1_tag_bits      (s1_tag_bits[3]),
    .s1_set           (s1_set[3]),
    .s1_mask          (s1_mask[3]),
    .s1_wb_index      (s1_wb_index[3]),
    .s1_slot          (s1_slot[3]),
    .s1_way           (s1_way[3]),
    .s1_replay        (s1_replay[3]),
    .s3_valid         (s3_valid[3]),
    .s3_entry         (s3_entry[3]),
    .s3_complete      (s3_complete[3]),
    .s3_wait_fill     (s3_wait_fill[3]),
    .s3_way           (s3_way[3]),
    .s3_wait_way      (s3_wait_way[3]),
    .s3_filled        (s3_filled[3]),
    .s3_lock_cleared  (s3_lock_cleared[3]),
    .wb_read_valid    (bank_wb_read_valid[3]),
    .wb_read_index    (bank_wb_read_index[3]),
    .wb_read_data     (wb_read_data),
    .fill_data        (fill_data),
    .fill_done        (bank_fill_done[3]),
    .rd_valid         (bank_rd_valid[3]),
    .rd_data          (bank_rd_data[3]),
    .resp_valid       (bank_resp_valid[3]),
    .resp_slot        (bank_resp_slot[3]),
    .resp_status      (bank_resp_status[3]),
    .resp_has_data    (bank_resp_has_data[3]),
    .wb_release_valid (bank_wb_release_valid[3]),
    .wb_release_index (bank_wb_release_index[3]),
    .mem_wb_valid     (bank_mem_wb_valid[3]),
    .mem_wb_addr      (bank_mem_wb_addr[3]),
    .mem_wb_id        (bank_mem_wb_id[3]),
    .mem_rd_valid     (bank_mem_rd_valid[3]),
    .mem_rd_addr      (bank_mem_rd_addr[3]),
    .mem_rd_id        (bank_mem_rd_id[3]),
    .t3_access        (bank_t3_access[3]),
    .hit              (bank_hit[3]),
    .miss             (bank_miss[3])
  );

  // the banks drive zero when idle and only one access is at each stage in
  // a cycle, so their outputs are merged by OR.
  logic                      wb_read_valid;
  logic [WB_INDEX_WIDTH-1:0] wb_read_index;
  logic [DATA_WIDTH-1:0]     rd_data;
  logic                      resp_t3_valid;
  logic [SLOT_WIDTH-1:0]     resp_t3_slot;
  logic [1:0]                resp_t3_status;
  logic                      resp_t3_has_data;
  logic                      wb_release_valid;
  logic [WB_INDEX_WIDTH-1:0] wb_release_index;
  logic                      mem_wb_valid;
  logic [LINE_WIDTH-1:0]     mem_wb_addr;
  logic [ID_WIDTH-1:0]       mem_wb_id;
  logic                      mem_rd_valid;
  logic [LINE_WIDTH-1:0]     mem_rd_addr;
  logic [ID_WIDTH-1:0]       mem_rd_id;
  logic                      t3_access;
  logic                      hit;
  logic                      miss;

  always_comb begin
    wb_read_valid = 1'b0;
    wb_read_index = '0;
    rd_data = '0;
    resp_t3_valid = 1'b0;
    resp_t3_slot = '0;
    resp_t3_status = '0;
    resp_t3_has_data = 1'b0;
    wb_release_valid = 1'b0;
    wb_release_index = '0;
    mem_wb_valid = 1'b0;
    mem_wb_addr = '0;
    mem_wb_id = '0;
    mem_rd_valid = 1'b0;
    mem_rd_addr = '0;
    mem_rd_id = '0;
    t3_access = 1'b0;
    hit = 1'b0;
    miss = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      wb_read_valid = wb_read_valid | bank_wb_read_valid[b];
      wb_read_index = wb_read_index | bank_wb_read_index[b];
      rd_data = rd_data | bank_rd_data[b];
      resp_t3_valid = resp_t3_valid | bank_resp_valid[b];
      resp_t3_slot = resp_t3_slot | bank_resp_slot[b];
      resp_t3_status = resp_t3_status | bank_resp_status[b];
      resp_t3_has_data = resp_t3_has_data | bank_resp_has_data[b];
      wb_release_valid = wb_release_valid | bank_wb_release_valid[b];
      wb_release_index = wb_release_index | bank_wb_release_index[b];
      mem_wb_valid = mem_wb_valid | bank_mem_wb_valid[b];
      mem_wb_addr = mem_wb_addr | bank_mem_wb_addr[b];
      mem_wb_id = mem_wb_id | bank_mem_wb_id[b];
      mem_rd_valid = mem_rd_valid | bank_mem_rd_valid[b];
      mem_rd_addr = mem_rd_addr | bank_mem_rd_addr[b];
      mem_rd_id = mem_rd_id | bank_mem_rd_id[b];
      t3_access = t3_access | bank_t3_access[b];
      hit = hit | bank_hit[b];
      miss = miss | bank_miss[b];
    end
  end

  // select
  logic in_order;
  logic mem_room;
  logic issue_fire;
  logic conflict;

  l2s_age_select #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .ENTRIES     (ENTRIES)
  ) u_select (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .entry_ready  (entry_ready),
    .entry_valid  (entry_valid),
    .entry_issued (entry_issued),
    .alloc_onehot (alloc_onehot),
    .bank_busy    (bank_busy),
    .mem_room     (mem_room),
    .in_order     (in_order),
    .grant        (grant),
    .issue_fire   (issue_fire),
    .conflict     (conflict)
  );

  // write buffer
  l2s_write_buffer u_write_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .free_index    (wb_free_index),
    .alloc         (wb_alloc),
    .write_data    (wb_write_data),
    .read_valid    (wb_read_valid),
    .read_index    (wb_read_index),
    .read_data     (wb_read_data),
    .release_valid (wb_release_valid),
    .release_index (wb_release_index)
  );

  // memory side
  logic fill_error;

  l2s_mem_if u_mem_if (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_async_n    (core_rst_n),
    .test_enable    (scan_en),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_req_data   (mem_req_data),
    .mem_req_ready  (mem_req_ready),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_ready (mem_fill_ready),
    .issue_fire     (issue_fire),
    .t3_access      (t3_access),
    .wb_valid       (mem_wb_valid),
    .wb_addr        (mem_wb_addr),
    .wb_id          (mem_wb_id),
    .rd_valid       (mem_rd_valid),
    .rd_addr        (mem_rd_addr),
    .rd_id          (mem_rd_id),
    .rd_data        (rd_data),
    .mem_room       (mem_room),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_taken     (|bank_fill_taken),
    .fill_bad       (|bank_fill_bad),
    .fill_done      (|bank_fill_done),
    .fill_error     (fill_error)
  );

  // return buffer
  l2s_return_buffer u_return_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rst_async_n        (core_rst_n),
    .alloc              (admit),
    .alloc_source       (head_source),
    .free_slot          (free_slot),
    .has_free           (slot_free),
    .bank_resp_valid    (resp_t3_valid),
    .bank_resp_slot     (resp_t3_slot),
    .bank_resp_status   (resp_t3_status),
    .bank_resp_has_data (resp_t3_has_data),
    .bank_rd_data       (rd_data),
    .resp_valid         (resp_valid),
    .resp_status        (resp_status),
    .resp_tag           (resp_tag),
    .resp_data          (resp_data),
    .resp_credit        (resp_credit)
  );

  // counters and the core half of the ring copies
  logic        cfg_req;
  logic [31:0] cfg_data;
  logic        cfg_ack;
  logic        snap_req;
  logic [97:0] snap_data;
  logic        snap_ack;
  // verilator lint_off UNUSEDSIGNAL
  logic        counter_enable;
  // verilator lint_on UNUSEDSIGNAL

  l2s_counters u_counters (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .hit             (hit),
    .miss            (miss),
    .conflict        (conflict),
    .init_done       (init_done),
    .fill_error      (fill_error),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .snap_req        (snap_req),
    .snap_data       (snap_data),
    .snap_ack        (snap_ack),
    .ring_reset_sync (ring_rst_n),
    .counter_enable  (counter_enable),
    .in_order        (in_order),
    .way_mask        (way_mask),
    .config_wake     (config_wake),
    .config_loaded   (config_loaded)
  );

  // ring node
  l2s_ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .rst_async_n     (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .snap_req        (snap_req),
    .snap_data       (snap_data),
    .snap_ack        (snap_ack),
    .core_reset_sync (core_rst_n)
  );

endmodule
