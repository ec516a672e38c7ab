Partition, Booth multipliers and carry-save trees in synthesis
==============================================================

The same RTL, synthesized with ``SYNTH_ARGS = -noabc -booth -arith_tree``:
Yosys maps each multiply to radix-4 Booth partial products and each sum of
several terms to one carry-save tree with a single final adder. Everything
else in the flow is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - stock mapping
     - Booth and carry-save
   * - cells at synthesis
     - 46,484
     - 47,687
   * - worst setup slack at synthesis (no wires)
     - -146.4 ps
     - -56.2 ps
   * - worst setup slack after repair_design
     - -214.7 ps
     - -99.0 ps
   * - total negative slack after repair_design
     - -84,261 ps
     - -20,036 ps
   * - worst hold slack
     - +7.7 ps
     - +8.0 ps
   * - cells after repair_design
     - 57,203
     - 56,588
   * - SLVT
     - 8.2%
     - 11.6%

The lane was synthesized alone with the same options, mapped to generic
gates and run against the lane's golden model: 24,000 taps and 8,000 sums,
no mismatch. The setting stays. What is left is the depth of the structures
themselves:

::

    -99.0  29  u_rotate_2.eighth -> u_rotate_2.rotated_second[17]
    -80.5  32  u_lane.first_1 -> u_lane.accumulator_i[33]
    -77.7  30  u_lane.update_a_low_1[8] -> u_lane.coarse_q_2[20]
    -75.7  32  u_lane.esum_0[9] -> u_lane.update_a_high_1[29]
    -62.8  31  pwr_shift_q[1] -> u_norm.power_3[0]
    -59.6  30  u_lane.xi_0[9] -> u_lane.filter_a_high_1[24]
    -39.4  30  u_rotate_1.weight_re[0] -> u_rotate_1.first_low[22]
    -34.5  29  u_norm.ratio_4[3] -> u_feed.scaled_next[3][20]
