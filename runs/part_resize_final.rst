Partition, gradient in slices and a smaller outline
===================================================

The gradient stage of the lane now takes only the three slice differences of
each component, and the coarse-shift stage adds them up with their shifts
before it shifts. The outline allows 3% of placement growth instead of a
tenth, because at 10% the pipelined RTL came out at 53.7% utilization and
failed the floorplan check (161.5 x 141.8 um now, from 164.5 x 144.7). All
ten bench runs (with assertions) and the unit regression at one and two lanes
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL at 5ade914
     - part_resize_pipe_lanes
     - this run
   * - cells at synthesis
     - 46,484
     - 49,282
     - 49,024
   * - flops
     - 5,983
     - 6,729
     - 6,825
   * - worst setup slack after repair_design
     - -214.7 ps
     - -59.7 ps
     - -15.7 ps
   * - total negative slack
     - -84,261 ps
     - -4,075 ps
     - -95 ps
   * - failing endpoints
     - 885
     - 204
     - 21
   * - worst hold slack
     - +7.7 ps
     - +7.5 ps
     - +7.6 ps
   * - cells after repair_design
     - 57,203
     - 55,360
     - 53,157
   * - SLVT
     - 8.2%
     - 11.2%
     - 12.3%
   * - utilization
     - 55.5%
     - 53.7%
     - 55.1%

Before ``repair_design`` the worst path is again an unbuffered net (-246 ps);
after it, what is left is within 16 ps:

::

    -15.7  26  u_lane.ei_0[12] -> u_lane.update_b_high_1[27]
     -8.1  24  u_fft.position_rotate_1[0] -> u_bf2ii_3.line_re[0][19]
     -8.0  29  u_rotate_2.eighth -> u_rotate_2.first_positive[31]
     -5.4  27  u_lane.filter_a_high_1[4] -> u_lane.term_q_2[33]
     -5.3  27  u_lane.esum_0[11] -> u_lane.update_a_high_1[27]

Two versions of the RTL that differ by one stage of the tap update mapped
40 ps apart (``part_resize_pipe`` and ``part_resize_pipe_lanes``), so these five are the
next to take apart if the clock tree or routing eats the margin: the update
product of the high error slice, the 16-point rotator's five-term sums, and
the FFT position bit that synthesis shares among the stages.
