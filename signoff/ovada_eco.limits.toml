# Ovada-ALPG chip after a functional ECO on the released routed database: the specification's
# sign-off limits, the same as those of the released chip.
kind = "block"
kit = "ihp-sg13g2"

# The estimate is about 30,000 standard cells. Synthesis settings alone move the count by half,
# so the planned size here is twice the estimate, and the size check allows 1.5 times it.
cells = 60000

[limits]
# 2% at 1.25 times each mode's workload power is 1.6% at the workload's own power.
ir_drop_pct = 1.6
derate_percent = 5

# The layer stack is Metal1 to TopMetal2. Every signal pad reaches its bond pad on TopMetal2,
# so that is the top signal layer here; where core signals and clocks may run below it is the
# floorplan's rule, held by the project's own floorplan check.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Filled chip with seal ring.
[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks. Modes: func, mbist, shift, capture.
# In shift the tester drives clk_core at 100 MHz and each scan group clock runs at 25 MHz.
[[timing.clock]]
name = ["clk_grp*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Port budgets.
# Returned data against the receive clock in func and mbist; scan in on the same pins in shift and capture.
[[timing.port]]
name = ["rtn_data*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 4.5]

# Pattern outputs and fail status against the forwarded clock; scan out on pat_data in shift and capture.
[[timing.port]]
name = ["pat_addr*", "pat_data*", "pat_strobe*", "fail_flag"]
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 4.5]

# Configuration ring against ring_clk.
[[timing.port]]
name = ["ring_sdi", "ring_load"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_sdo"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

# Static control inputs and everything else: 5 ns in, 4.5 ns out; a 10 pF board load.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput: one vector and one fail-map update per core cycle, from the workload's FIGURE lines.
[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: a square die of 2,807.04 um, whose core less the 200 x 200 um
# keep-out is 53% filled by the frozen netlist's cells after scan insertion and the ten SRAMs.
[[goal]]
figure = "die_area_um2"
min = 7870000
max = 7890000
