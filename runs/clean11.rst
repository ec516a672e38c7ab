Release 1.3 (run clean11)
=========================

Run ``clean11`` is a fresh clone of the repository with an empty
``build/``, in which ``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record``
ran four times. The fourth, at commit ``c2dde76``, gave ``SIGNOFF PASS`` at
both levels; it is release 1.3. The first make began at commit ``0c2c333``
(the sample buffer's mend) at 18:37 UTC on 25 December. At 19:12, before
either sign-off run had
started, the clone was moved to ``db67180``, which adds the bench's
block-pair phase, the model's ``pairs`` case and documents, and no input of
any flow stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - time (UTC)
     - result
   * - partition, synthesis to routed database
     - 18:37 to 19:26
     - 0 router violations
   * - partition ECO
     - 19:26 to 19:39
     - closed in one pass, setup +4.02 ps at SS, hold +9.81 ps at FF
   * - partition sign-off, beside the node's build
     - 19:40 to 20:00
     - ``SIGNOFF PASS``
   * - node, synthesis to routed database
     - 19:40 to 20:41
     - on the views of the partition after its ECO
   * - node ECO, first make
     - 20:41 to 21:36
     - stopped by hand, 848 router markers (below)
   * - node ECO, second make (commit ``a9b5e10``)
     - 21:37 to 21:53
     - stopped by hand on the same pin
   * - node ECO, third make (commit ``94e60ec``)
     - 22:01 to 23:17
     - stopped by hand in pass 3, the same course as the first
   * - fourth make (commit ``c2dde76``): every stage before the node's ECO
       up to date by content
     - 01:02 (26 December)
     -
   * - node ECO, session 0
     - 01:02 to 01:09
     - DRT-1231 on the same pin, note written
   * - node ECO, session 1
     - 01:09 to 01:39
     - 0 router markers; pass 2 left no violation
   * - partition sign-off, beside the node's ECO
     - 01:02 to 01:20
     - ``SIGNOFF PASS``, as before
   * - node sign-off
     - 01:39 to 02:00
     - ``SIGNOFF PASS``
   * - own checks and hand-off views
     - 02:00 to 02:22
     - all pass but the targets check (two listed misses)

Node ECO
--------

The first routing of the node's ECO stopped on a pin that the ECO did not
touch::

    [ERROR DRT-1231] Pin u_store.g_store\[0\].u_sram.read_compare$_DFF_P_/SE does not have access point
    [INFO FLW-0996] u_store.g_store\[0\].u_sram.read_compare$_DFF_P_ has a pin without access, 335 nets near it routed again
    [INFO DRT-0199]   Number of violations = 3348.
    [INFO DRT-0199]   Number of violations = 848.
    [INFO FLW-0994] 389 nets with violations after the ECO's routing, routed again
    [WARNING FLW-0998] 848 router markers left after the second pass, on nets _01019_ _06353_ clknet_leaf_20_clk ...

The retry routed without a further stop, but every later routing of the
ECO, the second pass's included, converged on the same 848 markers, in
iterations that took no time. They are shorts and spacing markers on M2 to
M6 along the always-on strip (y 300 to 320 um) and the middle channel (y 140
um). Pass 2's timing was setup +3.62 ps at SS and hold +9.85 ps at FF, with
one slew violation left, and the make was stopped during pass 3.

The flop's neighbours in the routed database are cells of the base run, and
the SE pin's geometry is the same in the L, R and SL views. A second make
legalized the ECO's new and resized cells with a site of padding (commit
``a9b5e10``, which did not land) and stopped on the same pin in the same
way. The third make's retry also destroys the wires of the pass's own 824
nets (commit ``94e60ec``). It gave the same counts, 3348 falling to 848.

Why the retry failed
~~~~~~~~~~~~~~~~~~~~

The four router reports of the third make (``6_eco_drc.rpt``,
``6_eco_drc_again.rpt``, ``6_eco_pass1_drc.rpt``,
``6_eco_pass1_drc_again.rpt``) have the same md5 sum, and 848 is the count at
which the stopped route ended (``Completing 60% with 848 violations``).
Trial ``eco_session`` (``runs/eco_session.rst``) showed that a second
``detailed_route`` in the session reads no design and begins from the
stopped route's markers, and that a new session with the 300 nets near the
cell destroyed routes to no marker. Why the pin has no access point in the
ECO's route was not found: pin access gives every pin of the design one
(``#stdCellPinNoAp = 0``), and the error comes later, from the router's
workers.

Fourth make
~~~~~~~~~~~

Commit ``c2dde76`` writes the database before each detailed route of the
ECO, and on DRT-1231 ends the session with a note of the cell, and
``flow/steq_node/eco_sessions.sh`` starts a new one from that database
(design review C20)::

    eco_sessions: session 0 stopped on a pin without access; next session
    [INFO FLW-0922] session 1 goes on with the routing of 6_eco from 6_eco_route.odb
    [INFO FLW-0996] u_store.g_store\[0\].u_sram.read_compare$_DFF_P_: pins without access in earlier sessions, 335 nets near them routed again
    [INFO DRT-0199]   Number of violations = 2500.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup 0.23 ps, hold 10.16 ps
    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 183.42 ps, hold -11.70 ps
    [INFO FLW-0971] pass 1: 0 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0970] pass 2, flow mode (func, shift and mbist paths), slow: setup 0.22 ps, hold 29.80 ps
    [INFO FLW-0970] pass 2, flow mode (func, shift and mbist paths), fast: setup 183.42 ps, hold 10.03 ps
    [INFO FLW-0972] pass 2: no violation left

