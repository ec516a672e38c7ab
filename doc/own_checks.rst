Akimiski-STEQ own simulation checks
===================================

The sign-off bench judges the node with its partitions powered. Two short
Icarus simulations of our own look at what it can't see, because Icarus keeps
X: the node coming out of reset from unknown flops with ``tck`` stopped, and
the node running while the switched rail ``VDD_SW`` is off. Both run on the
RTL now and take netlists later, and both exit non-zero on any failure and
end with a one-line verdict.

The memories are the platform's fakeram models, copied under
``build/ownsim/`` with two changes. The copy writes the whole word, where the
platform's model ORs new data into it, and it has no ``specify`` block. A cell
model loses its ``specify`` block too, and its ``delayed_`` pins are then
driven straight from the pins. Only RVT cell models are installed, so the
copy adds LVT and SLVT names for the same functions. A small VPI library
walks the hierarchy, both to sample every register and to make the
partitions' registers unknown.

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

Running them
------------

::

    scripts/four_state.sh
    scripts/power_down.sh
    scripts/power_down.sh --netlist TOP.v --netlist PARTITION.v [--cells MODEL.v]...

``--rtl DIR`` takes another copy of the RTL, and ``--work DIR`` another work
directory under ``build/``. Logs are in ``build/ownsim/``. On the RTL the
four-state run takes about 25 s and the power-down run about 65 s.

What was run
------------

Both scripts ran on the RTL. The four-state run passes all five scenarios.
The power-down run keeps every sum exact and every word forwarded, and no
unknown reaches a top register or output from the partitions. It fails
because the error store's BIST compare registers (``group_mismatch`` in both
``steq_sram_256x64`` collars) load the macro's output in every cycle, and the
memory model drives that output to X after any cycle without a read. Those
registers turn unknown in cycle 10,362, right after the trip, while the rail
is off. They are read only under a BIST compare, so no control sees them,
but they are top flops.

Both scripts fail on a copy of the RTL whose clamps pass the partition
outputs through. The four-state run fails on the top's partition flags in
cycle 23, and the power-down run on ``scan_out`` and the boundary registers.
The four-state run also fails on a copy whose TAP has no asynchronous
``trst_n``, with ``tdo`` unknown from cycle 6.

One four-state image was built from an early top netlist and the first
partition netlist, but its first scenario did not finish within five minutes,
so neither script has yet passed on a netlist.
