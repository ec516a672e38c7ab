Partition sign-off on the frozen RTL
====================================

``signoff run signoff/steq_part.toml --record`` on the partition of
``part_freeze`` after its ECO (``eco/6_final``), every mode (func, shift,
mbist) at the slow and fast corners, 27 minutes. 23 checks passed:

::

    PASS lock, design, placement, size, grid, equiv, bench, crossings,
         coverage, macros, electrical, parasitics, corners, lvs, gatesim,
         drc, exceptions, constrained, clocks, sdc, power, mutants, ir
    FAIL structure, slack, routing
         fail pending/*: nothing fails under the pending row steq_part:slack: remove the row
    OPEN rtl
    SIGNOFF FAIL steq_part (not signed off): 23 passed; failed: structure, routing, slack; open: rtl

The three failures are the pending rows of the first pass, whose misses are
gone (the unread ``test_mode`` input, the 24.6 ps setup miss on the
gradient register and the two router markers); the rows were taken out, and
the run was repeated for the record. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``part_signoff_eco`` (first pass)
     - this run
   * - setup, worst of modes and corners
     - -24.6 ps
     - +2.6 ps
   * - hold
     - +9.8 ps
     - +9.3 ps
   * - power on the workload, TT (SRAM part an estimate)
     - 50.3 mW
     - 50.2 mW
   * - static drop, VDD / VSS, at the node's landing points
     - 0.35%
     - 0.34% / 0.38% (2.39 / 2.69 mV)
   * - line / branch coverage
     - 99.0% / 98.9% (README, first pass)
     - 99.0% / 98.9%
   * - mutants, all / control
     - not recorded there
     - 26 of 30 / 18 of 20
   * - cells at synthesis
     - 49,852
     - 49,092

The rtl check stays open under its pending row: three ``bist_done``
outputs differ, which synthesis serves from merged registers, and 596
netlist registers are unmatched; its points are listed in the row.

The repeat with the three rows taken out (same database, ``--record``):

::

    SIGNOFF OPEN steq_part (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
