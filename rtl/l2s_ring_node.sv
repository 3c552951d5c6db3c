module l2s_ring_node
  import l2s_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [4:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [4:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        cfg_req,
  output logic [31:0] cfg_data,
  input  logic        cfg_ack,

  input  logic        snap_req,
  input  logic [97:0] snap_data,
  output logic        snap_ack,

  input  logic        core_reset_sync
);

  localparam logic [10:0] CONTROL_RESET = {CONTROL_DEFAULT[15:8], CONTROL_DEFAULT[2:0]};

  // crossings from the core
  logic core_running;
  logic cfg_ack_sync;
  logic snap_req_sync;
  logic loop_rst_n;

  l2s_sync #(.WIDTH(1)) u_core_reset_level (
    .clk (clk),
    .d   (core_reset_sync),
    .q   (core_running)
  );

  l2s_sync #(.WIDTH(1)) u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  l2s_sync #(.WIDTH(1)) u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // a core reset alone also restarts this half of both loops, so that
  // neither toggle is left a step ahead of its partner.
  assign loop_rst_n = rst_n & core_running;

  // registers
  logic [10:0] control;
  logic [97:0] shadow;
  logic        ours;
  logic [31:0] read_value;

  assign ours = ring_in_valid & (ring_in_node == 5'd0);

  // control register
  // Bit 1 is the pending counter clear. A write of 0 leaves it alone, and
  // the copy that carries it to the core drops it.
  logic control_write;
  logic cfg_launch;

  assign control_write = ours & ring_in_write & (ring_in_addr == REG_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
    end else begin
      if (control_write) begin
        control[10:3] <= ring_in_data[15:8];
        control[2] <= ring_in_data[2];
        control[0] <= ring_in_data[0];
      end
      control[1] <= (control[1] & ~cfg_launch) | (control_write & ring_in_data[1]);
    end
  end

  always_comb begin
    case (ring_in_addr)
      REG_CONTROL: read_value = {16'd0, control[10:3], 5'd0, control[2], 1'b0, control[0]};
      REG_STATUS: read_value = {30'd0, shadow[97:96]};
      REG_HIT: read_value = shadow[31:0];
      REG_MISS: read_value = shadow[63:32];
      REG_CONFLICT: read_value = shadow[95:64];
      default: read_value = 32'd0;
    endcase
  end

  // packet register
  // a packet passes on one ring cycle after it arrives, so the inputs go
  // through the decode above in the half cycle that the ring budget leaves
  logic out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node <= ring_in_node - 5'd1;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= (ours && !ring_in_write) ? read_value : ring_in_data;
  end

  assign ring_out_valid = out_valid & rst_async_n;

  // configuration to the core
  logic [10:0] cfg_hold;

  assign cfg_launch = loop_rst_n & (cfg_req == cfg_ack_sync);

  always_ff @(posedge clk) begin
    if (!loop_rst_n) begin
      cfg_req <= 1'b0;
      cfg_hold <= CONTROL_RESET;
    end else if (cfg_launch) begin
      cfg_req <= ~cfg_req;
      cfg_hold <= control;
    end
  end

  assign cfg_data = {16'd0, cfg_hold[10:3], 5'd0, cfg_hold[2:0]};

  // counter shadows from the core
  logic snap_capture;

  assign snap_capture = loop_rst_n & (snap_req_sync ^ snap_ack);

  always_ff @(posedge clk) begin
    if (!loop_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (snap_capture) begin
      shadow <= snap_data;
    end
  end

endmodule
