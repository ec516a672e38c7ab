Node closure build with port clocks and channel ties
====================================================

The node was built four times this session from the partition of
``part_closure2`` (``make eco-node`` at 8 threads). The first build
(``node_closure2``) served for diagnosis. The next two stopped in global
routing, and the last one (``node_closure4``) is the one signed off here.

Clocks
------

On ``node_closure2``'s clock tree, with placement estimates at SS, the 276
registers on port paths of ``clk`` arrived between 532.8 and 660.7 ps (mean
578.8 ps), against 5% of the period (47 ps) about the mean. Late were the
sample registers in the south ring and the link's input registers in the
strip, early two sample registers by the east-west channel. The 102 ps
clock slew of ``node_closure`` came from registers that the tree builder
had left on its level-5 nets, or behind the wire buffers of its own net
repair, at the far end of up to 90 um of trunk::

    TRUNK clknet_5_8_0_clk sample_data_late\\[9\\]$_DFF_P_/CLK
    TRUNK net7686 sample_data_late\\[84\\]$_DFF_P_/CLK    (behind max_length7686)

``flow/steq_node/cts.tcl`` now moves every register on a trunk net to the
nearest leaf, and ``flow/steq_node/port_clocks.tcl`` brings each port
register within 25 ps of the port registers' mean arrival, a late one by
moving it to a leaf within 30 um whose arrival is nearer the mean, an early
one by a BUFx4 in front of its clock pin, where the paths that the move
shortens keep 40 ps. It runs twice after the tree and once more in the ECO
on the extracted parasitics::

    [INFO FLW-0957] 6 registers moved from the trunk to a leaf
    [INFO FLW-0960] 276 port registers on clk, clock arrival 410.2 to 465.0 ps, mean 448.7 ps
    [INFO FLW-0964] 0 port registers moved to another leaf, 25 delayed
    [INFO FLW-0960] 276 port registers on clk, clock arrival 415.3 to 465.0 ps, mean 451.2 ps

Repair buffers of the ECO
-------------------------

After ``node_closure2``'s ECO, ``u_part1/tap_wr_antenna[1]`` read 292 ps of
slew at SS against 150 ps, though it met its limit before the ECO. The
ECO's ``repair_design`` had put a BUFx2 (``wire10361``) on a point over
``u_part3``, and moving it off the partition left it 120 um of wire from
the pin. The ECO now moves its repair buffers off the partitions at once
and repairs again on what the move left.

Global routing
--------------

``node_closure3`` and the first run of ``node_closure4`` stopped in global
routing with 2 overflows on M6, each a net stepping sideways into
``u_part2`` at its east edge to reach its open M7, because the centre
channel's M7 had run short. The M7 closure at the partitions' east and west
edges took two GCell columns an edge. It now takes only the column that
straddles the edge, and global routing ended with no overflow. Neither
taking the 1 um corner extension of review finding L18 back, nor routing
without timing-driven nets, had removed the overflows (review G6).
Detailed routing left no marker after its passes (7,085, 894, 594, 5, 0).

The ECO's first detailed route stopped with DRT-1231 on
``u_store.buffer_addr[7]/SI``, a pin that the ECO had not touched, as new
cells crowded its access. The ECO now reroutes every net within 3 um of
such a cell and routes again, up to four times.

Grid
----

The floorplan carries the centre-channel ``VDD`` ties of
``ir_channel_ties.rst`` (FLW-0977, 14 tracks, FLW-0969, join from 171.196
to 172.476 um). The bump sources written from it equal the committed ones
(``make power-sources``).
