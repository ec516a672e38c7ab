Partition, first ECO
====================

``flow/steq_part/eco.tcl`` on a copy of the routed partition of
``part_route`` (flow variant ``eco``), with the flow's own SDC, extracted
parasitics of both corners, and the flow's hold margin of 10 ps. It buffered
the four ``scan_out`` ports, repaired setup, and then hold:

::

    [INFO FLW-0992] scan_out[0] buffered by scan_out_buffer_0 (and 1 to 3)
    [INFO RSZ-0094] Found 118 endpoints with setup violations.
        final |       0 |      12 |        0 |      3 |    18 |    +0.0% |    6.078 |     -722.3 |        0.0 |      0 |
    [INFO RSZ-0032] Inserted 231 hold buffers.
    [INFO FLW-0990] 246 cells new or resized
    [INFO FLW-0991] 479 nets routed again
    Number of violations: 485 78 48 4 ... 2

The flow's SDC leaves ``scan_en`` free, so its 118 endpoints include shift
paths that sign-off times at 10 ns. Repair reported +6.1 ps on the
parasitics it had, and the hold repair added 231 buffers for endpoints
between 3.7 ps and the 10 ps margin. The incremental route of 479 nets ran
its full 64 passes, since the two markers at the abutted SRAMs cannot be
removed, and the whole step took about an hour on 6 threads.

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - before
     - after
   * - setup, slow
     - -15.5 ps
     - -24.6 ps
   * - setup TNS
     - -487.1 ps
     - -184.0 ps
   * - router markers
     - 2
     - 2

The worst path is still the lane's gradient register
(``gradient_q_low_2[12]`` to ``coarse_q_3[3]``), now 9 ps worse after its
nets were routed again. Sizing does not close it. The path is 38 bits of
three-slice addition and a byte shift in one cycle, and the fix is a change
to the lane's pipeline at the next partition build, not more ECO rounds.
The sign-off run on this database is ``part_signoff_eco``.
