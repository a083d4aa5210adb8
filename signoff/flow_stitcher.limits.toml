# RoCE flow stitcher, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # the estimate of 48,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_delay_ns = 0.4                 # Gray pointers and every other crossing, clock latency ignored

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118                # 1.0625 GHz
uncertainty_ns = [0.008, 0.02824]  # 3% of the period

[[timing.clock]]
name = ["tapa_fclk", "tapb_fclk"]
modes = ["func"]
period_ns = 1.59984                # 625 MHz + 100 ppm
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# CLOCKS, SCAN SHIFT

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # all four clocks at 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS, EVERY MODE

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["tapa_lane_*", "tapb_lane_*"]
modes = ["func"]
input_ns = [0.2, 1.4]              # valid 200 ps either side of the forwarded edge
against = "pin"                    # the forwarded tree's insertion delay is inside the window

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["rec_data", "rec_valid"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# PORTS, SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# LAYOUT

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN

[[goal]]
figure = "bench_drain_rate_milli"  # records per 1000 core cycles while both reorder buffers drain a backlog
min = 590

[[goal]]
figure = "bench_dropped_descriptors"   # both taps at full rate
max = 0

[[goal]]
figure = "bench_latency_cycles"    # merge output to record at the pins, largest without backpressure
max = 11

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"    # 241.38 x 160.92 um, 3:2, 52% starting utilization from the frozen netlist
max = 38843
