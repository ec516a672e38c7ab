Both levels from an empty build folder
======================================

Two runs of ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty ``build/``, one after the other in the same folder.

``clean1`` started from an empty folder at commit ``a815640`` and took both
levels to GDS with their ECOs in 2 h 15 min (partition 01:23 to 02:31,
views 02:32, node 02:32 to 03:38). Three commits came into its clone
before the stages that read them had started: ``8bd1a38`` (the node's flow
constraints, read first by the node's synthesis at 02:32, and the flat
timing script), ``7b1a644`` and ``82e2ce0`` (the hand-off view script, and
the south-half M5 strap with 100 global-route iterations, read first by the
node's floorplan at 02:33). No partition input changed in any of them.

A sign-off of the node's ECO database with ``--only electrical`` then found
one pin over its slew limit (``u_part1/tap_wr_data[23]``, 155.1 ps against
150 ps), so ``clean1`` was stopped during the partition's sign-off. The
ECO's slew repair had put a BUFx6f on a net that a BUFx16f had driven within
the limit before; the new net had no parasitics during the repair
(EST-0027). ``flow/steq_node/eco.tcl`` now takes only BUFx12 and up for that
repair (commit ``b4157b3``).

``clean2`` is ``make signoff`` again in the same folder at ``b4157b3``, and
later ``5d6280c`` for the pending rows. Every stage up to the node's routed
database was up to date, since the stamps hash their inputs' content. The
node's ECO ran again (03:49 to 04:17), then sign-off of both levels, the
project's own checks and the views.

The global route of the node was deterministic across thread counts: the
same build at 6 threads in the working folder gave the same congestion
figures, ECO counts and slack before the ECO.

Sign-off
--------

::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN steq_node (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    OPEN  ir           2 of 3 items passed, 559 s
            fail drop/VSS: 2.5647 % (at most 1.9), 18 mV at u_part1 (262.071, 78.837)

.. list-table::
   :header-rows: 1

   * - figure
     - ``node_closure4``
     - ``clean2``
   * - node setup, SS
     - +10.4 ps
     - +19.7 ps
   * - node hold, FF
     - +0.1 ps
     - +0.3 ps
   * - pins over their slew limit
     - 3
     - 0
   * - drc (260 of 1,296 windows)
     - 8 markers, M9.W.5
     - none
   * - ``VDD`` drop
     - 2.00%
     - 1.63% (11.4 mV at ``clkbuf_3_3_0_clk``)
   * - ``VDD_SW`` drop
     - 1.80%
     - 1.80%
   * - ``VSS`` drop
     - 2.56%
     - 2.56% (at ``u_part1``'s load point)
   * - node power on the workload
     - 222.0 mW
     - 222.1 mW
   * - node die area
     - 124,341 um2
     - 124,341 um2 (goal at most 125,000)
   * - top cells
     - 22,758
     - 23,157

The partition's figures equal those of ``part_closure2`` (setup +15.0 ps,
hold +8.3 ps, drop 0.37%, 50.31 mW, 22,925 um2 against the goal of 23,100).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_targets.sh``
     - FAIL on the cell count alone (238,841 against about 132,000). SLVT
       14.1% and 16.6%, 26 SRAMs, drop along the channel straps 1.598%
       (was 1.970%).
   * - ``scripts/flat_timing.sh``
     - FAIL in 2 of 6 sessions: setup -3.5 ps at SS in func and mbist,
       ``scan_in[4]`` to ``u_part1/sample_data_q[7]`` (its SI pin), behind
       three of the partition's own hold buffers (179 ps). Hold +0.3 ps at
       FF and +11.5 ps at SS.
   * - ``scripts/scan_shift.sh``
     - PASS at both levels
   * - ``scripts/four_state.sh``
     - PASS in 5 of 5 scenarios
   * - ``scripts/power_down.sh``
     - PASS, 4 rail-off periods, 4,608 beats (``runs/power_down.rst``)
   * - ``scripts/check_upf.sh``
     - PASS, 21 commands, every name found
   * - ``scripts/top_drop.sh``
     - PASS with each partition's current spread over its 416 landings:
       ``VDD`` 1.52%, ``VDD_SW`` 1.21%, ``VSS`` 1.08%

The flat miss is the derate that the partition views leave out. The node's
flow gives the partition clock pins 25 ps more setup uncertainty for it
(commit ``8bd1a38``), which took the first flat miss from -11.6 to -3.5 ps,
but the node's repair did not reach that margin on this scan path
(-11.9 ps under the flow's constraints before the ECO, whose setup repair
only sizes cells). It stays in ``signoff/pending``.

Hand-off
--------

``make views`` then wrote the 49 hand-off files (``VIEWS PASS``), with the
partition's views equal to those the node was built on. Its drop summary
splits each rail between the top and the partition and scales it to 1.25
times the workload's power::

    IR VDD top 1.63% partition 0.00% total 1.63% at workload 2.03% at x1.25 limit 3.0% within
    IR VDD_SW top 1.80% partition 0.33% total 2.14% at workload 2.67% at x1.25 limit 3.0% within
    IR VSS top 2.56% partition 0.37% total 2.94% at workload 3.67% at x1.25 limit 3.0% over

The ``VSS`` line adds sign-off's single-point figure for the top to the
partition's own. With the top's share from ``scripts/top_drop.sh`` (1.08%)
it would be 1.45% at the workload and 1.81% at 1.25 times it.

``clean2`` took 1 h 42 min, from 03:49 to 05:31, and ``make signoff``
exited with an error, as it must while the node is open and two own checks
fail.

Not done in these runs: ``signoff run --release``, since the node is open.
