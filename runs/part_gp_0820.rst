Partition, global placement of the RTL of 08:20
===============================================

The RTL of 08:20 synthesizes to 46,621 cells (11,143 um2 with the SRAMs,
5,983 flops, SLVT 13.7%), against 54,228 for the RTL of 07:25. The outline
follows at 161.7 x 141.8 um, and both project checks pass (utilization 55.6%).

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of 07:25
     - RTL of 08:20, placed
     - RTL of 08:20, after repair_design
   * - worst setup slack
     - -90.7 ps
     - -334.5 ps
     - -198.1 ps
   * - total negative slack
     - -36,584 ps
     - -102,131 ps
     - -89,658 ps
   * - worst hold slack
     - +7.4 ps
     - +7.9 ps
     - +7.9 ps

The worst placed path is electrical, and ``repair_design`` buffers it:

::

    ^ place17036/Y (BUFx10_ASAP7_75t_L)   fanout 30
    ^ _69613_/Y (AOI21x1_ASAP7_75t_R)     29 fF, 576 ps slew, 555 ps
      u_norm.read_address[5] -> u_feed.spectrum_next[3][0]   -334 ps

The rest is logic depth, slower than in the RTL of 07:25 (slack, cells, start
and end):

::

    -198.1  34  pwr_shift_q[1] -> u_norm.power_3[20]
    -184.0  34  g_lane[0].u_lane.sdiff_0[2] -> g_lane[0].u_lane.update_c_high_1[29]
    -163.0  26  u_front.u_fft.position_bf2ii_1[0] -> u_front.u_fft.u_bf2ii_3.out_re[19]
    -156.3  35  u_front.u_fft.u_rotate_2.sixteenth -> u_front.u_fft.u_rotate_2.rotated_first[17]
    -153.5  31  u_front.u_fft.u_rotate_1.value_im[0] -> u_front.u_fft.u_rotate_1.third_low[22]
    -125.7  21  u_front.u_fft.position_bf2ii_1[4] -> u_front.u_fft.u_bf2ii_1.out_re[13]
     -70.0  23  u_feed.scaled_bin[0][0] -> g_lane[0].u_lane.ssum_0[20]

About 25 cells is what a 941 ps cycle holds at the slow corner, after the
flop's 75 ps, 30 ps of uncertainty and its setup time, so each of these needs
a register stage in the RTL. The position counters of the FFT select the
butterfly's path and fan out to whole delay lines, so a registered decode of
them is the first thing to try there.
