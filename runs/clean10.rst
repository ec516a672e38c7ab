Release 1.2 (run clean10)
=========================

Run ``clean10`` is one ``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record``
in a fresh clone of the repository with an empty ``build/``. The make began
at commit ``6b2ecaa`` at 13:33 UTC and built both levels from the sources.
At 14:48, during the partition's ECO and before either sign-off run had
started, the clone was moved to commit ``47d53f4`` (``git pull``). The
commits between the two change the bench, the model's test inputs, documents
and run records, and no input of any flow stage, so the stages that had run
are the ones a clone of ``47d53f4`` would have run. Both sign-off runs, the
own checks, the views and the release runs read ``47d53f4``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - time (UTC)
     - result
   * - partition, synthesis to routed database
     - 13:33 to 14:26
     - 0 router violations
   * - partition ECO
     - 14:26 to 14:54
     - closed in two passes, setup +6.01 ps at SS, hold +1.34 ps at FF
   * - partition sign-off, beside the node's build
     - 14:55 to 15:18
     - ``SIGNOFF PASS``
   * - node, synthesis to routed database
     - 14:59 to 16:02
     - on the views of the partition after its ECO
   * - node ECO
     - 16:02 to 16:19
     - closed in two passes, setup +6.03 ps at SS, hold +8.42 ps at FF
   * - node sign-off, beside the own checks on the netlists
     - 16:21 to 16:40
     - ``SIGNOFF PASS``

The ECOs' own messages (the FLW-09xx lines of their logs) are, line for line,
those of run ``clean9``, where the same stage inputs were built with the same
thread count (the partition in its sixth make, the node in its seventh), and
every sign-off figure below equals those makes'.

Sign-off
--------

::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS steq_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Then ``signoff run --release`` at each level, in the same clone, after that
level's sign-off run had written its figures to ``runs/signoff.csv``, which
stayed equal to the committed file (partition 15:19 to 15:36, node 16:41 to
17:00)::

    SIGNOFF PASS steq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS steq_node: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone, where sign-off found nothing to
compare. In the working repository ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - node
   * - setup (worst, SS)
     - +6.0 ps
     - +32.2 ps
   * - hold (worst, FF)
     - +1.3 ps
     - +2.9 ps
   * - power over the full-rate window (estimate)
     - 42.37 mW (goal at most 45.0)
     - 187.33 mW (goal at most 200.0)
   * - static drop (estimate)
     - 0.45% (3.12 mV)
     - ``VDD`` 1.83%, ``VDD_SW`` 1.23%, ``VSS`` 1.42%
   * - line and branch coverage
     - 99.2%, 99.2%
     - 98.3%, 96.5%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - placed cells, cell area
     - 57,984, 7,733.1 um2
     - 24,262, 3,616.4 um2

The power window is 23,886.3 to 35,449.4 ns of the workload run, passes 1
to 6. The bench's new restart phases (mutants 25 and 94,
``runs/mutants_survivors.rst``) raised the mutation scores: the node's from
26 to 27 of 30 and the partition's control draw from 17 to 18 of 20. Every
figure that passes through an SRAM rests on the fakerams' typical-only views
and is an estimate.

Own checks
----------

The own checks on the final netlists ran beside the node's sign-off, and
those that read the sign-off runs after it::

    scan_shift: part PASS, 4 chains, 1744 to 1745 flops, 2001 cycles
    scan_shift: node PASS, 2 chains, 1957 to 1957 flops, 11697 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios
    POWER-DOWN PASS: sums exact and no unknown at the top through 4 rail-off periods
    power_down: ran 1382 s in all
    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    UPF CHECK PASS: 21 commands; 3 supply ports, 3 supply nets, 2 supply sets, 2 domains (UPF only); ...
    FAIL utilization 58.9%, target 56% within 2 points
    FAIL floorplan of steq_part (log in .../targets/floorplan_part.log)
    ok   floorplan of steq_node
    ok   SLVT share of steq_part: 7136 of 57984 cells, 12.3% (at most 35%)
    ok   SLVT share of steq_node: 3574 of 24262 cells, 14.7% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 24262 in the top and 57984 in each partition, 256198 (132,000 within 10%)
    ok   drop along the channel straps: 1.808% of 0.7 V (at most 1.9%)
    check_targets: FAIL, 2 targets missed
    FLAT func SS setup 6.0 ps tns 0.0 ps hold 18.2 ps tns 0.0 ps
    FLAT func FF setup 205.6 ps tns 0.0 ps hold 1.3 ps tns 0.0 ps
    flat_timing: PASS, 3 modes at SS and FF
    TOP DROP VDD     12.80 mV  1.83% (within 1.9%) at (178.173, 245.970) um, FILLER_906_3279, current 25.5 mA
    TOP DROP VDD_SW   7.69 mV  1.10% (within 1.9%) at (11.744, 298.209) um, landing 16 of u_part2 (VDD, VDD_SW), current 242.1 mA
    TOP DROP VSS      9.64 mV  1.38% (within 1.9%) at (178.632, 247.320) um, clkbuf_5_14_0_clk, current 267.6 mA
    TOP DROP PASS

The lumped top-drop run, with each partition's current at the middle of its
pins as sign-off takes it, gave ``VDD_SW`` 1.23% and ``VSS`` 1.42% and also
passed. The two target misses, the partition's utilization (which the
floorplan check also reports) and the total cell count, are listed in the
README. Shift and mbist flat timing have the same hold as func, with setup
of 3.8 ns and more in shift.

The make then wrote the hand-off views (``make views``), which read each
corner's timing view of a level in a session of its own::

    IR VDD top 1.83% partition 0.00% total 1.83% at workload 2.29% at x1.25 limit 3.0% within
    IR VDD_SW top 1.23% partition 0.43% total 1.65% at workload 2.07% at x1.25 limit 3.0% within
    IR VSS top 1.42% partition 0.45% total 1.87% at workload 2.33% at x1.25 limit 3.0% within
    steq_part_ff.lib equals the node's view in .../build/flow/views
    VIEWS PASS: 49 files in .../build/handoff

``make signoff`` ended with exit status 2 at 17:00, because the own checks on
the sign-off runs failed on the two target misses. Every other step passed.

Weak points and what was not checked
------------------------------------

* The partition's hold margin is +1.3 ps at FF, in sign-off and in flat
  timing alike.
* The bench runs at one MAC lane only. At two lanes nine of its runs fail on
  the bench's own schedule, with release 1.1's RTL as with release 1.2's.
* This run's surviving mutants are node 3, 21, 26, 98 and 100, and
  partition 6, 11, 16, 91 and 108. They are taken as equivalent at the ports
  by the reasons in ``runs/mutants_survivors.rst``, and no proof was run for
  them.
* The total cell count and the partition's utilization miss their targets.
