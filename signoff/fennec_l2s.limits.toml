# Fennec-L2S sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[[corner]]
name = "SS"                    # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_64x256 = 3.0
fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs, one core period

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# crossbar request and response ports
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# memory-side ports
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# throughput on uniformly random banks, from the bench's workload run
[[goal]]
figure = "bench_hits_per_cycle"
min = 0.9

# hit latency without contention, request port to response port
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# outline at RTL freeze: 1.6:1 at 52% starting utilization gave a die of 74,660 um2
[[goal]]
figure = "die_area_um2"
max = 75500