The slew violation of the first three makes did not come back. It was not
traced; a net that the stopped routes left part routed would explain it,
which was not checked. The flow's setup verdict (+0.22 ps at SS) lies
10 ps under sign-off's (+10.2 ps), as release 1.2's did (+6.07 against
+32.2 ps); the gap was not traced.

Node
----

::

    SIGNOFF PASS steq_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS steq_node (--release): 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``clean10``)
     - this run
   * - setup (worst, SS)
     - +32.2 ps
     - +10.2 ps
   * - hold (worst, FF)
     - +2.9 ps
     - +10.0 ps
   * - power over the full-rate window, with the partitions (estimate)
     - 187.33 mW
     - 185.49 mW
   * - static drop, sign-off (estimate)
     - ``VDD`` 1.83%, ``VDD_SW`` 1.23%, ``VSS`` 1.42%
     - ``VDD`` 1.72%, ``VDD_SW`` 1.22%, ``VSS`` 1.41%
   * - line and branch coverage
     - 98.3%, 96.5%
     - 98.3%, 96.6%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - placed cells in the top, cell area
     - 24,262, 3,616.4 um2
     - 24,280, 3,630.8 um2

The survivors are 3, 21, 26, 98 and 100, as in release 1.2. The node's setup
slack fell from +32.2 ps to +10.2 ps. Its worst path at SS now runs from
``edge_bist_done[0]`` to ``u_bist.pass`` through eight wire buffers and a
chain of OR gates (0.84 ns of data path), where release 1.2's was
``u_comb.in_data[40]`` to an entry of the combiner's queue; that BIST path
was not among release 1.2's listed worst paths. Why the node's placement
moved the two registers further apart was not traced.

Own checks
~~~~~~~~~~

The fourth make's own checks, on the final netlists and databases::

    scan_shift: part PASS, 4 chains, 1744 to 1745 flops, 2001 cycles
    scan_shift: node PASS, 2 chains, 1957 to 1957 flops, 8463 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios
    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    UPF CHECK PASS: 21 commands; 3 supply ports, 3 supply nets, 2 supply sets, 2 domains (UPF only); ...
    flat_timing: PASS, 3 modes at SS and FF        (func SS setup 2.0 ps, FF hold 9.8 ps)
    TOP DROP PASS   spread: VDD 1.72%, VDD_SW 1.09%, VSS 1.09%; lumped: VDD 1.72%, VDD_SW 1.22%, VSS 1.41%
    VIEWS PASS: 49 files in build/handoff
    check_targets: FAIL, 2 targets missed

The targets check misses the total cell count (250,656 as placed: 24,280 in
the top and 56,594 in each partition, against about 132,000) and the
partition's utilization (58.3% against 56% within 2 points). Both stand in
``signoff/pending`` with their causes. Its other items pass: SLVT shares
12.0% (partition) and 15.1% (node), 26 SRAMs, the node's floorplan, and a
drop of 1.700% along the channel straps. ``make signoff`` therefore ended
with status 2.

Partition
---------

The partition's sign-off ran in the first make, beside the node's build,
and again in the third and fourth (the second was stopped during it), with
the same result::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Then ``signoff run --release`` in the same clone at commit ``4fefa6c``, which
adds ``signoff/pending`` and its rows and no input of a flow stage, and again
at ``c2dde76`` after the fourth make, with the same verdict::

    SIGNOFF PASS steq_part (--release): 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``clean10``)
     - this run
   * - setup (worst, SS)
     - +6.0 ps
     - +4.0 ps
   * - hold (worst, FF)
     - +1.3 ps
     - +9.8 ps
   * - power over the full-rate window (estimate)
     - 42.37 mW
     - 41.98 mW
   * - static drop (estimate)
     - 0.45%
     - 0.40% (2.79 mV)
   * - line and branch coverage
     - 99.2%, 99.2%
     - 99.2%, 99.2%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - synthesized cells
     - 50,008
     - 49,695
   * - placed cells, cell area
     - 57,984, 7,733.1 um2
     - 56,594, 7,617.9 um2
   * - utilization
     - 58.9%
     - 58.3%

The partition's ECO closed in one pass::

    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup 4.02 ps, hold 29.40 ps
    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 164.35 ps, hold 9.81 ps
    [INFO FLW-0972] pass 1: no violation left

The survivors of the mutation check are 6, 11, 16, 91 and 109, where 109 is
release 1.2's 108 renumbered (``runs/mutants_survivors.rst``). Every figure
that passes through an SRAM rests on the fakerams' typical-only views and is
an estimate. The utilization stays above the target's two points; the
placement trial of ``runs/part_gp_keep.rst`` ran beside this run.

Not run
-------

* The whole bench at two lanes.
* A single make from an empty ``build/`` at one commit was not made here:
  the partition's layout and the node's base layout come from the first
  make, and the fourth found them up to date by the content of their
  inputs. Run ``clean12`` made it afterwards, with the same figures
  (``runs/clean12.rst``).
