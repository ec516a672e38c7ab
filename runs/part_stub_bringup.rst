Partition flow bring-up on a stand-in
=====================================

Before the partition's RTL linted, we brought the flow up to global placement
on a stand-in with the real port list of the partition, the six memory
wrappers and a few complex multipliers (9,680 um2 with the SRAMs). It ran the
scan-flop swap after synthesis (770 flops), the outline, the pins, the SRAM
columns, the grid and global placement.

The placed-design check failed on its first run:

::

    FAIL supply pin place13159/VDD is on no POWER net
    FAIL supply pin place13159/VSS is on no GROUND net
    FAIL grid of VDD: PSM-0069
    CHECK FAILED: 12 faults in .../3_3_place_gp.odb

The buffers that timing-driven placement adds join no supply, because the stock
flow runs ``global_connect`` only in its final report. We now connect them in a
hook after global placement. The grid errors came from ``check_power_grid`` on
cells that are not yet legalized, whose rails lie off the row rails, so the
check now judges the grid and the fixed instances (SRAMs and taps) alone, and
the supply pins of every cell are checked by net.

The pin placer also refused to put the north pins into one shared region
(PPL-0078, all groups in one section), so each bus now gets its own stretch of
edge, laid out in order.
