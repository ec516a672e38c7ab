Release 1.1 candidate (run clean7)
==================================

``make signoff FLOW_CORES=10`` ran in a fresh clone at commit ``7522ca4``
with an empty ``build/`` from 04:20 UTC. It was stopped at 05:59 in the
node's clock tree and started again with ``SIGNOFF_FLAGS=--record``, since
the record check compares with ``runs/signoff.csv``; the restart kept every
finished stage by its stamps and ended at 08:26 UTC with exit 2.

The partition's ECO sized or added 292 cells and routed 595 nets again. The
node's ECO sized or added 457 cells and routed 874 nets; its access retry
fired for the first time in a real run (FLW-0996, ``u_store.buffer_data[25]``,
271 nets near it routed again), and the second pass left 151 router markers
(FLW-0998) which sign-off's routing check passed.

::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL steq_node (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
            fail hold/func/FF: -0.004331 ns (at least 0), psum_in_data[17] to u_comb.in_data[17]$_SDFF_PP0_/D; 2 of 8715 endpoints miss, by 0.006113 ns in all
    SIGNOFF PASS steq_part (--release): 28 passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - node
   * - setup
     - +5.0 ps
     - +47.0 ps
   * - hold
     - +1.5 ps
     - -4.3 ps (FF)
   * - power (estimate)
     - 34.69 mW
     - 154.07 mW
   * - static drop
     - 0.37%
     - ``VDD`` 1.40%, ``VDD_SW`` 1.01%, ``VSS`` 1.16%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Own checks: targets fail on the cell count alone (239,212); flat timing
fails with the node's -4.3 ps; scan shift passes at both levels (partition
chains 1,703 to 1,704 flops, top 1,940 to 1,941); four-state passes; the
power-down simulation on the final netlists fails with 4,132 errors from
cycle 5,704 (``psum_out`` against the model), not traced, while it passes on
the RTL; the UPF check and the views (49 files) pass. The node's
``--release`` run and a hold ECO were not made. Clock arrival at the
partition's sinks (``scripts/clock_skew.sh`` on the early sign-off of the
same database): registers 248.4 to 290.3 ps at SS (mean 260.8, release 1.0
251.4), SRAMs 286.4 to 304.3 ps; worst enable check +303.1 ps setup at SS,
+89.4 ps hold at FF. The node's skew run was made later, with the closure record.

The node's hold miss and the power-down failure of this run were traced
afterwards, in ``runs/release11_closure.rst``.
