Partition, tap add and saturation in one stage
==============================================

The version of ``part_resize_pipe`` with the tap add and its saturation merged
into one stage, so that the update path is as long as before and the
write-back latency stays 14 cycles at one lane and 10 at two. All ten bench
runs and the unit regression at one and two lanes pass. A trial that also
split the filter multiplies into three slices was stopped after synthesis: its
six-term filter sums were 41 ps short there, against none for this one.

.. list-table::
   :header-rows: 1

   * - figure
     - part_resize_pipe
     - this run
   * - cells at synthesis
     - 49,986
     - 49,282
   * - worst setup slack after repair_design
     - -19.9 ps
     - -59.7 ps
   * - total negative slack
     - -2,953 ps
     - -4,075 ps
   * - worst hold slack
     - +7.5 ps
     - +7.5 ps
   * - cells after repair_design
     - 54,525
     - 55,360

The merged stage is not on the list. ABC mapped the gradient stage, a sum of
six shifted slice products, 40 ps slower than in the run before, and the
16-point rotator's five-term sums with it:

::

    -59.7  29  u_lane.update_a_middle_1[10] -> u_lane.gradient_q_2[37]
    -52.4  30  u_lane.update_a_middle_1[7] -> u_lane.gradient_i_2[35]
    -47.9  30  u_rotate_2.sixteenth -> u_rotate_2.first_positive[31]
    -37.8  18  u_bf2i_1.line_re[31][0] -> u_bf2i_1.out_re[12]
    -22.6  29  pwr_shift_q[0] -> u_norm.smoothed_3[31]

The gradient stage now takes only the three slice differences, and the
coarse-shift stage adds them up.
