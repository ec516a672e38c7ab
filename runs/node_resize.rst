Node, placement and repair on the final partition views
=======================================================

The node was placed again on the views of the partition's run
``part_resize_final`` (161.5 x 141.8 um), with two RTL changes for the two
paths that the first placement showed crossing the die in one cycle. The
samples now wait a cycle by the pins while the block sequencer in the strip
decides whether they belong to a block, and the partials take a second
register from the channels into the strip before the combiner adds them.

::

    [INFO FLW-0950] partition 161.51 x 141.75 um, ring and channels 9.72 and 9.72 um, strip 49.14 um
    [INFO FLW-0951] die 0 0 352.188 352.080, core 1.080 1.080 351.108 351.000
    [INFO RSZ-0038] Inserted 814 buffers in 283 nets.

We timed the placed and repaired database in each mode's own SDC at the slow
corner, with placement parasitics, ideal clocks and the partition's
placement-stage Liberty, so every path through a partition is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - node_gp (before)
     - this run
   * - functional WNS
     - -355.4 ps
     - +39.6 ps
   * - functional TNS
     - -18,359 ps
     - 0
   * - mbist WNS
     -
     - +39.6 ps
   * - shift WNS
     -
     - +3,773 ps
   * - hold WNS
     - +8.9 ps
     - +8.5 ps
   * - cells at synthesis
     - 16,918
     - 17,251

The worst functional path is now inside the combiner (``mid_local`` and the
miss pulse). The flow's own SDC leaves ``scan_en`` free so that repair sees
shift paths, and it reads -215.7 ps there, all of it ``scan_en`` timed at
941 ps into about 3,600 scan-enable pins; no sign-off mode times that path.
The placed check still fails on ``VDD_SW``: the four partitions' switched
grids are separate islands by design (the top's straps are split at every
partition edge), and ``check_power_grid`` accepts only one of them. Clock
tree, routing and IR were not run.
