Node, first floorplans and placements
=====================================

The node was synthesized with the partitions as black boxes (3,575 flops
swapped for scan flops), and floorplanned on the views of
the partition's placement of the RTL of 08:20 (outline 161.73 x 141.75 um).
Three floorplans were needed before the grid and the keep-outs held, each
placed at the real clock.

The first grid had the top's M6 straps reach M8 through stacked vias, with no
M7 in the top. pdngen found every area outside the partitions to be an
unjoined channel and stopped:

::

    [WARNING PDN-0178] Remaining channel (171.8660, 11.8410) - (181.6300, 146.5530) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The top grid now has its own M7 straps (a pair every 20 um) between M6 and
M8. The first placement (ring and channels 9.99 um, core equal to the die)
then failed the placed-design check on the supplies:

::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_7222/VSS at location (324.378um, 0.000um).
    [WARNING PSM-0039] Unconnected instance u_part0/VSS at location (90.897um, 79.125um).
    FAIL grid of VSS: PSM-0069
    FAIL grid of VDD_SW: PSM-0025
    CHECK FAILED: 5 faults in .../3_3_place_gp.odb

The rail of the bottom row lay on the die's edge and lost its vias, and the
partitions' VSS straps ended short of the top's at every edge, as pdngen
keeps grids apart. The core now keeps four rows and twenty sites from the
edge, the M8 and M9 pitches divide the distance between the partition rows
and columns so that both grids share their tracks (both snapped to the
tracks, since the partitions' grid was 12 to 18 nm off otherwise), and a
hook after pdngen fills the gaps in the VSS straps (224 gaps). VDD_SW got
pins on its M9 straps.

The floorplan check then failed the ring: ``place_macro`` puts a partition
on the routing tracks, 40 nm further in.

::

    FAIL west ring is 10.03 um wide, not up to 10 um
    FAIL south ring is 10.03 um wide, not up to 10 um

Ring and channels are now 9.72 um (180 sites, 36 rows). The second placement
failed the placed-design check on the error-store SRAMs, which stood 4 rows
below the die's top and were snapped past the core's edge, and on VDD_SW:

::

    FAIL macro u_store.g_store\[0\].u_sram.u_macro lies outside the core
    FAIL grid of VDD_SW: PSM-0069

and the floorplan check found 85 cells in the channels that were not in
their region: 22 sample registers of streams 0 and 1, whose inverters (the
scan flops have only QN) had been taken for the boundary cells, 11 such
inverters, and 52 port and placement buffers. The SRAMs now stand 8 rows
below the top, the region's cells are traced through inverters and buffers
to their registers (346 cells instead of 240), and the check admits buffers
and inverters as repeaters.

.. list-table:: Second placement, slow corner, ideal clocks, placement parasitics
   :header-rows: 1

   * - figure
     - flow constraints
     - functional mode
   * - worst setup slack
     - -743.3 ps
     - -199.1 ps
   * - total negative slack
     - -219,721 ps
     - -81,474 ps
   * - worst hold slack
     - +16.5 ps
     -

With scan_en free, the worst paths are the unbuffered scan enable into the
sample registers' SE pins. In the functional mode the worst path is the
isolation enable, through its buffer tree to every clamp, and a clamp driving
35 fF of wire to its boundary register.
