# Sedge-IQM: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.9              # Gray pointer buses: every bit under 900 ps

# clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.241               # 805.66 MHz + 100 ppm
uncertainty_ns = [0.010, 0.035]

# ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# packet-buffer read bus, north in and south out
[[timing.port]]
name = "pbuf_in*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pbuf_out*"
modes = ["func"]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# fabric control lanes, each to its own rx clock
[[timing.port]]
name = "rx_lane*"
modes = ["func"]
input_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# credit requests to fabric transmit
[[timing.port]]
name = "creq_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# descriptors in and out, east edge
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_2048x39 = 5.0
fakeregfile_32x46 = 1.0
fakeram7_256x32 = 2.0

# sustained uniform traffic, 90% of one enqueue and one dequeue per two cycles
[[goal]]
figure = "bench_throughput_pct"
min = 90.0

# descriptor in to out, empty queue with positive balance, worst over the runs
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# outline, fixed at RTL freeze: 1.5 times as wide as tall at 53% starting
# utilization (422.820 x 281.880 um)
[[goal]]
figure = "die_area_um2"
min = 118600
max = 119200

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
