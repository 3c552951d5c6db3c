module l2s_counters
  import l2s_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        hit,
  input  logic        miss,
  input  logic        conflict,
  input  logic        init_done,
  input  logic        fill_error,

  input  logic        cfg_req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,

  output logic        snap_req,
  output logic [97:0] snap_data,
  input  logic        snap_ack,

  input  logic        ring_reset_sync,

  output logic        counter_enable,
  output logic        in_order,
  output logic [7:0]  way_mask,
  output logic        config_wake,
  output logic        config_loaded
);

  localparam logic [10:0] COPY_DEFAULT = {CONTROL_DEFAULT[15:8], CONTROL_DEFAULT[2:0]};

  // crossings from the ring
  logic ring_running;
  logic cfg_req_sync;
  logic snap_ack_sync;
  logic loop_rst_n;

  l2s_sync #(.WIDTH(1)) u_ring_reset_level (
    .clk (clk),
    .d   (ring_reset_sync),
    .q   (ring_running)
  );

  l2s_sync #(.WIDTH(1)) u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  l2s_sync #(.WIDTH(1)) u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // a ring reset alone also restarts this half of both loops, so that
  // neither toggle is left a step ahead of its partner.
  assign loop_rst_n = rst_n & ring_running;

  // configuration copy
  logic        cfg_capture;
  logic [10:0] copy;
  logic [10:0] copy_next;

  assign cfg_capture = cfg_req_sync ^ cfg_ack;

  always_comb begin
    copy_next = copy;
    if (!loop_rst_n) begin
      copy_next = COPY_DEFAULT;
    end else if (cfg_capture) begin
      copy_next = {cfg_data[15:8], cfg_data[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!loop_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    copy <= copy_next;
  end

  // The clear bit of a copy is a command, so it takes effect once, in the
  // cycle after the copy is taken, and changes of it wake nobody.
  logic copy_taken;
  logic counter_clear;

  always_ff @(posedge clk) begin
    if (!loop_rst_n) begin
      copy_taken <= 1'b0;
    end else begin
      copy_taken <= cfg_capture;
    end
  end

  assign counter_clear = copy_taken & copy[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_wake <= 1'b0;
    end else begin
      config_wake <= ({copy_next[10:2], copy_next[0]} != {copy[10:2], copy[0]});
    end
  end

  // first copy after a core reset
  // Credits wait for it, so that no request runs on the reset default
  // while the ring holds another configuration.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
    end else if (cfg_capture && loop_rst_n) begin
      config_loaded <= 1'b1;
    end
  end

  assign counter_enable = copy[0];
  assign in_order = copy[2];
  assign way_mask = copy[10:3];

  // event counters
  logic        hit_q;
  logic        miss_q;
  logic        conflict_q;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] conflict_count;
  logic        fill_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      miss_q <= 1'b0;
      conflict_q <= 1'b0;
      fill_error_seen <= 1'b0;
    end else begin
      hit_q <= hit;
      miss_q <= miss;
      conflict_q <= conflict;
      if (fill_error) begin
        fill_error_seen <= 1'b1;
      end
    end
  end

  // clear command
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      hit_count <= '0;
      miss_count <= '0;
      conflict_count <= '0;
    end else if (counter_enable) begin
      hit_count <= hit_count + {31'd0, hit_q};
      miss_count <= miss_count + {31'd0, miss_q};
      conflict_count <= conflict_count + {31'd0, conflict_q};
    end
  end

  // counter snapshot
  logic snap_idle;
  logic snap_load;
  logic snap_clk;

  assign snap_idle = (snap_req == snap_ack_sync);
  assign snap_load = loop_rst_n & snap_idle;

  always_ff @(posedge clk) begin
    if (!loop_rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_idle) begin
      snap_req <= ~snap_req;
    end
  end

  l2s_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data <= {fill_error_seen, init_done, conflict_count, miss_count, hit_count};
  end

endmodule
