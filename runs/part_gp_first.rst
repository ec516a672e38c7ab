Partition, first global placement of the full RTL
=================================================

The RTL of 07:25 was synthesized flat at the slow corner (54,228 cells,
12,030 um2 with 5,267 um2 of SRAM, 6,479 flops), the flops were swapped for
scan flops, and the outline was drawn at 56% without any allowance for
placement: 163.6 x 143.6 um. Global placement at the real clock (941 ps, ideal
clocks, placement parasitics, slow corner) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - -92.6 ps
   * - total negative slack
     - -40,134 ps over 977 endpoints
   * - worst hold slack
     - +7.7 ps
   * - cell area
     - 13,343 um2, +10.5% in placement
   * - utilization
     - 58.4%

The placed-design check passed (constraints, macros, supplies). The floorplan
check failed on utilization:

::

    FAIL utilization 58.4%, target 56% within 2 points

Timing-driven placement buffered and resized 10.5% of the synthesized area on
top of it. The outline now allows 10% for that growth (167.9 x 148.0 um).

The failing endpoints group by unit (start -> end, endpoints):

::

    424  g_lane[0].u_lane -> g_lane[0].u_lane
    159  u_front FFT rotators, within each rotator
    141  u_norm -> u_feed (the four antennas' step)
    126  u_norm -> u_norm
     59  u_ctrl -> g_lane[0].u_lane

The worst paths are logic depth, not wire. ``filter_a_2`` to
``accumulator_q`` in the MAC lane has 29 cells (974 ps of arrival), and
``u_ctrl.lane_phase[1]`` fans out to 45 loads and then runs a 14-stage carry
chain to ``wsum_0``. Both need another pipeline stage in the RTL.
