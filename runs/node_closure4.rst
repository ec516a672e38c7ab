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

Sign-off before the ECO
-----------------------

The ECO ran again after the access retry was added, and a change to a
comment in ``grt_pre.tcl`` made that make run start again from global
routing. While it ran, sign-off's timing and layout checks were run on the
routed node before its ECO (``signoff run signoff/steq_node.toml --only
ir,clocks,electrical,slack -j 6``)::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row steq_node:electrical: remove the row
    FAIL  slack        57 of 63 items passed
          fail hold/func/FF: -0.012601 ns (at least 0), psum_in_valid to u_comb.in_valid$_DFF_P_/D; 14 of 8713 endpoints miss
    FAIL  clocks       24 of 25 items passed
          fail pending/*: nothing fails under the pending row steq_node:clocks: remove the row
    OPEN  ir           1 of 3 items passed
          fail drop/VDD: 2.026 % (at most 1.9), 14.2 mV at clkbuf_5_10_0_clk (178.632, 108.27)
          fail drop/VSS: 2.5644 % (at most 1.9), 18 mV at u_part1 (262.071, 78.837)
    figures: period_ns=0.941 setup_slack_ns=0.004037 hold_slack_ns=-0.012601

Clocks and electrical pass before the ECO. The hold misses at FF are the
ECO's to repair, as in every build. The ``VDD`` drop fell from 2.14% to
2.03%, far less than the 24% of the study, and is still over the top's
1.9%. The ``VSS`` drop at the partitions' single load points reads 2.56%.
The 1.20% of ``node_closure`` was read without the partitions' current:
that run's power was 20.8 mW, against 222 mW here, and its ``VDD_SW`` read
0.00%, because its partition run had failed. The ``VSS`` shapes of the
floorplan are the same in number on every layer as in ``node_closure2``
(300 on M9, 491 on M8, 116 on M7). Why ``VDD`` fell less than in the study
was not analysed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``node_closure`` (after ECO)
     - ``node_closure4`` (before ECO)
   * - port skew, clock slew at TT
     - 62 ps, 102 ps (fail)
     - pass
   * - electrical
     - 2 slew pins, 2 ports unbuffered
     - pass
   * - drop ``VDD``, ``VSS``
     - 2.14%, 1.20% (no partition current)
     - 2.03%, 2.56%
   * - setup, hold
     - +2.4 ps, +0.9 ps
     - +4.0 ps, -12.6 ps (no ECO yet)

Not done on this build at the time of writing: the ECO, the full sign-off
run after it, flat timing, the targets, the top drop, the netlist
simulations and ``make views``.

ECO
---

The ECO on the extracted parasitics read -6.85 ps of setup and -6.74 ps of
hold before it, found the port registers within their window (407.3 to
454.9 ps, mean 432.0 ps, no move), added 4 repair buffers (3 moved off the
partitions, the second repair had nothing left) and 172 hold buffers, and
routed 348 nets again. Detailed routing stopped with DRT-1231 on
``u_store.buffer_addr[7]/SI`` as in the first run, and the retry rerouted
the 198 nets within 3 um of that register. The detailed route that followed
started over on the whole design (7,593 markers in its first pass) and
stopped at 43, which the second pass on the 39 marked nets did not clear::

    [ERROR DRT-1231] Pin u_store.buffer_addr\[7\]$_DFFE_PP_/SI does not have access point
    [INFO FLW-0996] u_store.buffer_addr\[7\]$_DFFE_PP_ has a pin without access, 198 nets near it routed again
    [INFO DRT-0199]   Number of violations = 43.
    [INFO FLW-0994] 39 nets with violations after the ECO's routing, routed again

The 43 markers (18 shorts, 22 spacing, 3 end-of-line keep-outs, mostly
between an ECO buffer's net and a neighbour) lie between x 114.8 and
239.6 um, over the whole height. The flow's final report after the ECO
reads +4.73 ps of setup on its own extraction. The retry as written is not
a fix: the first ECO of ``node_closure2`` routed with no marker and no
DRT-1231, and the cause of the lost access point at that register was not
found.

Sign-off after the ECO
----------------------

``signoff run signoff/steq_node.toml --record -j 10`` on the ECO's
database, with the pending rows of clocks and electrical taken out after
the run before the ECO::

    FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 2 pins over; worst u_part1/tap_wr_antenna[1] 0.2053 ns (at most 0.15),
                             u_part0/tap_wr_antenna[1] 0.1594 ns (at most 0.15)
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    OPEN  ir           1 of 3 items passed
          fail drop/VDD: 1.9964 % (at most 1.9), 14 mV at clkbuf_5_10_0_clk (178.632, 108.27)
          fail drop/VSS: 2.5644 % (at most 1.9), 18 mV at u_part1 (262.071, 78.837)
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' at (171.84, 327.77) in steq_node, ...
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL steq_node (not signed off): 26 passed; failed: drc, electrical; open: ir

Setup is +10.4 ps and hold +0.1 ps at worst, port skew 24.0 ps, clock
slew 39.1 ps at TT, 222.0 mW on the workload. Sign-off's routing check
passes, though the ECO's own router report kept 43 markers. The M9 markers
are the 5.28 um joined ``VDD`` strap of the centre channel, which breaks the
2 um maximum width. The join has been taken out of the flow since, and the
node was not built again with that change. The slew at the two
``tap_wr_antenna[1]`` pins passed before the ECO.

Own checks on the final netlists: power-down, four-state, the UPF's names
and scan shift at both levels pass. ``scripts/check_targets.sh`` fails on
the cell count (238,442 against about 132,000) and the drop along the
channel straps (1.970% against 1.9%).

``scripts/top_drop.sh``, which spreads each partition's current over its 416
landings::

    TOP DROP VDD     13.21 mV  1.89% (within 1.9%) at (178.632, 108.270) um, clkbuf_5_10_0_clk
    TOP DROP VDD_SW   8.44 mV  1.21% (within 1.9%) at (11.744, 298.209) um, landing 15 of u_part2
    TOP DROP VSS      8.65 mV  1.24% (within 1.9%) at (178.632, 108.000) um, clkbuf_5_10_0_clk
    TOP DROP PASS

``scripts/flat_timing.sh``::

    FLAT func SS setup -11.6 ps tns -11.6 ps hold 26.8 ps tns 0.0 ps
    FLAT func FF setup 206.0 ps tns 0.0 ps hold -0.9 ps tns -0.9 ps
    flat_timing: FAIL, 5 of 6 sessions

The setup miss runs from ``u_regs.floor_value[31]`` into
``u_part1/pwr_floor_q[31]`` through three hold buffers at the partition's
input, which the node's sign-off times against the partition's view and
finds met. The hold miss is on ``psum_in_data[5]``, a port path. ``make
views`` was not run on this build.
