VDD ties in the centre channel
==============================

Sign-off of run ``node_closure`` read 2.14% of static drop on ``VDD``
(15.0 mV at ``clkbuf_5_8_0_clk``, x 178.6 um y 96.4 um) in the south half of
the north-south centre channel, against the top's 1.9%. We looked at the
grid there on the floorplan and placed databases of run ``node_closure2``,
with OpenROAD's own drop analysis in the set-up of ``ir_layers.rst``.

What the grid holds
-------------------

The channel has one pair of 0.544 um M7 straps off the top grid's 20 um
pattern (``VDD`` at x 173.568 um, ``VSS`` at 178.624 um) from the ring to
the strip, 22 of its 152 M7 tracks, and one 2 um M9 ``VDD`` strap at x
172.476 um. pdngen ties that M9 strap down to the M7 strap through a short
``VDD`` stub on every ``VDD_SW`` M8 track that crosses the channel.
``supplies_join.tcl`` then replaced every such stub, vias included, with the
``VDD_SW`` bridge (81 gaps filled, 243 ``VDD`` shapes removed). Ties were
left only on six tracks in the north, where the two grids' M8 lie 80 nm
apart. The south half of the channel therefore hung on 146 um of M7 fed
from the ring and the east-west channel alone.

Set-up
------

A copy of ``3_place.odb`` with 20.8 mW spread over the top's cells by area,
1.2 mW for each error-store SRAM, no partition load, and the bumps of
``signoff/steq_node_sources.toml`` as sources. 1,814 repair buffers of the
placed database had no supply pins connected until ``global_connect``,
which the analysis runs first. The figures are in this set-up and are
compared with each other only. Each layer's share was read by setting its
resistance near zero and running again.

.. list-table:: Worst ``VDD`` drop of the south half of the channel (11.22 mV)
   :header-rows: 1

   * - stretch of the path
     - mV
   * - bumps to the strip's M8 at x 174 um, between the bump columns
     - 4.4
   * - strip down to the east-west channel and the ring (M9 over the partitions)
     - 3.0
   * - along the channel's M7
     - 3.2
   * - M7 down to the cell
     - 0.6

.. list-table:: Variants, worst ``VDD`` drop in mV
   :header-rows: 1

   * - grid
     - south channel
     - north channel
     - east-west channel
     - ring
     - M7 tracks of the channel
   * - as built
     - 11.22
     - 11.55
     - 8.86
     - 8.81
     - 22
   * - a second M7 pair in the channel
     - 9.87
     - 10.76
     - 8.84
     - 8.79
     - 44
   * - ties on one ``VDD_SW`` track in four
     - 9.03
     - 11.49
     - 8.94
     - 8.86
     - 22
   * - ties on one track in four, channel M9 joined to its west neighbour
     - 8.50
     - 9.72
     - 8.77
     - 8.75
     - 22

Ties on every track gave no more than on one in four. ``VSS`` stayed at
5.90 mV in every variant. A ``VDD`` bump column at x 189 to 203 um, a
package change, would take the east-west channel and the ring down by
about 1.2 mV and the channel less than the ties do.

Change
------

``flow/steq_node/supplies_join.tcl`` keeps the ``VDD`` stub and its vias on
every fourth ``VDD_SW`` M8 track across the centre channel, counted from
the south, and draws no bridge there (14 ties, about every 20 um, and 38
bridges in place of 50). It also joined the channel's M9 ``VDD`` strap to
the ``VDD`` strap over the west partitions beside it, 1.28 um away, into
one strap of 5.28 um, which breaks the deck's maximum M9 width of 2 um
(M9.W.5, 8 markers in the sign-off of ``node_closure4``). The study checked
spacing only. The join has been taken out again, and the ties alone gave
9.03 mV in place of 8.50 mV in the table above. No M7 track is used. A spacing script over the
supply metal of M7 to M9 between x 160 and 192 um passed on the change and
failed, as it should, on a join widened on purpose to 0.596 um from
``VSS``. ``check_power_grid`` found all three nets connected.

If sign-off's figure falls in the same ratio (0.76), the 2.14% becomes about
1.63%. That is an estimate, and the sign-off figure of the node built with
the change is in ``node_closure4.rst``. Not checked in this study: the
``VDD_SW`` drop with 12 fewer bridges (the partitions had no load here),
routing DRC at the kept stubs, and the north half of the channel, whose
cells near x 178.4 um lie 4.6 um from the M7 ``VDD`` strap.
