Akimiski-STEQ own simulation checks
===================================

The sign-off bench judges the node with its partitions powered. Two short
Icarus simulations of our own look at what it can't see, because Icarus keeps
X: the node coming out of reset from unknown flops with ``tck`` stopped, and
the node running while the switched rail ``VDD_SW`` is off. Both run on the
RTL and on netlists of both levels, and both exit non-zero on any failure,
time-out included, and end with a one-line verdict.

The memories are the platform's fakeram models, copied under
``build/ownsim/`` with three changes. The copy writes the whole word, where
the platform's model ORs new data into it, it has no ``specify`` block, and
its warning for an unknown write enable names the instance. On the RTL the
only cell is the clock gate inside ``steq_clock_gate``, whose model is the
platform's, copied the same way. On a netlist the cells get the fast models described
under "Netlist runs" below. A small VPI library walks the hierarchy, both to
sample every register and to make the partitions' registers unknown.

Four-state reset
----------------

``scripts/four_state.sh`` starts every flop and memory word unknown. ``clk``
runs from power-up and ``tck`` never moves. Both resets are low at power-up,
because a TAP with ``tck`` stopped is defined only by ``trst_n`` (finding R13
of the Akimiski-STEQ design review). The rail is off from power-up, so every
partition output is unknown until ``pwr_req`` has been high for 50 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - scenario
     - ``tck``
     - resets
   * - together
     - low
     - ``trst_n`` released in cycle 12, ``rst_n`` in cycle 20
   * - trst_held
     - low
     - ``trst_n`` held low throughout, ``rst_n`` released in cycle 20
   * - trst_late
     - high
     - ``rst_n`` released in cycle 20, ``trst_n`` in cycle 400
   * - rst_late
     - high
     - ``trst_n`` released in cycle 6, ``rst_n`` in cycle 300
   * - traffic
     - low
     - as together, then register writes power the partitions up from
       unknown state, and samples, upstream beats, a tap write and an error
       frame run for 5,000 cycles

From cycle 6 on, every cycle, the control outputs must be 0 or 1. We count as
control ``psum_out_valid`` and ``err_out_valid``, which qualify a word,
``err_out_sop``, which a neighbour may decode as a header, ``pwr_req``, which
drives the regulator, and ``tdo``. ``psum_out_data`` and ``err_out_data`` are
checked only while their valid is high, and ``scan_out`` (with ``scan_en``
low) is data and only counted. On the RTL the bench also checks the register
outputs that steer control (``CTRL``, ``START_DELAY``, ``PWR_TIMING``, the
node address), the combiner queue's valid bits, the sequencer's isolation,
reset and pass enable, the BIST and TAP requests, and the partitions' valid,
idle and ready flags at the top. It checks that no BIST start comes from the
stopped TAP. A netlist keeps none of those names, so there only the outputs
are checked.

We don't power up with ``trst_n`` high, which IEEE 1149.1 does not allow
with ``tck`` stopped, and we don't drive the TAP or scan.

Power-down
----------

``scripts/power_down.sh`` drives the model's power case (``tests/cases/
power``). Samples run at full rate, upstream beats sweep their window as in
the sign-off bench, and error frames and tap writes go in as packets. A
regulator model raises ``pwr_good`` 300 cycles after ``pwr_req`` and drops it
20 cycles after. The rail rises 200 cycles after ``pwr_req`` and falls 4
cycles after ``pwr_good``, the least that the Akimiski-STEQ integration notes
allow. While the rail is off every partition output is forced to X, and when
it returns every partition register and memory word is set to X.

The run has four rail-off periods:

#. From power-up to the first request.
#. A mute in the middle of pass 0, with the unmute three cycles later.
#. A regulator trip in the middle of pass 2, 50 ps after a rising edge of
   ``clk``, so that the synchronizer just misses it.
#. The power-down of the power case, then its power-up, memory clear, tap
   reload with writes aimed at words in flight, and ``update_enable``.

Every beat of passes 0 to 8 is checked. Pass 0 and passes 7 and 8 must carry
the model's sums. The mute and the trip clear the taps, so every other pass
must leave ``psum_out`` equal to ``psum_in`` with its tag, on or off. Every
error-link word must leave two cycles after it arrives. From the middle of
pass 0 on, the bench samples every register of ``steq_node`` outside the
partitions and the macros in every cycle. While the rail is off, a register
that was known and turns unknown fails the run. While it is on, such a
register is only counted, because the partitions' unreset data registers may
reach top registers that no valid qualifies yet. The outputs are checked in
every cycle, and ``scan_out`` while the rail is off. On the RTL the bench also
checks that isolation is asserted whenever the rail is off.

