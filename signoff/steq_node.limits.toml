# Akimiski-STEQ node top (always-on domain): limits of the block implementation specification
kind = "block"
kit = "asap7"

# Planned size of this level alone, about 16,000 cells, taken twice as a ceiling
cells = 32000

# Static drop of 3% per rail at 1.25 times full-rate power is 2.4% at full-rate power.
# The top and the partitions share it, 1.9% here and 0.5% in each partition. The split
# was 1.6% and 0.8% until the routed partition read 0.34% on VDD and 0.38% on VSS.
[limits]
ir_drop_pct = 1.9

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static drop at full-rate adaptation (every antenna, user and lane busy): the
# workload's window of full-rate passes alone, which the workload marks by these two figures
[power]
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"

# SRAM power as the specification takes it
[power.macro_mw]
fakeram_256x64 = 1.2

# Core clock 1.0625 GHz, scan shift 100 MHz, test clock 25 MHz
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

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.030]

# Samples from the adjacent front end
[[timing.port]]
name = ["sample_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.376]

# Partial-sum links, through the chain transceivers at the die edge
[[timing.port]]
name = ["psum_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# Error links, through the chain transceivers at the die edge
[[timing.port]]
name = ["err_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Every other port and mode, drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput at one MAC lane, from the sustained workload
[[goal]]
figure = "bench_msps_per_antenna"
min = 16.6

# Latency without contention, over every bench run
[[goal]]
figure = "bench_max_psum_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_err_latency_cycles"
max = 3

# Outline at RTL freeze: four partitions at 56% utilization, 10 um channels and
# ring, and the north strip (352.3 x 352.4 um)
[[goal]]
figure = "die_area_um2"
max = 125000
