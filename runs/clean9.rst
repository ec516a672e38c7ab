Release 1.2 (run clean9)
========================

Run ``clean9`` is a fresh clone of the repository with an empty ``build/``,
in which ``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record`` ran six
times, each at the commit then checked out (``git pull`` between makes).
The stage stamps hash each stage's inputs by content, so a later make
rebuilt only the stages whose inputs had changed. The partition's base flow
(synthesis to its routed database) ran once, in the first make, and every
later make found it up to date. Only the partition's ECO and what follows it
ran again.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 64

   * - make
     - commit
     - time (UTC)
     - what ran and what it gave
   * - 1
     - ``30d6f06``
     - 06:57 to 08:21
     - The partition from the sources to its routed database. Its ECO's
       first closing pass found setup at -30.71 ps, and its setup repair
       stopped with RSZ-0074 (design review C17). The stage still wrote its
       stamp, and the make went on to the node on the views of the
       unrepaired partition (C16). Stopped by hand during the node's global
       route.
   * - 2
     - ``d2efa5d``
     - 08:28 to 09:03
     - The ECO again. No RSZ-0074; the closing passes read -19.40, -8.68
       and -10.82 ps, and the stage stopped with FLW-0974 after three
       passes. The make stopped with it (``eco ... failed``).
   * - 3
     - ``6a3a10e``
     - 09:04 to 09:36
     - Threshold swaps kept in place, up to five passes: -19.19, -7.39,
       -10.18 ps. Stopped by hand.
   * - 4
     - ``3fe46fe``
     - 09:36 to 10:01
     - No pin swaps in the closing passes: -0.08, then -0.15 ps, where
       threshold swaps alone found nothing more (C18). Stopped by hand.
   * - 5
     - ``46e4fc7``
     - 10:01 to 10:02
     - Late clocks in the closing passes. Stopped after a minute for the
       next commit, which changed only the Makefile.
   * - 6
     - ``5c60316``
     - from 10:02
     - The partition's ECO closed in two passes; its views and sign-off
       (``SIGNOFF PASS``) ran beside the node's build. The node from
       synthesis to its ECO, which closed in two passes, then the node's
       sign-off, which failed its clocks check (below), and the own
       checks.

Partition ECO
-------------

The sixth make's partition ECO delayed the clocks of six short registers by
nine ``BUFx4`` (two each on ``term_q_2[33]``, ``[30]`` and ``[32]`` of
``g_lane[0].u_lane``), then sized or added 240 cells and kept 16 threshold
swaps in place, and routed 462 nets again. Its closing passes (flow view,
with the 10 ps input hold margin)::

    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup -0.08 ps, hold 21.52 ps
    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 155.70 ps, hold 5.14 ps
    [INFO FLW-0995] g_lane[0].u_lane.term_q_2[33]$_DFF_P_: setup -0.1 ps, hold 32.8 ps, launched paths 607.7 ps, clock delayed by clkbuf_skew_9
    [INFO FLW-0990] 4 cells new or resized, 61 threshold swaps kept in place
    [INFO FLW-0970] pass 2, flow mode (func, shift and mbist paths), slow: setup 6.01 ps, hold 21.51 ps
    [INFO FLW-0970] pass 2, flow mode (func, shift and mbist paths), fast: setup 155.70 ps, hold 1.34 ps
    [INFO FLW-0972] pass 2: no violation left

The worst paths are the lane's ``term_q_2`` registers, whose logic is about
930 ps, as in every release. The partition's routed database before the ECO
read -41.89 ps here, against the few ps of release 1.1's; release 1.2 adds
163 flops a partition (the sample queue), and placement moved. Hold at FF
came out at +1.3 ps, 7.7 ps below release 1.1's. Between passes 1 and 2,
whose only new cells were the third late-clock buffer and three resized
cells, the flow view's FF hold fell from 5.14 to 1.34 ps; its endpoint was
not traced.

Earlier makes, for the record of what the closing passes did:

.. list-table::
   :header-rows: 1

   * - make
     - main repair's estimate
     - pass 1
     - pass 2
     - pass 3
   * - 1
     - +4.5 ps
     - -30.71 ps, RSZ-0074
     -
     -
   * - 2
     - +11.9 ps
     - -19.40 ps
     - -8.68 ps
     - -10.82 ps, FLW-0974
   * - 3
     - +11.9 ps
     - -19.19 ps
     - -7.39 ps
     - -10.18 ps, stopped
   * - 4
     - +14.6 ps
     - -0.08 ps
     - -0.15 ps, stopped
     -
   * - 6
     - +14.6 ps
     - -0.08 ps
     - +6.01 ps
     -

Node
----

The node was built on the views of the repaired partition. Before its ECO
the routed node read -65.20 ps of setup in the flow view, whose SDC leaves
``scan_en`` free, and six slew misses on partition inputs. After the ECO's
repair the worst flow-view endpoint was a scan-enable pin
(``edge_psum_data[48]/SE``), which no sign-off mode times. Its closing passes::

    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup -4.84 ps, hold 26.82 ps
    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 169.59 ps, hold 8.27 ps
    [INFO FLW-0970] pass 2, flow mode (func, shift and mbist paths), slow: setup 6.07 ps, hold 26.82 ps
    [INFO FLW-0970] pass 2, flow mode (func, shift and mbist paths), fast: setup 169.59 ps, hold 8.27 ps
    [INFO FLW-0972] pass 2: no violation left

