Node sign-off, first run on a routed node
=========================================

``signoff run signoff/steq_node.toml --record`` on the node routed in the
fourth section of ``node_route`` (views and GDS of ``part_freeze``),
started at 22:34. The run had not ended when this record was written;
these are the checks that had reported by then, in the tool's words:

::

    PASS lock, design, placement, size, structure, equiv, parasitics, corners, bench, grid
    FAIL crossings   11 of 13 items passed
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
         fail synchroniser/u_tap.u_bridge.done_toggle: ... logic between stage 1 (u_tap.u_done_sync.stage[0])
              and u_tap.u_done_sync.stage[1] takes u_tap.state[0] (a clear or an enable goes under gated_by)
    FAIL electrical  10 of 19 items passed
         fail slew/func/SS: 55 pins over; worst edge_tap_valid[0]$_SDFF_PN0_/D 0.4602 ns (at most 0.32)
    FAIL slack       58 of 63 items passed
         fail output_setup/func/SS: -0.030198 ns (at least 0), u_part0/scan_out[2] to scan_out[2]; 2 of 103 endpoints miss
         fail hold/func/FF: -0.005545 ns (at least 0), err_in_data[0] to u_link.in_data[0]$_DFF_P_/D; 5 of 8699 endpoints miss

Checks that reported later in the same run:

::

    PASS constrained, clocks, exceptions, sdc, coverage, macros, power, rtl, mutants, lvs
    FAIL gatesim     22 of 23 items passed
         fail pending/*: nothing fails under the pending row steq_node:gatesim: remove the row
    FAIL routing     5 of 6 items passed
         fail rules/Short/M6: 1 in .../routing/violations.txt: edge_err_valid[0] and inst:u_part2 at 171.187 218.384 um
    FAIL ir          0 of 3 items passed
         fail drop/VDD: 6.3973 % (at most 1.6), 44.8 mV at clkbuf_leaf_352_clk (178.254, 42.39)
         fail drop/VSS: 5.759 % (at most 1.6), 40.3 mV at u_part1 (261.816, 78.837)
         fail drop/VDD_SW: 3.5314 % (at most 1.6), 24.7 mV at u_part3 (261.816, 230.709)

gatesim's failure is the pending row of the first pass, taken out after
this run had read it: the bench passes on the routed node's netlist. rtl
passes with one compare point (``u_comb.drop_high[1]``) resting on random
cycles. The top's drop (review finding R7) is four times its limit: VDD is
fed only by the bumps over the strip, and the always-on cells at the south
end of the centre channel draw through about 300 um of channel straps.

The crossings entries are corrected in ``signoff/steq_node.toml`` (no
shift-mode entry for ``rst_n``, since sign-off searches no crossing in
shift mode; ``u_tap.state`` under ``gated_by`` of the read-done
synchronizer, which Test-Logic-Reset clears). Slew and slack need a repair
on the routed node's parasitics, the ECO step that the partition has and
the node does not have yet. The drop analysis of this run read the supply
sources committed before the node's floorplan moved by 0.08 um; the
sources are written again from the new floorplan for the next run.

The project's own checks on the same databases:

::

    scan_shift: node PASS, 2 chains, 1937 to 1937 flops, 11994 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios   (final netlists of both levels, 346 s)
    FLAT func SS setup -75.7 ps tns -109.4 ps hold 23.5 ps tns 0.0 ps
    FLAT func FF setup 136.8 ps tns 0.0 ps hold -6.5 ps tns -26.7 ps
    FLAT shift SS setup 3816.5 ps tns 0.0 ps hold 23.5 ps tns 0.0 ps
    ok   SLVT share of steq_part: 7292 of 53940 cells, 13.5% (at most 35%)
    ok   SLVT share of steq_node: 3741 of 21641 cells, 17.3% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 21641 in the top and 53940 in each partition, 237401 (132,000 within 10%)
    FAIL the top's cells take 90.4% of its area, over the placement density of 50%
    FAIL drop along the channel straps: 5.827% of 0.7 V (at most 1.6%)
    FLAT shift FF setup 3897.1 ps tns 0.0 ps hold -6.5 ps tns -26.7 ps
    FLAT mbist SS setup -75.7 ps tns -109.4 ps hold 23.5 ps tns 0.0 ps
    FLAT mbist FF setup 136.8 ps tns 0.0 ps hold -6.5 ps tns -26.7 ps
    flat_timing: FAIL, 5 of 6 sessions

Flat timing's setup miss lies on scan paths across the boundary in
functional mode: ``scan_in[0]`` through the node's buffers into
``u_part0``, whose first cells behind the pin are hold buffers, where the
slew reaches 1.1 ns; the partition's views bound no slew at their inputs,
so the node's repair did not see it. The power-down run on the final netlists of both levels failed with 2,838
errors, every one ``scan_out unknown with the rail off`` from cycle 31, while
the sums stayed exact over 4,608 beats; its cause is not analysed.

.. image:: steq_node_routed.png
   :width: 320
   :alt: routed node, four partitions and the strip
