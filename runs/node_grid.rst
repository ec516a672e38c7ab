Node with the VDD straps across the partitions
==============================================

The first full sign-off run on the routed node (``node_signoff_freeze``)
failed ir on every rail, electrical on 55 pins at SS, and flat timing on
scan paths across the boundary. This run rebuilt the node from its
floorplan with three changes, kept the partition (``part_freeze``) as it
was, and added an ECO stage on the routed node.

Supply sources
--------------

Sign-off takes a source point as a square one strap width wide. With one
point at each pad's centre, a 16 um pad fed its strap over 1.6 um. The
sources are now rows of points a strap width apart over the length that
the pad covers. On the same layout (``signoff run --only ir``, out folder
``ir_pad``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - rail
     - one point a pad (``node_signoff_freeze``)
     - rows of points (``ir_pad``)
   * - ``VDD``
     - 6.40%, 44.8 mV at the south end of the centre channel
     - 5.49%, 38.4 mV, same place
   * - ``VSS``
     - 5.76%
     - 3.43%
   * - ``VDD_SW``
     - 3.53%
     - 2.71%

Grid
----

``VDD`` power by instance from the same run puts 18.5 mW in the strip and
1.9 mW below it, mostly clock buffers and boundary registers in the
channels. The strip itself read 1.6% on average and 2.4% at worst. Below
it, a 10 um channel holds one 1.6 um ``VDD`` strap on M9 and a 0.544 um
strap on M7, about 0.19 ohm a um at the 0.4 ohm a square that sign-off
gives M7 to M9 (finding L5). M9 now holds three 2 um straps every 9.5 um,
the layer's widest (``MAXWIDTH 2.0``), and over the partitions the third
carries ``VDD`` from the strip to the middle channel and the ring. pdngen
refuses a net on a block's grid that the block has no pin of
(``PDN-0224``), so ``supplies_join.tcl`` draws those straps, and fills the
gaps at the partition edges as it does for ``VSS``. A first try with the
spacing of a third of the pitch (1.172 um) snapped to 1.2 um and widened
the top grid's pitch to 9.6 um, off the partitions' tracks, and 57 joins
were left open. The spacing is now rounded down to the track pitch.

::

    [INFO FLW-0984] 68 VDD straps on M9 across the partitions
    [INFO FLW-0980] 239 gaps in the VSS straps filled, 0 VDD shapes removed from them, 0 left open
    [INFO FLW-0980] 59 gaps in the VDD_SW straps filled, 143 VDD shapes removed from them, 3 left open
    [INFO FLW-0980] 136 gaps in the VDD straps filled, 0 VDD shapes removed from them, 0 left open

Partition input slews
---------------------

Flat timing's setup miss of 75.7 ps sat behind ``u_part0``'s scan input,
where a hold buffer took 325 ps on a slew near 1 ns. The partition's views
give each input one setup and one hold value and no slew limit, so the
node's repair had never looked at the slew on a partition pin. An ECO trial
on the old routed node, with a limit of 150 ps set on those pins, listed
them:

::

    Pin                                    Limit    Slew   Slack
    u_part1/tap_wr_index[6]               150.00 1111.66 -961.66 (VIOLATED)
    u_part0/tap_wr_index[6]               150.00 1108.97 -958.97 (VIOLATED)
    u_part0/tap_wr_index[1]               150.00 1093.73 -943.73 (VIOLATED)

The views now carry ``max_transition : 150`` on every data input
(``partition_views.tcl``, finding L6). Placement repair found 542 slew
violations and put in 1,377 buffers, many in the centre channel.

Global routing
--------------

With the layer adjustment of 0.15 the router ended its 30 extra iterations
with 63 overflows, each in a GCell on the inner edge of a north partition,
where the obstruction leaves no horizontal track (M6 55, M4 8). Letting it
end with congestion did not serve: the stock script's later estimate then
stops (``EST-0005``). Probes on the tree's database:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - adjustment on M2 to M7
     - overflow after the extra iterations
     - resources used
   * - 0.15
     - 63 (30 iterations)
     - 8.92%
   * - 0.10
     - 2 (30 iterations)
     - 8.38%
   * - 0.05
     - 0 (2 iterations)
     - 7.85%

The flow now uses 0.05. Its global route ended without overflow at 7.86%.
Repair on its parasitics put in 334 hold buffers and left setup +0.16 ps
(``u_part0/tap_wr_data[8]``) and hold +10.0 ps at the fast corner, 22,334
cells in the top.

Detailed routing
----------------

The first detailed route with the stock 64 passes brought the markers to 13
in five passes and then held 11 to 13. From the fourth pass on each took
about three minutes on one thread, so 64 would have taken over two more
hours. That run was stopped at its tenth pass, and the node's route stage
now stops after six (``NODE_ROUTE_PASSES`` in ``flow/Makefile.flow``). On 14
threads it took 50 minutes:

::

    [INFO DRT-0199]   Number of violations = 7154.
    [INFO DRT-0199]   Number of violations = 894.
    [INFO DRT-0199]   Number of violations = 588.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 11.

    violation type: Short
        srcs: inst:u_part2 net:net7096
        bbox = (170.9970, 216.3840) - (171.0700, 216.4160) on Layer M6

All 11 are shorts with ``u_part2``'s obstruction at its east edge
(x = 171.31 um): one net (``net7096``) with a via stack from M2 to M6 just
west of the edge, and six nets whose M6 wires reach up to 0.19 um into it.
Each is the output of a repair buffer that drives a partition input on that
edge. The old build had one such short (``edge_err_valid[0]``). They are
left for the ECO, which routes those nets again.

The flow's final report on its own extraction gives setup -67.05 ps (TNS
-161.9 ps) on the path from ``u_part0``'s ``scan_out[3]`` across the die to
the node's ``scan_out[3]`` port, in functional mode: the view gives 418 ps
from the partition's clock pin to that output, and the route to the north
edge takes about 380 ps against the port's budget of 40% of the period.
The chains shift only in shift mode, and with ``scan_en`` held at 0 the
scan ports carry nothing in the other two, so their setup checks are left
out of the func and mbist sign-off modes (``flow/sdc/node_scan_ports.sdc``);
their hold checks stay, and shift mode times them at 10 ns. That file is
read by sign-off and flat timing only, not by the flow.

