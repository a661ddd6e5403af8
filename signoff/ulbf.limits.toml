# Top level of the uplink zero-forcing combiner: limits from the specification
kind = "block"
kit = "asap7"

# Twice the top's own planned size. The planned 17,000 cells were corrected to 103,000 after
# the first synthesis at LANES 4, the smallest accepted, where the weight formation, the
# estimate accumulator and the output FIFO take most. Tiles are counted at their level.
cells = 206000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power (static drop is linear in current).
# Shared between levels: 2.0% for the top from its bumps to the tile pins, 0.4% inside a tile.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Peak SRAM power from the specification, added to each instance
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# Core clock: 1.0 GHz in both functional modes, 100 MHz while shifting scan
[[timing.clock]]
name = "clk"
modes = ["func", "mute"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "mute", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Antenna streams, south over their tiles
[[timing.port]]
name = "ant*"
modes = ["func", "mute"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Channel estimates, south over the top
[[timing.port]]
name = "est_*"
modes = ["func", "mute"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Layer output to the fronthaul packetizer, north over the top
[[timing.port]]
name = "lyr_*"
modes = ["func", "mute"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB and its interrupt, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "mute"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "irq"
modes = ["func", "mute"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one subcarrier's eight layers every eight cycles
[[goal]]
figure = "bench_subcarrier_cycles"
max = 8.0

# Outline at the specification's utilization, set at RTL freeze: eight tile outlines at 58%
# (11,141 um2 each for the tile's 6,462 um2 of cells) and the top's 17,047 um2 of cells and
# 14,607 um2 of SRAMs at 54% over the die less the tiles (58,619 um2)
[[goal]]
figure = "die_area_um2"
max = 148000
