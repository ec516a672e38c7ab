Partition, sign-off run after the ECO
=====================================

``signoff run signoff/steq_part.toml --record`` on the partition after its
ECO (``part_eco``), which also wrote the partition's rows of
``runs/signoff.csv``. 23 checks pass and four fail.

::

    FAIL  slack        fail setup/func/SS: -0.024627 ns (at least 0), g_lane[0].u_lane.gradient_q_low_2[12]$_DFF_P_/QN to g_lane[0].u_lane.coarse_q_3[3]$_DFF_P_/D; 13 of 14184 endpoints miss, by 0.109 ns in all
    FAIL  routing      fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt
    FAIL  rtl          fail outputs: 3 of 63 outputs differ from the RTL: bist_done[1], bist_done[3], bist_done[4]
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    PASS  electrical   19 of 19 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (``part_signoff_base``)
     - after the ECO
   * - setup slack, SS
     - -5.7 ps, 3 endpoints
     - -24.6 ps, 13 endpoints
   * - hold slack, worst corner
     - +3.7 ps
     - +9.8 ps
   * - ports without a buffer
     - 4
     - 0
   * - router markers
     - 2
     - 2
   * - power on the workload
     - 50.3 mW
     - 50.3 mW
   * - static drop
     - 0.35%
     - 0.35%
   * - utilization
     - 56.9%
     - 57.0%
   * - cells (fill and taps left out)
     - 53,825
     - 54,063

The ECO mended the ports and hold and lost setup on the lane's gradient
register, as ``part_eco`` explains. The run printed SIGNOFF FAIL. The
pending rows for these four checks were written while it ran, and no run
has been made with them in place yet.
