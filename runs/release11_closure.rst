Release 1.1 closure: port-input hold, ECO closing passes, power-down on gated netlists
=======================================================================================

Run ``clean7`` (commit ``7522ca4``) met both power goals with the SRAM clock
gates and signed the partition off, but the node failed sign-off on hold
(-4.3 ps at FF in every mode) and the own power-down run failed on the final
netlists. This record gives the causes, the changes made for them, and the
trials that were run, and the release run ``clean8`` that followed them.

Hold at the node's port inputs
------------------------------

Both failing endpoints are port registers behind ``psum_in_data``. The input
delay is 0 against the register nearest the mean clock arrival (the SDC's
``at_mean_arrival``), so the check compares the port's wire and input buffer
with the capture register's clock skew to that reference. From sign-off's
FF report in ``clean7`` (func)::

    0.2692 ^ u_comb.quiet[7]$_SDFF_PP0_/CLK      (reference, clkbuf_leaf_154)
    0.2849 v psum_in_data[17] (in)
    0.3039 v input115/Y (BUFx2_ASAP7_75t_L)
    0.3237 v u_comb.in_data[17]$_SDFF_PP0_/D
    0.3140 ^ u_comb.in_data[17]$_SDFF_PP0_/CLK   (clkbuf_leaf_20)
    0.3280   data required time (10 ps uncertainty, 4.1 ps hold)
   -0.0043   slack (VIOLATED)

We timed the same path as the node's ECO does (both corners, the flow SDC,
the flow's RCX parasitics) on the database before the ECO and on the final
one. The clock arrivals are the same to 0.8 ps; only the port's wire changed:

.. list-table::
   :header-rows: 1

   * - fast corner, flow view
     - before the ECO (``base/6_final``)
     - after the ECO (``eco/6_final``)
   * - port arc (driver into the wire)
     - 24.00 ps
     - 15.70 ps
   * - ``input115``
     - 22.96 ps
     - 19.03 ps
   * - wire capacitance of ``psum_in_data[17]``
     - 13.5 fF
     - 9.4 fF
   * - hold slack
     - +11.46 ps
     - -1.63 ps

The net's own route was not touched (its resistance in the SPEF is the same,
2,236.87 ohm in 7 segments). Its neighbours were: the ECO put hold buffers on
other port inputs of the same bundle and routed their nets again, and the
wire lost the coupling to them. Before the ECO the path had 11.46 ps, above
the 10 ps margin of the hold repair, so the repair left it alone, and after
the routing nothing timed it again. Sign-off's reference register
(``u_comb.quiet[7]``, chosen at FF alone) is 2.7 ps earlier than the flow's
(``sample_data_q[30]``, chosen over both corners), which makes up the rest.

Partition margins
-----------------

The partition's worst hold path in ``clean7`` (+1.5 ps at FF) is of the same
kind: ``cfg_pwr_shift[3]`` to ``pwr_shift_q[3]``, with no SRAM pin or gate on
it. In the flow view it had +10.12 ps before the partition's ECO and +0.63 ps
after it. Its wire lost 5.5 fF of coupling to ``cfg_pwr_floor[10]``, whose
path got hold buffers in the ECO, and the port arc fell from 23.07 to
16.75 ps. In release 1.0 the same path had +8.3 ps.

