Partition mutants after clean6
==============================

Sign-off's mutation check of the partition runs the node testbench with the
mutant in ``u_part0``. On clean6's RTL it met its bars at 26 of 30 (86.7%)
over all modules and 18 of 20 in control logic, with one control mutant
(106, in the lane's busy flag) proved equivalent and replaced. Six mutants
survived. We added one run for the one that the node's ports can show, and
found no specified input that shows the other five.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - outcome
   * - 28
     - ``pwr_shift_q[3]`` stuck at 0 (``steq_part.v:103``)
     - caught by the new run ``smoothing``
   * - 6
     - ``bist_last_q`` stuck at 1 (``steq_part.v:77``)
     - survives, not observable
   * - 16
     - ``done`` of ``u_norm.u_power`` set by any compare
       (``steq_sram_256x32.v:124``)
     - survives, not observable
   * - 11
     - ``group_mismatch[1]`` of ``u_ring.g_ring[0]`` stuck at 0
       (``steq_sram_256x64.v:112``)
     - survives, needs a faulty memory
   * - 91
     - ``~bist_we`` stuck at 1 in the compare enable of
       ``u_taps.g_memory[0]`` (``steq_sram_256x128.v:77``)
     - survives, not observable
   * - 107
     - read counter's ``phase_count`` not cleared by ``start``
       (``steq_part_sequence.v:28``)
     - survives, not observable

Power estimate shift
--------------------

Every scenario of the model set ``STEP`` with ``pwr_shift`` at 3 or 4, so
the top bit of the field was never used. The new scenario ``smoothing`` (five
blocks, 64 pairs of taps, ``STEP`` 0x804, updates from pass 0, normal frames
for passes 1 to 3) runs the estimates with ``pwr_shift`` at 8, where
``P`` moves by 1/256 of the difference. With the bit stuck at 0 the estimate
takes each block's energy at once. Pass 2 is the first update with real
spectra, so pass 3's sums show the steps it used. Run ``smoothing`` checks
every beat of the four passes against the model, and ``UPDATE_COUNT`` (pass 0
skipped). A run of the model with shift 0 on antennas 0 to 3 differs in 318
of pass 3's 512 sums.

Survivors
---------

Mutants 6 and 16 set a collar's ``done`` on its first compare, not on the
March's last access. The collars' ``done`` bits reach the node's registers
only through ``BIST_UNTESTED``, which the controller latches once, at the end
of its drain after the complete March, and by then both forms have set it.
A difference would need a March cut short between a memory's first compare
and its last access. Nothing specified does that without either isolating the
partitions, which reports their memories untested and failed whatever the
collars hold, or a core reset, which also clears the controller's result.
The release state holds the partition reset for 16 cycles with isolation
off, but a BIST started there loses only accesses made before any compare.

Mutant 11 hides a mismatch in bits 31:16 of memory 2 (the first spectrum
ring memory of partition 0). The memory models hold what is written, and the
bench may not reach inside ``dut``, so no run can give that memory a fault.
The plan's test table says that the ``bist`` run forces a fault in one memory
of each type. It does not, and under sign-off's bench rules it cannot, so
the wrappers' fail path is checked only through isolation.

Mutant 91 lets a collar compare in a write cycle that carries ``bist_cmp``.
The node's BIST controller raises ``bist_we`` on the write step of a March
element and ``bist_cmp`` on the read step, never both, so that combination
never reaches the partition's pins. Only a bench of the partition alone could
drive it.

Mutant 107 changes ``phase_count`` only when a read start finds the counter
running before its final cycle. The counter rests at 0 between passes, and a
start in its final cycle (passes back to back) clears it through the end of
the pair as well. A start any earlier breaks the partition's rule that passes
start at least ``512*C`` cycles apart, which its own assertion checks. The
node keeps its passes that far apart while blocks are, and only a lower
``START_DELAY`` written while ``start`` is set could bring one closer, which
the integration notes exclude (``START_DELAY`` before ``start``).

Result
------

``signoff run signoff/steq_part.toml --only lock,design,bench,mutants``,
with the two items of the mutation check from its ``report.json``::

   PASS  bench        14 of 14 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 156 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition mutants
     - clean6
     - with ``smoothing``
   * - all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - control
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)
   * - survivors
     - 6, 11, 16, 28, 91, 107
     - 6, 11, 16, 91, 107

The bench passes at both levels with the new run (``--only
lock,design,bench``: 14 of 14 items for the partition and 15 of 15 for the
node), and ``make check-vectors`` regenerates every scenario, the new one
included, without a difference. The run is in the partition's list only. The
node's list holds 11 of the 12 runs that sign-off allows, and the node's
mutation check was not run here. The lock check is not applicable in this
checkout.

After the merge
---------------

This run was merged with the node's ``bist`` change of
``mutants_survivors.rst`` (a supply trip in the 256x64 March, then a clean
run), and ``smoothing`` was added to the node's list too, its twelfth run.
On the merged testbench both mutation checks ran again (``--only
lock,design,bench,mutants``, in the working checkout, where lock passes)::

    steq_part  PASS  bench  14 of 14 items;  mutants all 27 of 30 (90%), control 18 of 20 (90%, 1 equivalent)
    steq_node  PASS  bench  16 of 16 items;  mutants all 27 of 30 (90%, 1 equivalent), control 18 of 20 (90%)

The partition's survivors stay 6, 11, 16, 91 and 107, and the node's 4, 21,
26, 98 and 100. The trip now gives the 256x64 wrappers failed compares, but
mutant 11 still survives, since the trip also fails the other bit groups of
the same words, and the fail bit is set either way. A fault in bits 31:16
alone would still need a memory that fails by itself.
