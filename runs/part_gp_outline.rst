Partition, global placement with the placement allowance
========================================================

Same RTL and synthesis as the first placement (54,228 cells), with the outline
now drawn for 56% after a 10% growth in placement:

::

    [INFO FLW-0910] logic 8121 um2, SRAMs 5267 um2, about 4617 taps
    [INFO FLW-0911] die 0 0 167.886 147.960, core 1.080 1.080 166.806 146.880
    [INFO GPL-1014] Final placement area: 8646.70 (+10.93%)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - die
     - 163.6 x 143.6 um
     - 167.9 x 148.0 um
   * - utilization
     - 58.4%
     - 55.1%
   * - worst setup slack
     - -92.6 ps
     - -90.7 ps
   * - total negative slack
     - -40,134 ps
     - -36,584 ps
   * - worst hold slack
     - +7.7 ps
     - +7.4 ps

Both project checks pass on this database (``make check-floorplan`` and the
placed-design check of ``make place-part``), and so does
``signoff run signoff/steq_part.toml --early`` (lock, placement taps, sdc,
constrained, exceptions: SIGNOFF PARTIAL). The picture
``steq_part_placed.png`` shows the four SRAM columns on the west edge, the
empty pin channels, and the logic packed north of and east of the columns.

The slack hardly moved with the extra area, since the worst paths are logic
depth (slow corner, placement parasitics, ideal clocks):

::

    slack  cells  start -> end
    -90.7  29  g_lane[0].u_lane.eq_0[4] -> g_lane[0].u_lane.update_c_middle_1[18]
    -90.3  31  u_front.u_fft.u_rotate_2.weight_sum[0] -> u_front.u_fft.u_rotate_2.third_low[23]
    -80.6  32  u_norm.antenna_5[1] -> u_feed.g_antenna[3].scaled_next[20]
    -72.7  28  u_front.u_fft.u_rotate_1.first_low[4] -> u_front.u_fft.u_rotate_1.out_im[14]
    -67.9  28  u_norm.square_q_high_1[0] -> u_norm.difference_2[33]
    -56.8  22  u_ctrl.lane_pair[0] -> g_lane[0].u_lane.esum_0[16]
    -52.5  27  u_front.u_fft.u_rotate_1.out_re[0] -> u_front.u_fft.u_bf2i_2.line_re[0][15]
    -32.2  25  u_taps.read_count[0] -> u_taps.cancel[4]

Not checked here: chains (not stitched yet), clock tree, routing.

Synthesis with the generic ABC pass
-----------------------------------

The same RTL synthesized without ``-noabc`` (FLOW_VARIANT abc) gave fewer
cells (52,943, 11,906 um2) but a much slower netlist at placement:

.. list-table::
   :header-rows: 1

   * - figure
     - ``-noabc``
     - with the generic pass
   * - worst setup slack
     - -90.7 ps
     - -175.4 ps
   * - total negative slack
     - -36,584 ps
     - -106,705 ps

The flow keeps ``-noabc``. Hierarchical synthesis could not be judged: its
netlist keeps ``input signed`` ports, which OpenSTA refuses (STA-0171), so the
partition stays flat.
