# Coconut-BTR revision B limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Port budgets of revision B in functional mode. The first entry that names a port binds, so this
# file stands ahead of the base revision's limits: the samples get 4.2 ns and the symbol outputs
# 4.4 ns, and sym_ready keeps the base revision's 3.3 ns as an input.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 4.4]

# At most 4% of the instances added or moved. The frozen check counts the netlist's cells, so
# fill and antenna diodes stay out of the added and moved cells; placed_cells counts every placed
# cell with signal pins, antenna diodes included (the kit has no tap cells).
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 4.0
