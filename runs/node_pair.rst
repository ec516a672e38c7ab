M7 pair at the partitions' middles
==================================

Run ``clean4`` left the node open on one item, sign-off's static drop on
``VSS``: 2.56% at ``u_part1`` against the top's 1.9%, with ``VDD_SW`` at
1.80%. Sign-off's analysis draws each partition's whole current from one
node tied to the middle of its M6 pin straps, and the regular M7 pattern
lands 1.1 um (``VDD_SW``) and 3.9 um (``VSS``) from that line
(``ir_layers.rst``). The model is conservative rather than wrong, so we met
it in the grid. ``flow/steq_node/supplies_join.tcl`` now adds a ``VSS`` and
a ``VDD_SW`` strap on M7 astride each partition's middle, 0.104 um apart,
each a copy of its net's nearest strap moved by whole M7 tracks, with the
copied strap's vias wherever they still land on the net's M6 pin or M8
strap (428 vias for the eight pieces). The copies stand at the same
partition-local points in the MY copies (``VSS`` at 80.5 um and ``VDD_SW`` at
81.232 um from the partition's west edge in R0), so
``signoff/steq_part_sources.toml`` gains 26 landings a net, 442 in all.

Run ``grid18`` rebuilt the grid of ``clean4``'s final node with the old and
the new scripts (``pdngen`` and ``supplies_join.tcl`` again on the routed
database), regenerated the sources from each, and ran
``scripts/top_drop.sh`` both ways with ``clean4``'s sign-off power. With the
current lumped as sign-off does, the unchanged grid gives sign-off's own
figures of ``clean4`` at the same points, so the comparison stands for
sign-off's.

.. list-table:: Top drop, run ``grid18`` on ``clean4``'s database
   :header-rows: 1

   * - grid, loading
     - ``VDD``
     - ``VDD_SW``
     - ``VSS``
   * - ``clean4``, lumped
     - 1.61%
     - 1.80%
     - 2.56% (``u_part1``, 262.071, 78.837)
   * - with the pair, lumped
     - 1.61%
     - 1.46%
     - 1.69%
   * - ``clean4``, spread over the landings
     - 1.61%
     - 1.36%
     - 1.21%
   * - with the pair, spread
     - 1.61%
     - 1.30%
     - 1.17%

``VDD`` is set in the centre channel (``clkbuf_2_2_0_clk``) and does not
move. We also tried wider M8 straps (1.52 um at the kit's 1.0 um wide-metal
spacing, the most that two pairs a pitch allow). That build of the grid left
``VDD_SW`` unconnected in the analysis (``PSM-0069``), so it was not taken,
and M8 stays at 1.36 um.

The same commit moves the MY copies' M9 straps onto the top grid's tracks.
pdngen kept the 9.526 um pitch unsnapped and snapped each strap on its own,
and counted from the R0 corner 6 of the 68 partition straps of the MY copies
landed one track east of the top's. Two ``VSS`` straps then merged into
2.08 um of M9 in the east-west channel (review finding G9). Counted from its
own corner, none is off. The floorplan now stops (``FLW-0944``) when two
straps of one net on M8 or M9 merge wider than 2 um. Rebuilt with the old
``pdn.tcl``, ``clean4``'s grid fails it at x 280.316 to 282.396 um, and the new
grid passes. Narrower off-track overlaps of ``VSS`` on M8 in the centre
channel (1.44 um merged) remain and are within the limit.

Run ``trial18`` took the node with the change from its floorplan through
its ECO (``make eco-node FLOW_CORES=5`` on a copy of ``clean4``'s build,
commit ``f5ae92c``, partition stages up to date). Global routing ended with
no overflow, and M7 demand stayed at 22,797 of 1,408,062 (1.62%) against
1,415,252 resources in ``clean4``. Detailed routing and the ECO ended with
0 violations, and the flow's final report gives a worst setup slack of
+15.1 ps at SS. Sign-off's ``power`` and ``ir`` checks alone on that node
(1.6d, ``--only power,ir``, a folder of their own) passed with ``VDD``
1.61%, ``VDD_SW`` 1.46% and ``VSS`` 1.69%, as the analysis above gave, and
221.99 mW. The full sign-off of the built node is in the release record.
