# After global routing

# Repair on global-route parasitics
# The flow's own repair is off for the node (SKIP_INCREMENTAL_REPAIR), since
# it legalizes its buffers where they were inserted, over the partitions.
source [file join [file dirname [info script]] legalize.tcl]
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
global_route -start_incremental
node_off_partitions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Further rounds
# Buffers that repair put over a partition were moved to its edge, as far
# as half a partition from where they were planned, so their nets are
# repaired again on the new routes, until no buffer lands on a partition or
# after three rounds.
set moved 1
set round 0
while {$moved > 0 && $round < 3} {
  incr round
  report_check_types -max_slew -max_capacitance -violators
  repair_design_helper
  repair_timing_helper
  global_route -start_incremental
  set moved [node_off_partitions]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
}
utl::info FLW 986 "$round further repair rounds, $moved cells moved off the partitions in the last"
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

# The guides use no M8 (grt_pre.tcl gave it no capacity); detailed routing
# gets M7 back as its top layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Slack at each corner
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_tns -digits 1