It does not check the last block's sums at a power-down beat by beat, the
sequencer states or the registers through the TAP, which the sign-off power
run covers. On a netlist the ``steq_node`` names are gone, so the isolation
check is left to the register walk.

Netlist runs
------------

The synthesized netlists of the node held about 217,000 cells, 31,000 of them
flops, as 3,976 flops at the top and 6,825 in each partition. The final
netlists of run ``clean4`` hold 238,553 cells and 31,239 flops (22,869 cells
and 3,983 flops at the top, 53,921 cells and 6,814 flops in each partition).
With the platform's cell models and only the ``specify`` blocks removed, Icarus
ran the synthesized netlists at about 10 cycles a second, so a four-state
scenario took three and a half minutes and the power-down run would have taken
over an hour. In the platform's models a flop is two UDPs behind a buffer on
every pin, an AO or OA cell is two to four gates, and the scan and clock-gate
cells keep a dozen gates that only fed their timing checks. Every gate is one
more scheduled event. Given netlists, both scripts therefore build fast models
from the platform's files.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cell
     - fast model
   * - combinational
     - one UDP for each output, whose table is the three-valued truth table of
       the platform's gates, found by driving 0, 1 and X on every input. An X
       input gives X exactly where the platform's gates give X. Where the table
       is that of a built-in gate, the built-in gate is used.
   * - inverter, buffer, tie
     - ``not``, a continuous assignment, a constant
   * - flop, latch, clock gate
     - one sequential UDP, the platform's state table with the gates on its
       data, set and reset pins folded in, driven straight from the pins and
       keeping the ``notifier`` register
   * - filler, tap, decap
     - empty module

Two differences remain, and neither can hide an X. A buffer passes Z where the
platform's ``buf`` gives X, and every gate, UDP, memory model and bench check
reads the two alike. The platform's flop keeps a second UDP only to tell a
clock that went to X from 0 from one that went there from 1. Without it, a
flop whose clock rises from X goes to X, where the platform's flop may take D
or keep its value. No flop clock is ever unknown in either bench,
since ``clk`` and ``tck`` are driven from time 0.

Before a netlist run, a bench compares every fast cell that the netlists use
with the platform's model, renamed. A combinational cell with up to seven
inputs sees all combinations of 0, 1 and X, a wider one 6,000 random ones. A
sequential cell sees 6,000 single-pin changes and notifier toggles, its clock
known in the first 4,000, where the outputs must be equal, and unknown at times
in the rest, where the fast output may only be more often X. The run stops
with a fail if any cell differs.

The netlists are copied into the work directory with every single-UDP or
single-gate cell written in place of its instance. That halves the build time
and shrinks the simulation image from 137 MB to 51 MB. Flops and latches stay
cell instances, because the register walk finds them by their cell name and
makes them X through their notifier. The walk reads a flop's output as a
scalar, where it used to format every register as a string. ``vvp`` runs
with glibc's allocator on transparent huge pages, which saves it about a
fifth of its time on a netlist. The five four-state scenarios run as separate
processes, at most three at a time, and the two four-state images are built
side by side.

What remains is mostly the clock. Each edge of ``clk`` reaches every one of
the 31,000 flop UDPs, and each visit misses the cache. Measured in the
together scenario on the synthesized netlists, in cycles a second:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - models
     - cycles/s
   * - platform's, ``specify`` removed
     - 12
   * - one UDP per cell
     - 29
   * - and huge pages
     - 35
   * - and cells written in place, built-in gates where they fit
     - 40

No part of either scenario is cut on a netlist. Each four-state scenario
stops after 1,800 s and the power-down run after 3,600 s (600 s and 900 s on
the RTL), and a run that reaches its limit fails with "timed out".

Running them
------------

::

    scripts/four_state.sh
    scripts/power_down.sh
    scripts/four_state.sh --netlist TOP.v --netlist PARTITION.v
    scripts/power_down.sh --netlist TOP.v --netlist PARTITION.v