The setup loss (+15.0 to +5.0 ps at SS) has another cause. The worst path
(``gradient_i_upper_2[0]`` to ``coarse_i_3[4]`` in lane 0) is launched
15.3 ps later and captured 10.5 ps later than in release 1.0, and its logic
is 11.6 ps slower after the new placement. The tree was built again around
the gates: ``clk (in)`` is 6.8 ps later at SS and the registers' mean
arrival 9.4 ps later. None of the partition's SRAM or gate paths is near
its limit (setup +130 ps or more, enable checks +303 ps setup and +89 ps
hold, read by ``sta`` on ``clean7``'s sign-off output).

Changes
-------

Both ECO stages (``flow/steq_part/eco.tcl``, ``flow/steq_node/eco.tcl``) now
end with closing passes (``flow/eco_close.tcl``). After the last detailed
route, a pass extracts the database with OpenRCX, reads the SPEF for both
corners, and reads the worst setup and hold at each corner and the slew and
capacitance violations. Paths from ``scan_en`` and ``test_mode`` are left out
of this verdict, because every sign-off mode holds them by case analysis. A
violation leads to another repair, legalization of the changed cells and
routing of their nets, and then to another pass. After the third pass a
violation stops the stage (FLW-0974) with the worst paths named. Each pass's
figures are logged (FLW-0970, FLW-0971).

The flow SDCs of both levels give every data input 10 ps of hold margin
(``input_hold_margin``, a minimum input delay of -10 ps), so that the
repair buffers the port bundles with room for the coupling that later
routing takes away. The sign-off modes and the sessions that write timing
views keep 0. Setup is not affected.

Trials
------

The changed stage ran on copies of ``clean7``'s routed databases (before the
ECO), each in its own work folder, with 4 threads for the partition and 8
for the node.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - partition ECO
     - 418 cells new or resized in the ECO, 828 nets routed again. Pass 1:
       setup +3.56 ps (slow), hold +14.28 (slow) and -2.68 ps (fast), no
       slew or capacitance violation. 28 cells changed and 69 nets routed
       again. Pass 2: setup +12.64 and +152.34 ps, hold +29.89 and
       +8.73 ps, no violation left. Final report and GDS written.
       ``signoff run --only slack`` on it: setup +12.6 ps, hold +10.0 ps
       (``clean7``: +5.0 and +1.5 ps).
   * - node ECO, first try
     - 539 cells new or resized, 1,013 nets routed again, access retry on
       ``u_store.buffer_data[25]`` (271 nets), 162 router markers left after
       the second routing pass. Pass 1: setup +8.44 ps (slow), hold
       +24.35 ps (slow) and -1.74 ps (fast). Pass 1 then ran every repair:
       ``repair_design`` changed nothing, and the setup repair took 245
       endpoints (worst -45.59 ps, on the scan enable pin of
       ``u_tap.read_copy[17]``) and stopped in its first iteration with
       RSZ-0074 (no tree from the global routes of ``place5923``'s net, a
       route to 1 of 32 pins), so the stage failed. The first version of
       this record named ``repair_design`` as the step that stopped; the
       log (``6_eco.log``, lines 8,406 to 8,413) shows ``repair_timing
       -setup``.
   * - node ECO, second try
     - ``repair_design`` runs in a closing pass only for a slew or
       capacitance violation. Started at 14:35 UTC; it ended with the
       session in the ECO's second detailed routing pass, before pass 1.
   * - node ECO, third try
     - See "Closing passes that repair what they found" below.

The stop was seen once on a bad input: the closing passes, set to a single
pass, were run on ``clean7``'s final partition database (the ECO's result,
timed with the new 10 ps input margin), and stopped the session::

    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 162.32 ps, hold -9.37 ps
    [ERROR FLW-0974] violations left after 1 passes: cfg_pwr_shift[3] to pwr_shift_q[3]$_DFF_P_/D (-9.37 ps); 0 slew and 0 capacitance violations

The pass 1 figures confirm the cause at both levels: without the closing
passes both ECOs would have handed on a database with a hold miss at FF.

Closing passes that repair what they found
------------------------------------------

In the node's first trial, pass 1 found only a hold miss at FF (-1.74 ps)
but ran every repair, and the setup repair took 245 endpoints whose worst
was a scan enable pin at -45.59 ps, a path that no sign-off mode times. It
stopped on RSZ-0074: the resizer estimated the changed nets from their
global routes, and ``place5923``'s net, which the access retry had routed
again in its old guides, had a route to 1 of its 32 pins. Since commit
``18b2e69`` a pass

- runs each repair only for its own kind of violation (FLW-0975 logs which),
- sets paths from ``scan_en`` and ``test_mode`` false in its session, so
  that its repairs see what its verdict sees, and
- estimates the nets that its repairs change from placement
  (``est::set_parasitics_src placement``) and keeps the extracted
  parasitics of the rest; each changed net is then routed again, globally
  first.

On ``clean7``'s partition, setting the source this way left the worst
slacks on the read SPEF unchanged (hold +0.63, setup +5.04 ps).

The node's third trial ran with this change on a copy of ``clean7``'s
routed node, at 4 threads, from 16:10 UTC. The ECO took the same path as the
first trial up to pass 1, which read the same figures::

    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup 8.44 ps, hold 24.35 ps
    [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 194.47 ps, hold -1.74 ps
    [INFO FLW-0971] pass 1: 0 slew and 0 capacitance violations
    [INFO FLW-0975] pass 1 repairs: design 0, setup 0, hold 1
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0990] 7 cells new or resized
    [INFO FLW-0991] 14 nets routed again

The repair went through without RSZ-0074. The trial was stopped at 18:38
UTC in pass 1's routing, before pass 2, when the fault below was found in
the release run; its pass 2 was not seen.

In-session extraction rewrote the wires
---------------------------------------

