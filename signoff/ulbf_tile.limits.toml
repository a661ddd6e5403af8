# Combiner tile, hardened once and placed eight times: limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells of one tile
cells = 52000

[limits]
# The tile's share of the 2.4% rail budget at the workload's power (3% at 1.25 times peak)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at the specification's 58% utilization, set at RTL freeze: 6,462 um2 of cells
# in the routed tile give 11,141 um2
[[goal]]
figure = "die_area_um2"
max = 11200
