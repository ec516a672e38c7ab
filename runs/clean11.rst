The F7 mend laid out (run clean11)
==================================

Run ``clean11`` is a fresh clone of the repository with an empty
``build/``, in which ``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record``
ran three times. The first make began at commit ``0c2c333`` (the sample
buffer's mend) at 18:37 UTC. At 19:12, before either sign-off run had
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

We did not find why the pin has no access point in the ECO's routing when
the base run routed it with no violation. The markers are not where the
pin is: they lie along the strip and the channel, where the stopped first
routing had already worked, and the likeliest reading is that it left
wires of nets outside both destroyed sets, which later routings, working
only on their own nets, never rip up. That was not checked. The next step
is to find pins without access before any routing of the ECO, so that a
retry starts from untouched wires.

The third make followed the first line for line through pass 2, whose
verdict again read setup +3.62 ps at SS, hold +9.85 ps at FF and one slew
violation. Pass 2's repair changed no cell, so passes 3 to 5 could only
repeat that verdict and stop the stage with FLW-0974, and the make was
stopped at 23:17 in pass 3. The slew violation was not traced. The node's
sign-off did not run, and neither did the own checks, which read its
final database.

Partition
---------

The partition's sign-off ran in the first make, beside the node's build,
and again in the third (the second was stopped during it), with the same
result::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Then ``signoff run --release`` in the same clone at commit ``4fefa6c``, which
adds ``signoff/pending`` and its rows and no input of a flow stage::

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

* The node's sign-off and release runs on a clean routed database, and so
  the node's figures of this RTL.
* The own checks on the final netlists (scan shift, four-state, power-down,
  UPF), the targets check, flat timing, the top drop and the hand-off views,
  which all read the node's ECO.
* The whole bench at two lanes.
