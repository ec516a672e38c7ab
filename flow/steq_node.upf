# Akimiski-STEQ node power intent
#
# Standard UPF 2.1 (IEEE 1801-2013) commands only, no Tcl variables, loops
# or substitutions, so that scripts/check_upf.sh can read every line. The
# scope is the node top, steq_node, and every design name below is relative
# to it. The names are the RTL's; scripts/check_upf.sh shows how each maps to
# the final netlists.
upf_version 2.1

# Supplies
# VDD feeds the always-on top (strip, channels and ring), VDD_SW the four
# partitions, and VSS both. The board regulator switches VDD_SW off the die,
# on the node's pwr_req, so there is no power switch here. In the layout each
# partition's VDD pin is on VDD_SW and its VSS pin on VSS
# (flow/steq_node/pdn.tcl), as the domain's primary supply below says.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# Domains
# TOP is steq_node itself with everything not in PARTITIONS; PARTITIONS holds
# the four hardened filter partitions (module steq_part).
create_power_domain TOP -include_scope -supply {primary always_on}
create_power_domain PARTITIONS -elements {u_part0 u_part1 u_part2 u_part3} \
  -supply {primary switched}

# Isolation
# Every output of every partition is clamped to 0 on the top's side, on VDD,
# by the supply sequencer's isolation signal isolated (high while isolated;
# held low while test_mode is high). The clamps are the RTL's steq_clamp
# instances, AND gates with the inverted signal, one instance for each output
# port of each partition, so the strategy names them with -instance and asks
# for no new cells. The partitions' inputs come from the always-on top and
# need no isolation.
set_isolation partition_outputs -domain PARTITIONS -applies_to outputs \
  -clamp_value 0 -isolation_signal isolated -isolation_sense high \
  -isolation_supply always_on -location parent \
  -instance { \
    {u_clamp_0_psum_valid u_part0/psum_valid} \
    {u_clamp_0_psum_tag u_part0/psum_tag} \
    {u_clamp_0_psum_data u_part0/psum_data} \
    {u_clamp_0_idle u_part0/idle} \
    {u_clamp_0_ready u_part0/ready} \
    {u_clamp_0_bist_fail u_part0/bist_fail} \
    {u_clamp_0_bist_done u_part0/bist_done} \
    {u_clamp_0_scan_out u_part0/scan_out} \
    {u_clamp_1_psum_valid u_part1/psum_valid} \
    {u_clamp_1_psum_tag u_part1/psum_tag} \
    {u_clamp_1_psum_data u_part1/psum_data} \
    {u_clamp_1_idle u_part1/idle} \
    {u_clamp_1_ready u_part1/ready} \
    {u_clamp_1_bist_fail u_part1/bist_fail} \
    {u_clamp_1_bist_done u_part1/bist_done} \
    {u_clamp_1_scan_out u_part1/scan_out} \
    {u_clamp_2_psum_valid u_part2/psum_valid} \
    {u_clamp_2_psum_tag u_part2/psum_tag} \
    {u_clamp_2_psum_data u_part2/psum_data} \
    {u_clamp_2_idle u_part2/idle} \
    {u_clamp_2_ready u_part2/ready} \
    {u_clamp_2_bist_fail u_part2/bist_fail} \
    {u_clamp_2_bist_done u_part2/bist_done} \
    {u_clamp_2_scan_out u_part2/scan_out} \
    {u_clamp_3_psum_valid u_part3/psum_valid} \
    {u_clamp_3_psum_tag u_part3/psum_tag} \
    {u_clamp_3_psum_data u_part3/psum_data} \
    {u_clamp_3_idle u_part3/idle} \
    {u_clamp_3_ready u_part3/ready} \
    {u_clamp_3_bist_fail u_part3/bist_fail} \
    {u_clamp_3_bist_done u_part3/bist_done} \
    {u_clamp_3_scan_out u_part3/scan_out} \
  }

# Retention and level shifting
# None. There is no set_retention: the taps come back as zeros after
# power-up and the host reloads them. There is no set_level_shifter: both
# rails run at 0.70 V.

# Supply states
# VDD and VSS are always on; VDD_SW is on or off. The node runs with the
# partitions on (running) or off (partitions_off); VDD_SW is never on while
# VDD is off.
add_port_state VDD -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}
create_pst node_states -supplies {VDD VDD_SW VSS}
add_pst_state running -pst node_states -state {on on ground}
add_pst_state partitions_off -pst node_states -state {on off ground}
