One make of release 1.3 from an empty build (run clean12)
=========================================================

Run ``clean12`` is a fresh clone of the repository at commit ``c2dde76``
(release 1.3) with an empty ``build/``, in which ``make signoff
FLOW_CORES=13 SIGNOFF_FLAGS=--record`` ran once, from 02:23 UTC on 26
December. It repeats run ``clean11``, whose layout came from four makes at
different commits, in a single make. ``signoff run --release`` then ran at
both levels in the same clone. The machine also ran run ``clean11``'s
release runs and a CI run during its first hour, so its times are longer
than a quiet machine's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - time (UTC)
     - result
   * - partition, synthesis to routed database
     - 02:23 to 03:23
     - 0 router violations
   * - partition ECO and views
     - 03:23 to 03:40
     - closed in one pass, setup +4.02 ps at SS, hold +9.81 ps at FF
   * - partition sign-off, beside the node's build
     - 03:40 to 03:53
     - ``SIGNOFF PASS``
   * - partition release run, beside the node's build
     - 03:54 to 04:09
     - ``SIGNOFF PASS`` (--release)
   * - node, synthesis to routed database
     - 03:40 to 04:40
     - on the views of the partition after its ECO
   * - node ECO, session 0
     - 04:40 to 04:45
     - DRT-1231 on ``u_store.g_store[0].u_sram.read_compare$_DFF_P_/SE``
   * - node ECO, session 1
     - 04:45 to 05:15
     - 0 router markers; pass 2 left no violation
   * - node sign-off
     - 05:15 to 05:34
     - ``SIGNOFF PASS``
   * - own checks and hand-off views
     - 05:34 to 05:57
     - all pass but the targets check (the same two misses)

Every step gave what run ``clean11`` gave. The partition's views are byte for
byte those of run ``clean11``. The ECOs' pass messages, the sign-off figures
and the own checks' lines are the same, so ``runs/clean11.rst`` holds the
figures of both runs.

::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS steq_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS steq_part (--release): 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS steq_node (--release): 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels' ``report.json`` figures differ from run ``clean11``'s only in
``rtl_simulation_s``, the bench's run time, and ``runs/signoff.csv`` as
recorded is the same file. The node release run started at 05:34, beside the
own checks, and ended at 05:56. ``make signoff`` ended with status 2 at
05:57, on the targets check's two misses: 250,656 cells as placed and 58.3%
partition utilization, which stand in ``signoff/pending``.
