Partition, first global route
=============================

Global routing of the clock-tree database of ``part_cts_first`` on M2 to M6,
with the flow's own repair on global-route parasitics at both corners and
antenna repair after it. Routing itself is easy: 17.9% of the resources in
use, no overflow left after the router's extra iterations, and M2 the fullest
layer at 32.5%. ASAP7 has no antenna rules and no diode cell, so the antenna
step found nothing and could place nothing (GRT-0246).

Setup is what remains. On global-route parasitics the slow corner started at
-68.6 ps, worst on a scan-enable pin; ``repair_timing`` brought that to
-29.8 ps in 592 s and left 27 endpoints, and hold repair and the incremental
route ended the stage at -31.2 ps. The worst path is the same lane register
as after the tree (``coarse_q_3[19]``), which no move got below -27.8 ps: it
is logic depth, as listed in ``part_resize_final``, not wire.

::

    Total          2412790        431658           17.89%             0 /  0 /  0
    [INFO RSZ-0094] Found 1424 endpoints with setup violations.
    [INFO RSZ-0051] Resized 993 instances: 204 up, 0 up match, 0 down, 789 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 213 hold buffers.
    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    g_lane[0].u_lane.coarse_q_3[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1169.27 1200.48  -31.21 (VIOLATED)
    u_taps.g_memory[0].u_taps.u_macro/addr_in[0] (fakeram_256x128)  238.30  248.30   10.00 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, final
   * - setup, slow
     - -2.7 ps
     - -68.6 ps
     - -31.2 ps
   * - setup TNS
     - -5.1 ps
     - -26,548 ps
     - -365.3 ps
   * - setup, fast
     - +137.8 ps
     -
     - +94.9 ps
   * - hold, slow / fast
     - +24.3 / +10.0 ps
     -
     - +29.4 / +10.0 ps
   * - overflow
     -
     - 0
     - 0
   * - cells (with taps)
     - 57,121
     -
     - 57,693
   * - area
     - 12,705 um2
     -
     - 12,759 um2
   * - SLVT share of logic cells
     - 10.9%
     -
     - 12.2%

The stage took 22 minutes on 6 threads, 6.5 of them in pin access and 10 in
timing repair. Detailed routing was started from this database, since nothing
overflows and the slow corner misses by about 3% of the period. Not checked:
slack on extracted parasitics, and whether the five paths of
``part_resize_final`` are all among the 27 failing endpoints.
