Partition, first clock tree at both corners
===========================================

The placed partition (scan chains stitched, -19.7 ps after ``repair_design``
at the slow corner) got its clock tree with the slow and fast corners loaded,
the SRAMs' typical views in both, and a hold margin of 10 ps. The tree is
BUFx12 only, its wires estimated on M5 (``set_wire_rc -clock -layer M5``), and
the six SRAM clock pins were taken off the clock net before the tree and put
on the nearest leaf net of the register tree after it. The SDC is then read
again with ``::clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival, and ``repair_timing`` and ``detailed_placement`` run
in the hook.

The stage's own report (``4_1_cts.json``: -142.1 ps setup, -308.5 ps hold)
predates the second reading of the SDC and says nothing; the figures below are
from the hook. Two first attempts stopped in the hook on Tcl errors of my own
(``xCenter`` on a ``dbBox``, ``report_worst_slack -corner``), before any
database was written.

::

    [INFO CTS-0010]  Clock net "clk" has 6825 sinks.
    [INFO CTS-0018]     Created 717 clock buffers.
    [INFO CTS-0102]  Path depth 5 - 6
    [INFO CTS-0207]  Dummy loads inserted 530
    [INFO FLW-0931] u_ring.g_ring\[0\].u_ring.u_macro clocked from clkbuf_leaf_607_clk, 40.8 um away
    [INFO RSZ-0094] Found 335 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1267 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1866 hold buffers.
    g_lane[0].u_lane.coarse_q_3[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1161.48 1164.18   -2.70 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - placed (3_5_place_dp)
     - tree, before repair
     - tree, after repair
   * - setup, slow
     - -19.6 ps (ideal clock)
     - -44.1 ps
     - -2.7 ps
   * - setup TNS
     - -177.7 ps
     - -3,081 ps
     - -5.1 ps
   * - setup, fast
     - +154.5 ps
     -
     - +137.8 ps
   * - hold, slow / fast
     - -3.0 / -8.5 ps (ideal clock)
     - 1,267 endpoints short
     - +24.3 / +10.0 ps
   * - cells (with taps)
     - 53,874
     - 55,121
     - 57,121
   * - area
     - 12,352 um2
     - 12,555 um2
     - 12,705 um2

Hold took 1,866 buffers (+1.1% area). Of their loads, 649 are scan inputs
(SI, free in the flow SDC), 216 SRAM pins and 81 flop D pins; the others are
gates and further hold buffers. One SRAM of the second column
(``g_ring[0]``) takes its clock 40.8 um from its leaf buffer, which shares it
with the sample buffer. Not checked here: clock skew and latency at each
corner against sign-off's limits, and the fast corner's XOR and XNOR arcs,
which OpenSTA reports as missing from the slow Liberty (STA-1111) when both
corners are loaded.
