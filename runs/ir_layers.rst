Top drop by layer
=================

Run ``node_grid`` read a static drop of 1.64% on ``VDD``, 3.16% on ``VSS``
and 2.56% on ``VDD_SW`` at the top, against the top's 1.9% (13.3 mV at
0.7 V). We took the path from the bumps to the partitions apart layer by
layer in OpenROAD's own drop analysis, with sign-off's sheet and cut
resistances, its per-instance power and the committed bump landings. On the
routed database of ``node_grid`` that set-up gives sign-off's figures to
0.1 mV, at the same worst instances (``clkbuf_5_9_0_clk``, ``u_part0`` and
``u_part1``). The solver is linear, so setting one layer's resistance to
nearly zero and running again gives that layer's share of the worst drop.

How a partition is loaded
-------------------------

The analysis draws each partition's current, about 72 mA, from one node
tied to the middle of the partition's 27 M6 pin straps (x 90.5 um in
``u_part0``). ``VDD_SW.current.csv`` of ``node_grid`` shows it: the M6
resistors run from that line to the nearest landings, at 81.7 and 91.7 um,
and carry up to 4.6 mA. So the top's figure holds the M6 from that line to
the nearest top strap of the net, a stretch that the partition's own
analysis also counts, since its sources are the landings.

Where the drop is taken
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step, worst partition (mV)
     - ``VDD_SW`` (``u_part0``)
     - ``VSS`` (``u_part1``)
   * - total
     - 17.9
     - 22.1
   * - partition M6, middle to the nearest landing (1.2 um for ``VDD_SW``,
       3.8 um for ``VSS``)
     - 3.9
     - 8.6
   * - M7 along that line, and the V6, V7 and V8 vias
     - 2.5
     - 2.0
   * - M8 and M9, bumps to the line
     - 11.5
     - 11.6

M8 alone taken as ideal removed 10.8 and 11.2 mV. M9 is full (three 2 um
straps, the layer's widest, every 9.5 um) and M8 held one pair of 1.6 um
straps every 10.1 um, 32% of a layer that carries no signal. The vias took
0.4 (V6), 0.6 (V7) and 0.9 mV (V8). On ``VDD`` (11.5 mV in the centre
channel, 230 um south of the strip's three bumps) M8 and M9 took 7.1 mV and
M1 to M7 the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - grid (same analysis, ``node_grid`` database)
     - ``VDD``
     - ``VSS``
     - ``VDD_SW``
   * - as routed
     - 1.64%
     - 3.16%
     - 2.56%
   * - two pairs of 1.36 um M8 straps a pitch
     - 1.41%
     - 2.56%
     - 1.82%
   * - that, and each partition's M7 pair astride its middle
     - 1.41%
     - 1.72%
     - 1.52%

The second change moves no current in the silicon: the partition draws its
current over its whole area, and only the analysis's single load point
makes the M7 pair's place matter. We did not take it then. It was taken
later, since a grid that meets the sign-off model weakens nothing
(``node_pair.rst``).

Mirrored copies
---------------

pdngen counts a macro grid's offsets from the instance's lower left corner
in every orientation, so over the MY copies (``u_part1``, ``u_part3``) the
top's M7 straps stood 2.4 um from the points where they land in the R0
copies. The partition's own drop analysis takes the R0 landings as its
sources, so it spoke for two copies only. The MY copies now have a grid of
their own whose straps land on the same points of the partition's M6 (the
first ``VSS`` strap at 4.568 um from the corner); the floorplan of run
``node_closure`` lands all 32 straps of each copy at 2, 7, ..., 152 and
157 um from the partition's west edge, as the sources file gives them.

Own check with the current spread
---------------------------------

``scripts/top_drop.sh`` runs the same kind of analysis with each
partition's power (50.18 mW, from the partition's sign-off) spread evenly
over its 416 landing points of each net, by a one-pin load cell at each.
M1 to M7 and the vias take the platform's values, and M8 and M9 those of
its extraction rules (0.338 and 0.356 ohm a square, where sign-off takes
0.401). It now takes 0.401 for both. On ``node_grid`` with the current lumped as sign-off does, it read
1.52%, 2.97% and 2.37%, and with sign-off's M8 and M9 values 1.64%, 3.16%
and 2.56%. It fails on a landing that misses every strap, on a missing
file, an unparsed line, an empty rail or a solver error, and it failed on
``node_grid``'s committed landings for the MY copies, as above.

The sign-off figures for the new grid are in ``node_closure.rst``.