Run ``clean8`` (commit ``18b2e69``) built both levels, and both ECOs passed
their first closing pass without a violation (partition: setup +6.11 ps,
hold +5.54 ps; node: setup +5.33 ps, hold +3.44 ps, flow view with the
10 ps input margin). Sign-off then failed the partition on routing, DRC and
LVS::

    fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 98.616 15.615 um, ...
    fail rule/M3.S.6: 919 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rule/V1.M2.EN.2: 15444 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rules/Corner_Spacing/M3: 2731 in .../routing/violations.txt ...
    SIGNOFF FAIL steq_part (not signed off): 24 passed; failed: routing, drc, lvs

The ECO's own detailed route had ended with 0 violations. The closing pass
ran ``extract_parasitics`` in the ECO's session and the stage then wrote that
database. OpenRCX rewrites the wire of every net that it extracts: on
``clean7``'s final partition, before and after ``extract_parasitics`` in one
session, the wires went from 2,197,708 to 401,363 shapes and 54,106 nets
changed (count and length of each ``dbWire``). ORFS's final report extracts
too, but never writes the database afterwards, so no earlier run showed it.
The partition trial of the previous record was judged by sign-off's slack
check alone, on such a database; its figures are timing only.

Since commit ``a6d9723`` a pass writes a copy of the database, extracts it in
an OpenROAD session of its own (``flow/eco_extract.tcl``, FLW-0976 when no
SPEF comes back) and reads only the SPEF. On ``clean7``'s final partition
that session took 16 s at 4 threads, and its SPEF equalled the final
report's byte for byte, apart from the date line. ``make signoff`` in
``clean8``'s clone then ran again at ``a6d9723``; see ``runs/clean8.rst``.

Power-down run on the gated netlists
------------------------------------

The own power-down run failed on ``clean7``'s final netlists with 4,132
errors, every ``psum_out`` beat unknown from cycle 5,704. We traced the
first unknown back in Icarus, with a copy of the bench that dumps the
sample buffer of ``u_part0`` and a copy of the memory model that prints its
inputs at each clock edge::

    RTL      2977.324 u_buffer.u_clock_gate.u_cell.int_fwire_IQ = 1
    netlist  2977.324 u_buffer.u_clock_gate.u_cell.int_fwire_IQ = 1
    both     2977.794 CLK = 1, GCLK = 1, ce_in = 0, we_in = 0  (cycle 3165 to 3166)
    RTL      2977794 u_macro posedge clk: ce_in=1 we_in=1 addr_in=00
    netlist  2977794 u_macro posedge clk: ce_in=0 we_in=0 addr_in=00
    first difference: 2977.794 u_buffer.u_macro.rd_out  RTL 0, netlist x
                      5352.878 u_part0.psum_data          netlist x
                      5366.052 psum_out_data              netlist x

The gate's model is not at fault. Its latch follows the Liberty statetable
of ``ICGx5_ASAP7_75t_L`` (the enable passes while ``CLK`` is low and is held
while it is high), goes to X when the rail returns and takes the enable
again on the next low phase, as on the RTL. The design is not at fault
either: the enable, write enable and address reach the macro at the same
times as on the RTL, and ``SE`` stays low. The fault is the order of events
in a zero-delay simulation. The gate's ``and`` puts one more event between
the clock edge and the macro, so the macro read the enable and address that
the ungated flops had just launched for the next cycle, and every access
whose enable fell on that edge was lost. Release 1.0 had no gate there.

The memory models of the own simulations (``tests/benches/sim_models.py``)
now hold every input 1 ps past the clock edge, which is the hold that
sign-off's timing checks at the macro pins. The run is otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - run (final netlists of ``clean7``)
     - time
     - result
   * - before the change
     - about 14 min
     - fail, 4,132 errors from cycle 5,704
   * - after the change
     - 1,250 s
     - pass, 4,608 beats, 5,147 words forwarded, 4 rail-off periods
   * - after the change, partition netlist with the sample buffer gate's
       ``ENA`` tied to 0
     - 1,149 s
     - fail, 4,132 errors from cycle 5,704
   * - after the change, RTL
     - 21 s
     - pass

Sign-off's function check passed on the same netlists because it simulates
in Verilator with two-state values and its own cell models, where this
ordering does not arise, and because it never makes the partitions'
registers unknown. We read only its command lines, not its models. The
four-state and scan-shift runs on the netlists were not repeated with the
change.

Clock insertion and skew
------------------------

We ran ``scripts/clock_skew.sh`` on the sign-off outputs of release 1.0
(run ``base``) and of run clean7 at both levels, with the
release 1.0 run as the reference. All nine modes and corners gave figures
at both levels in both releases, and all four runs passed. The three modes
give the same arrivals, so each corner is listed once. Figures are the late
arrival of the rising edge of ``clk`` at each clock pin, in ps. The SRAM
rows depend on the fakerams' typical-only views, so they are estimates.

