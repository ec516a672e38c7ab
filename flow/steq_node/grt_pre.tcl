# Before global routing
# OpenROAD's global router extends a hardened block's obstructions to the
# top routing layer when they end one layer below it (GlobalRouter's
# extendObstructions). The partition's abstract blocks M1 to M6, so with M7
# as the top layer the router took M7 as closed over all four partitions,
# and nets from the strip to the south partitions overflowed on M3 and M5
# over the north ones (run node_route). Global routing therefore runs with
# M8 as its top layer at zero capacity: M7 keeps its tracks over the
# partitions, and no signal is given M8, which stays for power. grt.tcl sets
# M7 back as the top layer before detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8

# With the platform's 0.25 on M2 to M7, the router ended its 30 extra
# iterations with 17 overflows on M6 (run node_route, fourth section): nets
# from the strip to the south partitions' pins beside the centre channel
# stepped sideways into a north partition, where no horizontal layer is
# open. 0.15 served until the partitions' inputs got a slew limit of 150 ps
# and placement about 1,400 more buffers, many in the centre channel. It
# then ended with 63 overflows in GCells on the north partitions' inner
# edges, 0.10 with two, and 0.05 with none after two iterations, at 7.9% of
# the resources used (run node_grid).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment M8 1.0

