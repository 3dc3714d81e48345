# Coconut-BTR sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size as a ceiling. The first synthesis held 58,300 logic cells at the shortest accepted
# filter (13 taps), against an estimate of 31,000. Synthesis may hold 1.5 times this value, twice
# the corrected size.
cells = 77734

# Static IR drop inside the block. The requirements' 3% per rail is shared between the block and the chip,
# whose strap and pad drop adds to the block's; the plan gives the block 1% and the chip 2%.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# A crossing or an asynchronous input is bounded by one core clock period
max_delay_ns = 8.68

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Port budgets in functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "mon_in*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "mon_out*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Test ports that the functional SDC constrains
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Throughput, from the workload run
[[goal]]
figure = "bench_pass_cycles"
max = 4096

[[goal]]
figure = "bench_drain_cycles"
max = 4200

# Outline at 52% utilization. With the standard-cell area after routing of release 1.0 (1.59 mm2)
# and the macros (1.255 mm2) that is a core of 5.48 mm2 and a die of 2,895 x 1,930 um. A change
# that lowers the cell area re-derives the die at 52%: the lower bound admits cells down to about
# 1.40 mm2 (a die of about 5.21 mm2). The layout check holds the utilization itself to 52% within
# one point.
[[goal]]
figure = "die_area_um2"
min = 5.20e6
max = 5.70e6

# A 1.5:1 rectangle, long side east-west
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