In release 1.1 only the SRAM clocks are gated, with one ICGx5 per SRAM (six
in the partition and two in the node). No register is gated at either
level. In the partition the gate adds about 20 ps to the SRAMs' arrival
(mean 272.2 to 293.8 ps at SS) and narrows their spread from 27.4 to
17.8 ps. The rebuilt register tree is 6 to 9 ps later and its skew grows by
2 to 3 ps. In the node the registers are 15 to 23 ps later, and the spread
of the four partition ``clk`` pins grows from 9.7 to 20.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - sinks
     - release 1.0, min to max
     - skew
     - run clean7, min to max
     - skew
   * - partition
     - SS
     - 6,814 registers
     - 240.3 to 278.7
     - 38.4
     - 248.4 to 290.3
     - 41.9
   * - partition
     - SS
     - 6 SRAMs
     - 258.3 to 285.7
     - 27.4
     - 286.4 to 304.3 (gated)
     - 17.8
   * - partition
     - TT
     - 6,814 registers
     - 177.8 to 206.6
     - 28.7
     - 184.5 to 215.3
     - 30.8
   * - partition
     - TT
     - 6 SRAMs
     - 191.3 to 215.0
     - 23.8
     - 211.1 to 226.8 (gated)
     - 15.7
   * - partition
     - FF
     - 6,814 registers
     - 143.6 to 166.6
     - 23.1
     - 149.3 to 174.0
     - 24.7
   * - partition
     - FF
     - 6 SRAMs
     - 154.2 to 176.5
     - 22.2
     - 169.5 to 184.3 (gated)
     - 14.8
   * - node
     - SS
     - 3,881 registers
     - 379.9 to 471.0
     - 91.1
     - 395.3 to 488.2
     - 92.9
   * - node
     - SS
     - 2 SRAMs
     - 435.9 to 476.9
     - 41.0
     - 466.4 to 478.6 (gated)
     - 12.3
   * - node
     - SS
     - 4 partition pins
     - 216.9 to 226.6
     - 9.7
     - 231.2 to 251.7
     - 20.4
   * - node
     - TT
     - 3,881 registers
     - 293.0 to 378.8
     - 85.8
     - 311.7 to 394.9
     - 83.2
   * - node
     - TT
     - 2 SRAMs
     - 345.5 to 385.1
     - 39.6
     - 372.4 to 384.3 (gated)
     - 11.9
   * - node
     - TT
     - 4 partition pins
     - 171.5 to 180.5
     - 9.0
     - 183.0 to 204.6
     - 21.6
   * - node
     - FF
     - 3,881 registers
     - 243.6 to 326.4
     - 82.9
     - 264.8 to 341.6
     - 76.8
   * - node
     - FF
     - 2 SRAMs
     - 293.4 to 333.0
     - 39.6
     - 318.2 to 330.0 (gated)
     - 11.8
   * - node
     - FF
     - 4 partition pins
     - 145.9 to 154.0
     - 8.1
     - 155.4 to 176.8
     - 21.4

The enable of every gate is checked in func and mbist. In shift, ``scan_en``
holds SE at 1 on every gate, so no enable check applies there. The worst
enable slacks in run clean7 are +303.1 ps setup at SS
(``u_taps.g_memory[0].u_taps.u_clock_gate.u_cell``) and +89.4 ps hold at FF
(``u_norm.u_power.u_clock_gate.u_cell``) in the partition, and +160.0 ps
setup at SS (``u_store.g_store[1].u_sram.u_clock_gate.u_cell``) and
+117.7 ps hold at FF (``u_store.g_store[0].u_sram.u_clock_gate.u_cell``) in
the node. Release 1.0 has no clock gate. A partition's internal latency is
not in the node's figures, because the node reads each partition through
its timing view.

Release run
-----------

Run ``clean8`` made release 1.1 with these changes and the two fixes above
(``runs/clean8.rst``): both levels pass sign-off and ``signoff run
--release``. The node's hold is +9.7 ps at FF (``clean7``: -4.3 ps) and the
partition's +9.0 ps (+1.5 ps); setup is +45.9 and +6.1 ps (+47.0 and
+5.0 ps). The node's slack row is gone from ``signoff/pending``. The input
margin's cost in hold buffers is in ``runs/clean8.rst``, section Hold
buffers.

The worst output hold at FF in ``clean7`` was +52.3 ps at the node
(``psum_out_data[20]``) and +46.0 ps in the partition (``bist_fail[0]``) in
every mode, read from sign-off's timing facts, so outputs got no margin
(``doc/plan.rst``).

Not done
--------

The node's third trial was stopped before its pass 2, so a closing pass
that repairs and routes again has been seen at the node only up to its
routing; in ``clean8`` no pass needed a repair at either level. No run has
yet shown a pass that repairs setup or slew.