``make own-checks`` runs both on the final netlists, those of the ECO step
of each level, as follows::

    scripts/four_state.sh \
      --netlist build/flow/steq_node/results/asap7/steq_node/eco/6_final.v \
      --netlist build/flow/steq_part/results/asap7/steq_part/eco/6_final.v
    scripts/power_down.sh \
      --netlist build/flow/steq_node/results/asap7/steq_node/eco/6_final.v \
      --netlist build/flow/steq_part/results/asap7/steq_part/eco/6_final.v

``--cells MODEL.v`` replaces the platform's cell files, ``--rtl DIR`` takes
another copy of the RTL, and ``--work DIR`` another work directory under
``build/``. ``--timeout SECONDS`` changes the limit of a scenario, and
``--jobs N`` the number of four-state scenarios at once. ``--max-errors N``
ends the power-down run at its N-th error, as a fail. Logs are in the work
directory, one for each scenario. On the RTL the four-state run takes about
6 s and the power-down run about 20 s. On the final netlists of run
``clean4`` they took 189 s and 819 s.

Clock-gated memories
--------------------

Release 1.1 clocks every SRAM through an ``ICGx5`` gate. The power-down run
on the final netlists of commit ``7522ca4`` (run ``clean7``) failed with
4,132 errors, every ``psum_out`` beat unknown from cycle 5,704, while the RTL
passed. The gate's model was not at fault: its latch matches the Liberty
statetable, goes to X when the rail returns and takes the enable again on
the next low phase of ``clk``, as on the RTL. The fault lay in the order of
events. With zero delays the gate's output reached the macro one event
after the edge that reached the ungated flops, so the macro read the enable,
write enable and address that those flops had just launched for the next
cycle. An access whose enable fell on that edge was lost, and the first lost
write was word 0 of the sample buffer at 2,977.794 ns.

The memory models that ``tests/benches/sim_models.py`` writes now hold every
input 1 ps past the clock edge, which is the hold that sign-off's timing
guarantees at the macro pins. With that change the run passes on the same
netlists (4,608 beats, 1,250 s). A copy of the partition netlist with the
sample buffer gate's ``ENA`` tied to 0 fails with 4,132 errors. Sign-off's
bench did not see the problem, because it runs in Verilator with two-state
values and its own cell models, and it never makes the partitions'
registers unknown. In release 1.1's run ``clean8`` (``runs/clean8.rst``)
the power-down, four-state and scan-shift runs passed on the final netlists
with the changed models.

What was run
------------

Both scripts ran on the RTL, on the synthesized netlists of both levels
(``1_2_yosys.v`` of ``steq_node``, with ``steq_part`` as a black box, and of
``steq_part``) and on the final netlists of both levels. The RTL rows were run
after ``clean4`` on its RTL (commit ``790a750``). The final-netlist rows of
``clean4`` come from its ``make signoff``, where the own checks ran after the
sign-off runs, one script at a time. Times are wall times on this machine. The
older netlist runs had at most three simulations at once, the four-state runs
with ``--jobs 2`` beside the power-down run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - run
     - time
     - verdict
     - result
   * - four-state, RTL
     - 6 s
     - pass
     - all five scenarios
   * - power-down, RTL
     - 19 s
     - pass
     - 4,608 beats, sums exact, 5,147 words forwarded, 4 rail-off periods
   * - four-state, synthesized netlists before the RTL freeze
     - 270 s
     - pass
     - built in 16 s, traffic 193 s, together 64 s, trst_held 69 s,
       trst_late 67 s, rst_late 60 s
   * - power-down, synthesized netlists before the RTL freeze
     - 829 s
     - fail
     - built in 15 s, 60,816 errors, about 25,000 cycles in 13.5 minutes
   * - four-state, synthesized netlists of the frozen RTL (``b0d4b5f``)
     - 259 s
     - pass
     - all five scenarios
   * - power-down, synthesized netlists of the frozen RTL
     - 1,295 s
     - pass
     - 4,608 beats checked (1,536 against the model, 3,072 with zero
       added), 5,147 words forwarded, 4 rail-off periods, no unknown at a
       top register or output while the rail was off
   * - power-down, final netlists of runs ``node_signoff_freeze`` and
       ``node_grid``
     - about 30 and 35 min, beside a sign-off run
     - fail
     - 2,838 errors each, all ``scan_out`` unknown with the rail off from
       cycle 31, every one on ``scan_out[17:16]``. Sums exact over 4,608
       beats, 5,147 words forwarded
   * - four-state, final netlists of run ``clean4``
     - 189 s
     - pass
     - built in 9 s, traffic 180 s, together 74 s, trst_held 58 s,
       trst_late 76 s, rst_late 75 s
   * - power-down, final netlists of run ``clean4``
     - 819 s
     - pass
     - built in 8 s, 4,608 beats checked (1,536 against the model, 3,072
       with zero added), 5,147 words forwarded, 4 rail-off periods, no
       unknown at a top register or output while the rail was off

