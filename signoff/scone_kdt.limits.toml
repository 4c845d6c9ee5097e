# Scone-KDT: the specification's limits for the flat block and its leakage-recovery ECO

kind = "block"
kit = "asap7"

# Planned size: twice the hand-off estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Estimates, since the SRAM models carry no power: 4.0 mW per 256x128 and 1.5 mW per 256x32
# macro; a 256x64 macro takes 2.33 mW, the line through those two estimates at 64 bits.
# Release 4.0 holds no 256x128 macro, so only its own memories are listed.
macro_mw = { fakeram7_256x32 = 1.5, fakeram_256x64 = 2.33 }

# Clocks: the first entry that matches a clock binds, so mode entries come first.
# The core clock is the 1.25 GHz speed grade (1.125 GHz up to release 1.1).
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained workload at six active contexts
[[goal]]
figure = "bench_cycles_per_visit"
max = 0.8

# Outline frozen with the RTL from the 53% start utilization of the L:
# 243.972 x 152.550 um, counted as its bounding box
[[goal]]
figure = "die_area_um2"
max = 37218
