# Fennec-L2S 1 GHz grade sign-off limits, from the specification
# The grade serves 16 Gb/s channels: 16 pins fill 32 bytes per cycle at 1,000 MHz.
# It keeps the 800 MHz block's function, outline, pins, port shares and uncertainties.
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

# the same energy per access as the 800 MHz block, at 1.25 times the access rate
[power.macro_mw]
fakeram7_256x256 = 7.5
fakeram7_64x256 = 3.75
fakeregfile_64x64 = 1.25

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs, one core period

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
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

# crossbar request and response ports, 65% of the period outside
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# memory-side ports, 40% of the period outside
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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

# release 1.0's outline, 341.77 x 215.19 um = 73,545 um2, so the chip can place either grade in the same spot
[[goal]]
figure = "die_area_um2"
max = 73600
