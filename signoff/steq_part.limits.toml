# Akimiski-STEQ filter partition (switched domain): limits of the block implementation specification
kind = "block"
kit = "asap7"

# Planned size of one partition, about 29,000 cells, taken twice as a ceiling
cells = 58000

# A partition's share of the 2.4% static drop at full-rate power (3% at 1.25 times it)
[limits]
ir_drop_pct = 0.5

# Signals and power on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and static drop at full-rate adaptation (every antenna, user and lane busy): the
# workload's window of full-rate passes alone, which the workload marks by these two figures
[power]
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"

# SRAM power as the specification takes it
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeram7_256x32 = 0.8

# Core clock 1.0625 GHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: cells and the six SRAMs at 56% utilization (161.5 x 141.8 um)
[[goal]]
figure = "die_area_um2"
max = 23100
