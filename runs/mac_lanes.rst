MAC lane count from the first synthesis
=======================================

The lane count is set from the cell count of the whole node, four partitions
and the top, against the specification's 132,000 cells. We counted at the
first synthesis of the full RTL and again after the size and timing work.

.. list-table::
   :header-rows: 1

   * - RTL
     - partition, one lane
     - partition, two lanes
     - top
     - node, one lane
     - node, two lanes
   * - first full RTL (run ``part_synth``, ``node_synth``)
     - 54,228
     - about 72,000 (estimate)
     - 16,093
     - 233,005
     - about 305,000 (estimate)
   * - after size and timing work (``part_resize_final``, ``node_synth_0820``)
     - 49,024
     - about 65,000 (estimate)
     - 16,434
     - 212,530
     - about 278,000 (estimate)

The two-lane figures are estimates. The back end was synthesized at both lane
counts with Yosys and ABC during the RTL work (41,500 and 55,300 cells, a
third more at two lanes), and we scaled the one-lane figures of the flow by
that ratio. A second lane adds a lane, its operand registers and a wider tap
store, about 16,000 cells a partition.

One lane is nearest 132,000 cells, so ``STEQ_MAC_LANES`` stays 1, which also
gives exactly the 16.6 Msps per antenna of the specification. The node is still
about 61% over the planned size. The main reasons are the FFT (about 17,000
cells against a plan of 9,000, two complex rotators and 1,800 flops of delay
lines) and the lane (about 17,600 cells against 9,000, six sliced 16-bit
products and their pipeline). This stands as an open item with its figure.
