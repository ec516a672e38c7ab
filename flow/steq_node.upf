# Akimiski-STEQ node power intent
upf_version 2.1

# Supplies
# VDD_SW is switched off the die by the board regulator, so there is no
# power switch here.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# Domains
create_power_domain TOP -include_scope -supply {primary always_on}
create_power_domain PARTITIONS -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary switched}

# Isolation
# Every partition output is clamped to 0 on the top's side by the supply
# sequencer's isolation signal (high while isolated). The clamps are the
# RTL's steq_clamp instances, one for each output port of each partition, so
# the strategy names them and asks for no new cells.
set clamps {}
foreach partition {0 1 2 3} {
  foreach port {psum_valid psum_tag psum_data idle ready bist_fail bist_done scan_out} {
    lappend clamps [list u_clamp_${partition}_$port u_part$partition/$port]
  }
}
set_isolation partition_outputs -domain PARTITIONS -applies_to outputs \
  -clamp_value 0 -isolation_signal isolated -isolation_sense high \
  -isolation_supply always_on -location parent -instance $clamps

# No retention: taps come back as zeros and are reloaded by the host.
# No level shifters: both rails run at the same voltage.

# Supply states
add_port_state VDD -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}
create_pst node_states -supplies {VDD VDD_SW VSS}
add_pst_state running -pst node_states -state {on on ground}
add_pst_state muted -pst node_states -state {on off ground}
