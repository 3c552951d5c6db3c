module l2s_age_select
  import l2s_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int ENTRIES = NUM_BANKS * QUEUE_DEPTH
) (
  input  logic               clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRIES-1:0] entry_ready,
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] entry_issued,
  input  logic [ENTRIES-1:0] alloc_onehot,
  input  logic [3:0]         bank_busy,
  input  logic               mem_room,
  input  logic               in_order,
  output logic [ENTRIES-1:0] grant,
  output logic               issue_fire,
  output logic               conflict
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // age pairs
  // Bit i*(i-1)/2+j (j < i) is set when entry j was allocated before entry i.
  // The pairs have no reset: an allocation rewrites every pair of its entry
  // before that entry can request, and pairs of free entries are never read.
  logic [PAIRS-1:0] age_pair;

  always_ff @(posedge clk) begin
    for (int i = 1; i < ENTRIES; i++) begin
      for (int j = 0; j < i; j++) begin
        if (alloc_onehot[i]) begin
          age_pair[i * (i - 1) / 2 + j] <= 1'b1;
        end else if (alloc_onehot[j]) begin
          age_pair[i * (i - 1) / 2 + j] <= 1'b0;
        end
      end
    end
  end

  // older[i][j]: entry j is older than entry i
  logic [ENTRIES-1:0] older [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          older[i][j] = age_pair[i * (i - 1) / 2 + j];
        end else if (j > i) begin
          older[i][j] = ~age_pair[j * (j - 1) / 2 + i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // in-order hold
  // An entry that was issued before is never held: it may wait for a lock
  // that only a younger entry's replay clears.
  logic [ENTRIES-1:0] older_valid;
  logic [ENTRIES-1:0] hold;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      older_valid[i] = |(older[i] & entry_valid);
    end
  end

  assign hold = older_valid & ~entry_issued & {ENTRIES{in_order}};

  // requests
  logic [ENTRIES-1:0] bank_free;
  logic [ENTRIES-1:0] request;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      bank_free[i] = ~bank_busy[i / QUEUE_DEPTH];
    end
  end

  assign request = entry_ready & ~hold & bank_free & {ENTRIES{mem_room}};

  // grant
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = request[i] & ~|(older[i] & request);
    end
  end

  assign issue_fire = |grant;
  assign conflict = |(entry_ready & ~bank_free);

endmodule
