Full-rate window on release 1.1's partition (run window_trial)
==============================================================

Sign-off now takes power and static drop over the workload's window of
full-rate passes 1 to 6 (figures ``full_rate_from_ns`` and
``full_rate_to_ns``, 23,886.3 to 35,449.4 ns of the run), not over the whole
run. Before release 1.2's layout we measured the window on release 1.1's RTL,
to see whether the partition's grid still meets its 0.5% share and to restate
the power goals.

The run is a fresh clone at commit ``4102462`` (release 1.1's RTL with the
workload's window figures), taken through the partition's base flow and ECO by
``make signoff FLOW_CORES=6``, and stopped once the partition's ECO had
written its database. Sign-off's power and ir checks then ran alone on that
partition::

    PASS  power        3 of 3 items passed, 504 s
            note: activity is counted from 23886.3 to 35449.4 ns of the run's 48878.4
    PASS  ir           2 of 2 items passed, 693 s
    figures: power_mw=41.334

.. list-table::
   :header-rows: 1

   * - figure
     - whole run (``clean8``)
     - full-rate window (this run)
   * - power (mW)
     - 34.69
     - 41.33
   * - internal (mW)
     - 18.75
     - 22.85
   * - switching (mW)
     - 6.65
     - 9.21
   * - macros (mW)
     - 11.10
     - 12.58
   * - static drop
     - 0.37%
     - 0.377% (2.64 mV)

Power over the window is 1.19 times the whole run's, and the drop stays well
inside the partition's 0.5%, so the grid was left as it is. The goals are
restated over the window: 45.0 mW for the partition and 200.0 mW for the node
(four partitions at the goal, the top's two SRAMs and its logic). Every figure
rests on the fakerams' typical-only views and is an estimate. This run's ECO
at six threads ended at -6.86 ps of setup, against +6.1 ps in ``clean8`` at
13 threads; its timing was not used. The node was not built in this run.
