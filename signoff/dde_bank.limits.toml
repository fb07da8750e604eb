kind = "block"
kit = "asap7"

# planned 21,000 cells; a ceiling of twice that
cells = 42000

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

# 1% of the 3% static drop; the top level has the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

# outline of RTL freeze, 111.888 x 94.500 um, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 10574.0
