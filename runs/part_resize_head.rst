Partition, placement and repair of the trimmed RTL
==================================================

The RTL at the commit 'Constraints by mode ...' (after the multiplierless
rotator and the smaller back end) was taken again to placement and
``repair_design`` with the flow as it stood: 46,484 cells at synthesis,
57,203 after repair, SLVT 8.2%.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after repair_design
   * - worst setup slack
     - -214.7 ps
     - -214.7 ps
   * - total negative slack
     - -85,595 ps
     - -84,261 ps
   * - worst hold slack
     - +7.7 ps
     - +7.7 ps

The worst paths are no longer the ones of the RTL of 08:20 in the same
order. The MAC lane's update products lead (slack, cells, start and end):

::

    -214.7  34  u_lane.sdiff_0[2] -> u_lane.update_c_low_1[28]
    -174.6  34  u_lane.first_1 -> u_lane.accumulator_i[33]
    -153.5  33  pwr_shift_q[1] -> u_norm.power_3[17]
    -147.6  34  u_rotate_2.eighth -> u_rotate_2.rotated_second[17]
    -143.9  30  u_norm.ratio_4[2] -> u_feed.scaled_next[3][18]
    -141.2  33  u_rotate_1.value_re[3] -> u_rotate_1.second_high[20]
    -140.2  32  u_lane.update_a_high_1[2] -> u_lane.coarse_q_2[6]
     -94.2  26  u_fft.position_bf2ii_1[0] -> u_bf2ii_3.out_im[19]
     -74.7  21  u_lane.step_q_3[0] -> u_lane.updated_q_4[17]

The last one is a 19-bit add mapped as a ripple of 16 ``MAJx2`` cells. ABC
maps every path for the delay of the deepest one in its own view, which
leaves out wires, derates and setup, so any deep multiply lets all the
adders around it relax into ripple carries. The same chain sets the
``position_bf2ii_1`` path, after one gate of select.