The power-down log of ``clean4`` ends as follows::

    [13928] rail off
    [14638] rail on, 33424 partition registers and words unknown
    4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    4 rail-off periods, top registers walked in 17732 cycles, 83 unknown at the baseline
    65566 times a top register took unknown data with the rail on
    POWER-DOWN PASS: sums exact and no unknown at the top through 4 rail-off periods

The 65,566 unknowns with the rail on are only counted, as described under
Power-down.

An earlier record had the RTL failing the power-down run, with the error
store's BIST compare registers (``group_mismatch``) turning unknown in cycle
10,362 behind a memory output that the model drives to X. That failure no
longer shows, and not with the earlier walk library on the same image
either.

Before run ``node_closure`` the power-down run failed on the final netlists.
The stitched top chains ended on the ``QN`` of two registers of the error store
that have no reset: ``u_store.g_store[0].u_sram.group_mismatch[3]``, which only
a BIST compare loads, and ``u_store.buffer_parity``, first known in cycle
5,765. Both ``scan_out[17:16]`` were therefore unknown from power-up, whatever
the rail did, where the RTL and the synthesized netlists tie those ports low.
Scan stitching now drives each of the top's ``scan_out`` through an ``AND2``
with ``test_mode`` (``scan_out_gate_16`` and ``scan_out_gate_17`` in the
``clean4`` netlist), as described in ``doc/scan.rst``, and the power-down run
has passed on the final netlists since run ``node_closure`` (``clean2``,
``node_closure4`` and ``clean4`` among them).

Before the RTL freeze the power-down run also failed on the synthesized
netlists. The failure started where the rail first returns. In cycle 734,
when every partition register and memory word has been made X, the tap
memories (``fakeram_256x128``, two in each partition) saw ``ce_in`` high with
``we_in`` unknown while they were cleared, 2,048 times in all, and the model
then wiped the whole memory. From cycle 5,704 pass 0 left ``psum_out`` with
wrong and then unknown sums. At the mute in cycle 7,772 the rail went off and
never returned, so the run saw 2 rail-off periods of 4, forwarded 3,861
error-link words of 5,147, and from then on up to about 800 top registers
turned unknown with the rail off in each cycle. The first named were
``edge_bist_done`` and ``edge_bist_fail`` at the partition boundary and the
combiner's ``mid_local`` and ``out_data``. On the RTL the same clear writes
with a known enable. The causes were the link's unreset word counters and
the top bit of the lane accumulators (findings V7 and V8 of the review
table). Both have resets from the frozen RTL on, and the memory warning has
named the instance since then.

The fast cell models were run against the platform's models in the same
netlist: both ran the power-down run on the synthesized netlists to cycle
6,294 and printed the same 780 lines, warnings and errors included.

Each script was seen to fail on bad input:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - RTL whose clamps pass the partition outputs through
     - four-state fails on the top's partition flags in cycle 23, power-down
       on ``scan_out`` and the boundary registers (run before this change)
   * - RTL whose TAP has no asynchronous ``trst_n``
     - four-state fails with ``tdo`` unknown from cycle 6 (run before this
       change)
   * - final top netlist of run ``clean4`` with the clamps of partition 0's
       ``psum_valid``, ``idle`` and ``ready`` and of ``scan_out[14]``
       replaced by buffers
     - power-down (``--max-errors 20``) fails on ``scan_out`` from cycle 31
       and stops in cycle 50, in 14 s. Four-state passes. Its data outputs
       (``psum_out_data``, ``err_out_data``, ``scan_out``) are unknown in
       2,494 cycles of each 2,500-cycle scenario, where the unchanged
       netlist has none, but they are only counted, because on a netlist it
       checks only the control outputs and these leaks don't reach one.
   * - top netlist whose 68 TAP flops have ``trst_n`` tied off
     - four-state fails in all five scenarios with ``tdo`` unknown from cycle
       6, in 220 s
   * - fast cell models with one row of the AO21 table or of the flop
       table changed
     - the cell check fails with 12 and 699 differences

So on a netlist a clamp that leaks is caught by the power-down run, not by
the four-state run.
