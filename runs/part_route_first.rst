Partition, first detailed route (stopped)
=========================================

Detailed routing started from the database of ``part_grt_first`` (no overflow,
-31.2 ps at the slow corner), with the flow's default router settings on six
threads, M2 to M6. Pin access took 7 minutes and the first pass 23, and that
pass ended with 14,793 markers. Mostly they are end-of-line keep-outs and
shorts on M2 and rechecks on M2 and M3. A count this size is normal after the
first pass, and it shows nothing about convergence. The run was stopped at
the start of the second pass for lack of time, so no routed database was
written.

::

    [INFO DRT-0199]   Number of violations = 14793.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             16   3813      0   2166      0    303      0     21
    Short                0   1168     28    171      6     10      3      9
    eolKeepOut           0   4875      0    277      0     80      0      0
    [INFO DRT-0267] cpu time = 02:11:21, elapsed time = 00:23:05, memory = 15739.63 (MB), peak = 16935.31 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - detailed route, pass 0
   * - wire length
     - 333,848 um (estimate)
     - 253,138 um
   * - M2 / M3 wire
     -
     - 73,740 / 111,318 um
   * - vias
     -
     - 518,800
   * - router markers
     -
     - 14,793

Unknown: the final marker count, the time to converge, and slack after
routing and extraction. M2 carries the most markers, so if the later passes
leave some there, try the global-route adjustments that 'signoff help
closing' gives for other kits.
