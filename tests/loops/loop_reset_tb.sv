`timescale 1ns/1ps

module loop_reset_tb;

  fennec_l2s_tb bench ();

  // A half of the copy loops left running by the other domain's reset shows
  // nothing at the ports within the clock and reset rules, so its toggles are
  // read inside the slice.
  realtime core_reset_fall = -1.0;
  realtime ring_reset_fall = -1.0;
  int ring_half_checks = 0;
  int core_half_checks = 0;

  always @(negedge bench.rst_core_n)
    core_reset_fall = $realtime;

  always @(negedge bench.rst_ring_n)
    ring_reset_fall = $realtime;

  function automatic bit core_reset_held();
    return core_reset_fall >= 0.0 && $realtime - core_reset_fall > 3 * bench.RING_PERIOD;
  endfunction

  function automatic bit ring_reset_held();
    return ring_reset_fall >= 0.0 && $realtime - ring_reset_fall > 3 * bench.core_period;
  endfunction

  // ring node's half
  task automatic check_ring_half(string when);
    ring_half_checks++;
    if (bench.dut.u_ring_node.cfg_req !== 1'b0 || bench.dut.u_ring_node.snap_ack !== 1'b0)
      $error("rst_core_n held low for 3 clk_ring cycles must reset the ring node's half of the copy loops, %s: cfg_req %b snap_ack %b",
             when, bench.dut.u_ring_node.cfg_req, bench.dut.u_ring_node.snap_ack);
  endtask

  always @(posedge bench.clk_ring)
    if (!bench.rst_core_n && core_reset_held())
      check_ring_half($sformatf("at the clk_ring edge at %0.3f ns", $realtime));

  always @(posedge bench.rst_core_n)
    if (core_reset_held())
      check_ring_half("as rst_core_n rose");

  // core's half
  task automatic check_core_half(string when);
    core_half_checks++;
    if (bench.dut.u_counters.cfg_ack !== 1'b0 || bench.dut.u_counters.snap_req !== 1'b0)
      $error("rst_ring_n held low for 3 clk_core cycles must reset the core's half of the copy loops, %s: cfg_ack %b snap_req %b",
             when, bench.dut.u_counters.cfg_ack, bench.dut.u_counters.snap_req);
  endtask

  always @(posedge bench.clk_core)
    if (!bench.rst_ring_n && ring_reset_held())
      check_core_half($sformatf("at the clk_core edge at %0.3f ns", $realtime));

  always @(posedge bench.rst_ring_n)
    if (ring_reset_held())
      check_core_half("as rst_ring_n rose");

  // a run that did not check both halves fails
  final begin
    if (ring_half_checks > 0 && core_half_checks > 0)
      $display("loop reset: PASS (%0d checks of the ring node's half, %0d of the core's half)", ring_half_checks,
               core_half_checks);
    else
      $display("loop reset: FAIL (%0d checks of the ring node's half, %0d of the core's half)", ring_half_checks,
               core_half_checks);
  end

endmodule
