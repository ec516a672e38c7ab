VDD at the east side of the centre channel
==========================================

Sign-off of run ``node_closure4`` read 2.00% of static drop on ``VDD``
(14.0 mV) at ``clkbuf_5_10_0_clk`` (x 178.6 um, y 108.3 um), a BUFx12 of the
clock tree on the east side of the centre channel, against the top's 1.9%.
The run before it, ``node_closure``, had its worst point at another BUFx12
in the same column (``clkbuf_5_8_0_clk``, x 178.6 um, y 96.4 um). That
build also had the 5.28 um M9 join that broke M9.W.5 and has since been
taken out (``runs/ir_channel_ties.rst``).

Set-up
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - database
     - ``6_final.odb`` of ``node_closure4`` after its ECO, grid rebuilt from
       copies of ``pdn.tcl`` and ``supplies_join.tcl`` of each variant (the
       signal wiring is kept and not read)
   * - load
     - each top cell at its total power in sign-off's
       ``power/instances.tsv`` of the same run (12.29 mW over 22,758 cells),
       1.2 mW for each error-store SRAM, no load in the partitions
   * - resistances
     - M1 to M7 and vias from the platform's ``setRC.tcl``, M8 and M9 from
       the extraction rules, as in ``scripts/top_drop.tcl``
   * - sources
     - the ``VDD`` bump points of ``signoff/steq_node_sources.toml``
   * - tool
     - OpenROAD's ``analyze_power_grid`` on ``VDD`` alone

The figures are compared with each other only. Without the join, this
set-up gives 13.37 mV at the same buffer, where sign-off, with the join,
gave 14.0 mV.

Where the drop is taken
-----------------------

The channel's standard-cell rows run from x 173.5 to 179.2 um. Its two
``VDD`` straps on M5 stand at 174.18 and 179.58 um; only the west one lies
over the rows, so the rails' via stacks (M2 to M5) are all at 174.18 um, and
the east strap meets no rail. A cell on the east side draws its current
along up to 4.4 um of the 18 nm M1 and M2 rails::

    via VIA23_1_3_36_36 174130 108796 174230 108824      (every VDD rail)
    via via5_6_120_288_1_2_58_322 179520 109449 179640 109737  (east strap: M6 only)

.. list-table:: Worst ``VDD`` drop, with the bridges of the next table in place
   :header-rows: 1

   * - resistances
     - mV
     - at
   * - as extracted
     - 12.86
     - ``clkbuf_5_10_0_clk``
   * - M1, M2, V1 and V2 near zero
     - 5.09
     - ``clkbuf_5_10_0_clk``
   * - M3 to M6, V3 to V5 near zero
     - 7.44
     - ``clkbuf_5_10_0_clk``

The two figures overlap, since the rails and the M5 stacks are in series.

Variants
--------

.. list-table:: Worst ``VDD`` drop by region, mV
   :header-rows: 1

   * - grid
     - centre, south half
     - centre, north half
     - east-west channel
     - south ring
     - strip
   * - ties only (as committed before)
     - 13.37
     - 10.88
     - 6.64
     - 6.94
     - 7.27
   * - M9 bridges to the west neighbour, 2 um high at a 5 um pitch
     - 12.86
     - 9.71
     - 6.55
     - 6.89
     - 7.15
   * - bridges and a ``VDD`` strap on M5 at 176.88 um with the rails' stacks
     - 8.97
     - 7.19
     - 6.56
     - 6.88
     - 5.64
   * - as above, and two more M7 ``VDD`` straps in the south half
     - 8.84
     - 7.19
     - 6.57
     - 6.86
     - 5.64
   * - bridges and the M5 strap in the south half only (committed)
     - 8.99
     - 9.71
     - 6.55
     - 6.88
     - 7.15

Change
------

``flow/steq_node/supplies_join.tcl``

* joins the channel's M9 ``VDD`` strap to the ``VDD`` strap over the west
  partitions, 1.28 um away, by 70 M9 pieces 2 um high at a 5 um pitch.
  The deck's M9.W.5 takes what is left of M9 after two shrinks of 1 um; a
  piece 2 um high between two 2 um straps leaves nothing, where the 5.28 um
  join of ``node_closure4`` left 8 markers. The join gave 8.50 mV in the
  south half and 9.72 mV in the north in the study of
  ``runs/ir_channel_ties.rst``; the bridges give the same within 0.05 mV.
* adds a ``VDD`` strap on M5 half-way between the channel's two, from the
  ring to the east-west channel (x 176.892 um on its track, y 1.3 to
  151.5 um), with a copy of each of the west strap's via stacks whose ends
  land on a ``VDD`` rail and an M6 strap at the new place (865 vias).

The first version ran the strap over the whole channel (2,012 vias). Its M5
strap and M3 pads took 9 tracks from the channel, and the next build's
global routing left 2 overflows on M6 at the channels' crossing (a net from
the east-west channel jogged inside ``u_part2``'s east edge), where the
node had routed clean before. The south half, where the worst point lies,
uses few tracks, so the strap now stops at the east-west channel, and the
node's global routing gets 100 congestion iterations in place of 30.

The M7 straps gave 0.13 mV more and were left out.

Not checked in this study: DRC of the copied stacks (the sign-off run of
the node built with the change reads it), ``VSS`` and ``VDD_SW``, and the
drop with the partitions' current. Sign-off's figure for the node built
with this change is in the record of that run.
