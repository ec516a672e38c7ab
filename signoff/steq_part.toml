# Filter partition, hardened once and placed four times
include = ["signoff/steq_part.limits.toml", "signoff/steq_part_sources.toml"]
design = "designs/steq_part.json"

[files]
synth = "build/flow/steq_part/results/asap7/steq_part/base/1_2_yosys.v"
odb = "build/flow/steq_part/results/asap7/steq_part/eco/6_final.odb"
gds = "build/flow/steq_part/results/asap7/steq_part/eco/6_final.gds"

# The platform ships no GDS for its fakerams, and only a typical Liberty view.

# Power over the workload's full-rate window. Release 1.1's routed partition
# draws 41.33 mW there (34.69 mW over the whole run); the goal leaves about 9%
# for release 1.2's sample queue and layout spread.
[[goal]]
figure = "power_mw"
max = 45.0

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"

[[mode]]
name = "func"
sdc = ["flow/sdc/steq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/steq_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/steq_part_mbist.sdc"]

# Port budgets of the partition's own choosing. Both sides of every port are
# registered, and the node and the partition take half of the period each.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched in placement"
