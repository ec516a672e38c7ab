Node, global placement on the partition's newer views
=====================================================

The node was placed on views written from the partition's placement of
09:30 (164.48 x 144.72 um, the newest partition database at the time), with
the floorplan of the first placements: ring and channels 9.72 um, strip
49.14 um, die 358.13 x 358.02 um. The views are the abstract LEF (pins, and
the M6 straps as VDD and VSS) and a slow-corner Liberty model written from
the partition's constraints with the clock port undriven.

The first placement on these views passed the placed-design check but for
VDD_SW, and the floorplan check found 15 of the sample pins' registers in
the ring outside their region, while the rest stood far from the pins (their
paths down to -57.8 ps). The sample pins' registers
and their inverters joined the region, then each region register's own
synchronous-reset gate (5 NOR2 gates were left in the ring), and then the
registers behind clamps whose output reaches the register's D and SI pins
(one such register stood in the channel, and 126 more cells joined).

::

    [INFO FLW-0950] partition 164.48 x 144.72 um, ring and channels 9.72 and 9.72 um, strip 49.14 um
    [INFO FLW-0972] 682 clamps and boundary registers in the channels
    [INFO FLW-0980] 208 gaps in the VSS straps filled
    [INFO FLW-0981] 68 VDD_SW pins on M9
    [INFO GPL-1014] Final placement area: 2960.06 (+6.58%)
    FAIL grid of VDD_SW: PSM-0069

.. list-table:: Slow corner, ideal clocks, placement parasitics, no repair
   :header-rows: 1

   * - figure
     - first placement on these views
     - sample registers in the ring
     - reset gates too
     - this run
   * - worst setup slack, flow constraints
     - -632.4 ps
     - -365.8 ps
     - -343.7 ps
     - -355.4 ps
   * - total negative slack, flow constraints
     - -96,440 ps
     - -105,886 ps
     - -184,780 ps
     - -165,897 ps
   * - worst setup slack, functional mode
     - -133.7 ps
     - -253.9 ps
     - -302.4 ps
     - -355.4 ps
   * - total negative slack, functional mode
     - -1,333 ps
     - -3,420 ps
     - -4,288 ps
     - -18,359 ps
   * - worst hold slack
     - +10.9 ps
     - +9.1 ps
     - +8.6 ps
     - +8.9 ps
   * - cells in the channels outside the region (check)
     - 15
     - 5
     - 1
     - 1 (an XOR2 of the combiner)

The flow constraints leave scan_en free, and their worst paths run from
scan_en (40% of the period as its input delay) through the placement's
buffers to the SE pins of some 3,600 scan flops. In the functional mode the
worst paths are the sample gating: ``recording`` is formed in the strip from
``sample_first_q[0]``, which stands in the south ring by the pins, and gates
``edge_sample_valid`` and ``edge_sample_first`` back in the ring and the
middle channel in the same cycle, about 300 um each way, with unbuffered
nets of 60 fF (worst ``edge_sample_valid[1]``, -355.4 ps). That needs a
pipeline stage or ``recording`` formed next to the ring, in the RTL.

The partitions' partial sums now reach their boundary registers in the
channels, through the clamps, with +312.7 ps to spare (the partition's model
gives each output half the period), but the combiner's first adder in the
strip is then far from those registers: its worst endpoint went from +52.9 ps
to -155.8 ps,

::

    Startpoint: edge_psum_data[57]$_DFF_P_
    Endpoint: u_comb.sum_low_i[18]$_DFF_P_
     4   41.3  225.6  225.6 ^ edge_psum_data[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    2.3  334.5  560.1 ^ _15772_/Y (OA31x2_ASAP7_75t_R)
     ...
                 7.2 1030.1 ^ u_comb.sum_low_i[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

so at placement the wire from the channel to the strip costs about 560 ps
before any repair. Either the boundary registers of the partial sums go back
to the strip (the fallback of the plan's IR estimate) or the nets get their
repeaters in the channel, which the next stage (repair_design) decides.

Both project checks fail only where stated: the placed-design check on
VDD_SW, whose four islands (one over each partition, with identical straps,
vias and pins) check_power_grid accepts only for u_part0, and the floorplan
check on one XOR2 of the combiner that global placement left in the centre
channel despite the exclusive region. Not checked: repair, clock tree, routing, IR drop;
every figure through a partition rests on its placement-stage Liberty model
and is an estimate.
