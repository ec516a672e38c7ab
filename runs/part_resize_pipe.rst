Partition, pipeline stages in the lane, normalization and rotators
=================================================================

On top of the Booth and carry-save synthesis, the RTL takes the deep
structures apart (49,986 cells at synthesis, 6,769 flops, from 47,687 and
5,983):

* MAC lane: each update multiply is split by three slices of the error
  (22 by 7 or 6 bits, from 22 by 9), and the filter terms and the gradient
  get a stage of their own, ahead of the accumulation and the coarse shift.
  The partial leaves a cycle later, 27 cycles after ``S + C*j`` in the
  partition's unit bench, against the 32 allowed.
* Normalization: the six square products are registered apart, the smoothed
  estimate and its floor take a stage each, and the old spectrum rides along
  to be scaled by the mantissa in a last stage, so the feed's chains only
  shift. The write-back comes five cycles after its read (four before), and
  bin 0's last step arrives at ``S + 13``, four cycles before the lanes take
  the bin.
* 64-point rotator: three weight slices, a stage of slice sums, four cycles
  in all; the later FFT stages move by a cycle.
* 16-point rotator: the positive and negative terms are summed apart, and
  their difference goes into the stage that swaps the parts, so its latency
  stays three.

.. list-table::
   :header-rows: 1

   * - figure
     - Booth and carry-save
     - with the stages
   * - worst setup slack at synthesis (no wires)
     - -56.2 ps
     - +11.9 ps
   * - worst setup slack after repair_design
     - -99.0 ps
     - -19.9 ps
   * - total negative slack
     - -20,036 ps
     - -2,953 ps
   * - worst hold slack
     - +8.0 ps
     - +7.5 ps
   * - cells after repair_design
     - 56,588
     - 54,525
   * - SLVT
     - 11.6%
     - 11.7%

Most of the 344 failing endpoints are now ``scan_en``, which the flow's SDC
leaves free with the half-period port budget (-19 ps through a five-buffer
tree); the functional worst is an update product:

::

    -19.9  27  u_lane.ei_0[12] -> u_lane.update_b_high_1[24]
    -12.2  26  u_lane.esum_0[13] -> u_lane.update_a_high_1[27]

This version kept the tap add and its saturation in two stages. At two lanes
that puts the write-back word a cycle after the 10-cycle write latency, and no
other latency of 2 mod 4 holds it (the partition's unit regression fails at
two lanes), so it was not kept.