ECO trial
---------

``flow/steq_node/eco.tcl`` ran on a copy of the old routed node (variant
``eco_try``), with the new views. Repair on its extraction found 246 slew
violations (the partition inputs above) and 101 hold endpoints, and changed
723 cells; 1,095 nets were to be routed again. The incremental global route
ran for 40 minutes in its maze stage without ending, with the old layer
adjustment of 0.15, and was stopped; with 5 congestion iterations it ended
at once. Detailed routing then began again over the whole die (7,610
markers after its first pass) and was stopped in its second pass, to free
the cores for this run. The stage has therefore not run to the end, and
``make signoff`` still signs off the node without it.

Sign-off
--------

``signoff run signoff/steq_node.toml --record`` on this node (``base``
variant, no ECO) with the sources of its floorplan ran in full in 42
minutes, drc included:

::

    PASS lock, design, placement, size, structure, equiv, grid, parasitics, corners, bench,
         macros, constrained, clocks, exceptions, sdc, coverage, gatesim, power, mutants, rtl, lvs
    PASS  drc          3 of 3 items passed, 2499 s
            note: the deck ran on 260 of the die's 1296 windows; --seed draws others
    OPEN  crossings    10 of 12 items passed
            fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part3.scan_in[3] (clk)
    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 84 pins over; worst u_part0/tap_wr_data[10] 0.5098 ns (at most 0.15)
    OPEN  slack        58 of 63 items passed
            fail setup/func/SS: -0.006471 ns, u_comb.in_data[46]$_DFF_P_/QN to u_comb.g_entry[14].entry_data_q[29]$_DFFE_PP_/D; 7 of 8685 endpoints miss
            fail hold/func/FF: -0.003921 ns, psum_in_data[14] to u_comb.in_data[14]$_SDFF_PP0_/D; 6 of 8699 endpoints miss
    OPEN  routing      5 of 10 items passed
            fail rules/Short/M6: 7 in .../routing/violations.txt: inst:u_part2 and net5981 at 171.250 268.560 um, ...
    OPEN  ir           0 of 3 items passed
            fail drop/VDD: 1.6426 % (at most 1.6), 11.5 mV at clkbuf_5_9_0_clk (179.442, 96.93)
            fail drop/VSS: 3.158 % (at most 1.6), 22.1 mV at u_part1 (261.816, 78.837)
            fail drop/VDD_SW: 2.5626 % (at most 1.6), 17.9 mV at u_part0 (90.528, 79.221)
    OPEN  levels       0 of 1 items passed (steq_part is OPEN, on its rtl row)
    SIGNOFF OPEN steq_node (not signed off): 23 passed; open: crossings, routing, ir, slack, electrical, levels

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``node_signoff_freeze``
     - ``node_grid``
   * - drop on ``VDD``, ``VSS``, ``VDD_SW``
     - 6.40%, 5.76%, 3.53%
     - 1.64%, 3.16%, 2.56%
   * - drop along the channel straps (own check)
     - 5.83%
     - 1.601%
   * - worst setup at SS
     - -30.2 ps (scan-out ports)
     - -6.5 ps (combiner, 7 endpoints)
   * - worst hold at FF
     - -5.5 ps (5 endpoints)
     - -3.9 ps (6 endpoints)
   * - slew
     - 55 pins over 320 ps
     - 84 pins over their limits, most partition inputs over 150 ps
   * - router markers
     - 1
     - 11
   * - flat timing, setup and hold
     - -75.7 ps, -6.5 ps
     - -6.5 ps, -11.2 ps
   * - cells in the top
     - 21,641
     - 22,334

The crossings failure came from this run's first ``node_scan_ports.sdc``,
which took the setup checks of the scan inputs out as well: sign-off then
took those inputs as asynchronous into the partitions. With only the scan
outputs left out, ``signoff run --only crossings,constrained,exceptions,sdc,slack``
(out folder ``node_scan_ports``) passes crossings, constrained, exceptions
and sdc, and gives the same slack. The drc check passed on the 260 windows
that it drew. ``VDD`` is 0.04 points over its share, at the south half of
the centre channel; ``VSS`` and ``VDD_SW`` are limited between the bumps
and the partitions' M6, which this run did not change and which is not yet
analysed.

Not done in this run: the ECO on the routed node, whose repair on the
extracted parasitics would take the slew, setup and hold misses and route
the 11 marked nets again; the power-down run still fails on the top chains'
``scan_out[17:16]`` (2,838 errors, the same count as before).