Sign-off
--------

The sixth make's sign-off runs, and the partition's release run at the same
commit in the same clone::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL steq_node (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS steq_part (--release): 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No release run was made for the node.

The node's one failure::

    FAIL  clocks       21 of 24 items passed, 490 s
            fail slew/func/TT: 97.6 ps (at most 60), sample_data_late[27]$_DFF_P_/CLK; 1 of 4017 pins over
            fail slew/shift/TT: 97.6 ps (at most 60), sample_data_late[27]$_DFF_P_/CLK; 1 of 4017 pins over
            fail slew/mbist/TT: 97.6 ps (at most 60), sample_data_late[27]$_DFF_P_/CLK; 1 of 4017 pins over

``sample_data_late[27]`` and ``sample_data_late[21]`` sit on ``net7838``,
which also drives four leaf buffers (``clkbuf_leaf_349_clk``,
``_350``, ``_351`` and ``_353``) and the repeater ``wire7839``, and spans about 130 um.
The net and the repeater are already in the node's database after its
clock-tree step (``4_cts.odb``), so the ECO did not make them. Commit ``d718ee4`` gives each register on a clock net that also drives leaf
buffers a buffer of its own in the node's ECO (design review C19). A seventh
make at that commit reran the node's ECO, both sign-off runs and the own
checks; its node ECO logged the two registers::

    [INFO FLW-0964] sample_data_late\[27\]$_DFF_P_: on net7838 with 4 leaf buffers, clocked through clkbuf_trunk_0
    [INFO FLW-0964] sample_data_late\[21\]$_DFF_P_: on net7838 with 4 leaf buffers, clocked through clkbuf_trunk_1

Its node ECO closed in two passes (pass 1 -4.85 ps, pass 2 +6.03 ps at SS,
+8.42 ps of hold at FF), and both sign-off runs passed::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS steq_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  clocks       24 of 24 items passed, 244 s

The node's release run at the same commit, in the same clone and after the
seventh make, also passed::

    SIGNOFF PASS steq_node (--release): 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Node figures of the seventh make: setup +32.2 ps, hold +2.9 ps, 187.33 mW,
drop ``VDD`` 1.83%, ``VDD_SW`` 1.23%, ``VSS`` 1.42%. Its own checks and views
had not finished when the make was stopped,
and ``runs/signoff.csv`` holds the figures its ``--record`` wrote. The new message shares its id, FLW-0964, with the
port-clock step's summary line.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - node
   * - setup (worst, SS)
     - +6.0 ps
     - +31.9 ps
   * - hold (worst, FF)
     - +1.3 ps
     - +2.9 ps
   * - power over the full-rate window (estimate)
     - 42.37 mW (goal at most 45.0)
     - 187.32 mW (goal at most 200.0)
   * - static drop
     - 0.45% (3.12 mV)
     - ``VDD`` 1.83%, ``VDD_SW`` 1.23%, ``VSS`` 1.42%
   * - line and branch coverage
     - 99.2%, 98.9%
     - 98.3%, 96.4%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - placed cells, cell area
     - 57,984, 7,733.1 um2
     - 24,258, 3,616.0 um2

Setup and hold are the same in ``func`` and ``mbist``; in ``shift`` setup is
+4.55 ns at SS in the partition. The node's ``VDD`` drop, 1.83% against
1.43% over the whole run in release 1.1, is the figure closest to its limit.

Every figure that passes through an SRAM rests on the fakerams'
typical-only views and is an estimate.

Own checks
----------

From the sixth make (``power_down`` was still running when this record was
written)::

    ok   SLVT share of steq_part: 7136 of 57984 cells, 12.3% (at most 35%)
    ok   SLVT share of steq_node: 3574 of 24258 cells, 14.7% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL utilization 58.9%, target 56% within 2 points
    FAIL cells as placed: 24258 in the top and 57984 in each partition, 256194 (132,000 within 10%)
    ok   drop along the channel straps: 1.808% of 0.7 V (at most 1.9%)
    check_targets: FAIL, 2 targets missed
    FLAT func SS setup 6.0 ps tns 0.0 ps hold 18.1 ps tns 0.0 ps
    FLAT func FF setup 205.6 ps tns 0.0 ps hold 1.3 ps tns 0.0 ps
    flat_timing: PASS, 3 modes at SS and FF
    scan_shift: part PASS, 4 chains, 1744 to 1745 flops, 2001 cycles
    scan_shift: node PASS, 2 chains, 1957 to 1957 flops, 11697 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios
    TOP DROP VDD     12.79 mV  1.83% (within 1.9%) at (178.173, 245.970) um, FILLER_906_3279, current 25.5 mA
    TOP DROP VDD_SW   7.69 mV  1.10% (within 1.9%) at (11.744, 298.209) um, landing 16 of u_part2 (VDD, VDD_SW), current 242.1 mA
    TOP DROP VSS      9.64 mV  1.38% (within 1.9%) at (178.632, 247.320) um, clkbuf_5_14_0_clk, current 267.6 mA
    TOP DROP PASS

The partition's floorplan check fails on the same utilization item. The two
misses, utilization and the total cell count, are listed in the README.
The power-down run on the final netlists and the UPF check had not
finished, and the hand-off views had not run, when this record was written;
their results are not recorded here.
