kind = "block"
kit = "asap7"

# planned 18,000 cells at the top level itself; a ceiling of twice that
cells = 36000

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# core clock as the scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress and match streams, with the parser and delta encoder abutting
[[timing.port]]
name = ["s_axis_*", "match_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
load_ff = 4.0

# link to the DRAM-resident index
[[timing.port]]
name = ["dix_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 10.0

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10.0

# drivers and loads of every other port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# 2% of the 3% static drop; each bank has the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained ingress rate of the workload run
[[goal]]
figure = "bench_bytes_per_cycle"
min = 16.0

# outline of RTL freeze, 301.428 x 452.250 um
[[goal]]
figure = "die_area_um2"
max = 136321.0
