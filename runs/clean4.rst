One clean make signoff (run clean4)
===================================

``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ``790a750`` with an empty ``build/``, in one go: 08:24:23 to
11:03:33 UTC, 2 h 39 min wall clock (``/usr/bin/time``). Both levels were
built from the sources to GDS with their ECOs, then sign-off of both
levels, the project's own checks and the views. A first clean run at
``6815cc5`` was stopped at the node's detailed routing, once run ``t1``
(``runs/node_margin45.rst``) had shown the change of ``790a750``. The
node's ECO gave the same counts as ``t1`` (before the ECO -51.57 ps, 30
cells sized, 387 hold buffers, 751 nets routed again). make exited with 2,
from the targets script.

Sign-off
--------

::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN steq_node (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    OPEN  ir           2 of 3 items passed, 429 s
            fail drop/VSS: 2.5644 % (at most 1.9), 18 mV at u_part1 (262.071, 78.837) [open: tool: ...]

Partition: setup +15.0 ps, hold +8.3 ps, 50.31 mW, die 22,925 um2. Node:
setup +43.2 ps, hold +6.7 ps, 222.0 mW, die 124,340 um2; drop ``VDD``
1.61%, ``VDD_SW`` 1.80%, ``VSS`` 2.56% (the ``tool:`` row in
``signoff/pending``). Power and drop figures rest on the fakerams'
typical-only views and are estimates.

Own checks
----------

::

    ok   SLVT share of steq_part: 7620 of 53921 cells, 14.1% (at most 35%)
    ok   SLVT share of steq_node: 3862 of 22869 cells, 16.9% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 22869 in the top and 53921 in each partition, 238553 (132,000 within 10%)
    ok   drop along the channel straps: 1.587% of 0.7 V (at most 1.9%)
    check_targets: FAIL, 1 targets missed
      FLAT func SS setup 15.0 ps tns 0.0 ps hold 7.0 ps tns 0.0 ps
      FLAT func FF setup 226.5 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    flat_timing: PASS, 3 modes at SS and FF
    scan_shift: part PASS, 4 chains, 1703 to 1704 flops, 1960 cycles
    scan_shift: node PASS, 2 chains, 1940 to 1941 flops, 11793 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios
    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    UPF CHECK PASS: 21 commands; 3 supply ports, 3 supply nets, 2 supply sets, 2 domains (UPF only); ...
    TOP DROP VDD     10.67 mV  1.52% (within 1.9%) at (178.470, 248.130) um, clkbuf_2_2_0_clk
    TOP DROP VDD_SW   8.44 mV  1.21% (within 1.9%) at (11.744, 298.209) um, landing 15 of u_part2
    TOP DROP VSS      7.83 mV  1.12% (within 1.9%) at (178.632, 199.260) um, clkbuf_3_3_0_clk
    TOP DROP PASS
    VIEWS PASS: 49 files

Sign-off's ``power`` and ``ir`` checks were run once more on the node of
this run, in its clone with an out folder of their own (run
``ir_retry_1.6d``, sign-off 1.6d), and gave the same figures::

    PASS  power        4 of 4 items passed, 138 s
    OPEN  ir           2 of 3 items passed, 314 s
            fail drop/VSS: 2.5644 % (at most 1.9), 18 mV at u_part1 (262.071, 78.837) [open: tool: ...]
    figures: power_mw=221.99

After this run the node ECO's access retry changed (review findings G23 to
G26 in ``doc/design_review.rst``); it had not fired here. Run ``ecotest``
ran ``make eco-node FLOW_CORES=8`` at ``9e25b23`` on a copy of this run's
build, which redid the node's GDS merge and its ECO. The ECO's log matches
this run's line for line apart from paths and the thread count (0 nets with
violations before it, 415 cells new or resized, 751 nets routed again, 0
markers), and its ``6_final.def`` and ``6_final.v`` are identical to this
run's.

Open: the node's ``VSS`` drop (a ``tool:`` row, with ``scripts/top_drop.sh``
standing in) and the cell count. No ``signoff run --release`` was made,
since an item is open. The routed pictures in ``runs/`` are of this run.
