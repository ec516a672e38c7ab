# Node top, the always-on domain
include = ["signoff/steq_node.limits.toml", "signoff/steq_node_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/steq_node/results/asap7/steq_node/base/1_2_yosys.v"
odb = "build/flow/steq_node/results/asap7/steq_node/eco/6_final.odb"
gds = "build/flow/steq_node/results/asap7/steq_node/eco/6_final.gds"

# The platform ships no GDS for its fakerams, and only a typical Liberty view.

# Power over the workload's full-rate window: four partitions at 45.0 mW, the
# top's two SRAMs and its logic (12.3 mW over the whole run in release 1.1),
# with the top's share taken 1.3 times higher in the window
[[goal]]
figure = "power_mw"
max = 200.0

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
sdc = ["flow/sdc/steq_node_func.sdc", "flow/sdc/node_scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/steq_node_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/steq_node_mbist.sdc", "flow/sdc/node_scan_ports.sdc"]

# Asynchronous inputs
# Sign-off searches no crossing in shift mode, which only shifts the
# chains, so the reset synchronizer's stretch of a scan chain needs no entry
# of its own there (a shift-mode entry matched nothing and failed, run
# node_signoff_freeze).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside reset, asserted and released through the two-stage synchronizer of the core"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "power-good from the board regulator, taken into clk by the supply sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_tap.u_bridge.u_trst_sync.*"]
reason = "TAP reset seen on the clk side, where TAP requests are refused while it is low"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; TMS is held high while it is released, so the TAP stays in Test-Logic-Reset whatever tck does"

# TAP handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.read_toggle", "u_tap.bist_toggle"]
reason = "register-read and BIST-start requests from tck, sent as toggles"

[[crossing]]
scheme = "qualified"
from = ["u_tap.read_address"]
reason = "not reset by trst_n and written only by a REG_ADDR update, so held on the tck side until the read toggle has crossed, and sampled only on that toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_bridge.done_toggle"]
gated_by = ["u_tap.state"]
reason = "read-done toggle back into tck; its synchronizer is cleared while the TAP is in Test-Logic-Reset (u_tap.state), since tck may not run while trst_n is low"

[[crossing]]
scheme = "qualified"
from = ["u_tap.u_bridge.read_data_reg"]
reason = "held on the clk side from one read to the next, and copied on tck only on the done toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched in placement"

# Filter partition, hardened apart and placed four times
# Its views are written from the routed partition, one corner a session.
[[macro]]
name = "steq_part"
lef = "build/flow/views/steq_part.lef"
gds = "build/flow/steq_part/results/asap7/steq_part/eco/6_final.gds"
lib = { slow = "build/flow/views/steq_part_ss.lib", typical = "build/flow/views/steq_part_tt.lib", fast = "build/flow/views/steq_part_ff.lib" }
