Node mutants: the six survivors
===============================

Sign-off's mutation check at the node passed its bars but left six mutants
alive: 26 of 30 caught over all modules (86.7%) and 18 of 20 in control logic
(90%). We took each survivor back to the Akimiski-STEQ interface and the plan
to find the behaviour it breaks. One breaks a behaviour that the bench never
drove, and the ``bist`` run now drives it. The other five change nothing that
can be seen at the node's ports for any input that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - mutant
     - draw
     - change
     - outcome
   * - 4
     - all
     - reset value of the BIST controller's last-access flag inverted
     - equivalent at the ports
   * - 11
     - all
     - ``u_part2`` ring memory 0 collar takes its fail flag in the cycles
       without a compare
     - caught by the ``bist`` run
   * - 21
     - all
     - ``u_part0`` read pair counter toggles its phase bit 1 while idle
     - equivalent at the ports
   * - 26
     - all
     - ``u_part3`` registered ``err_ok`` stuck at 1
     - equivalent at the ports
   * - 98
     - control
     - ``u_part0`` takes its output parity in every cycle with output count 0
       and no sum, not in the cycle of pair 0's sum
     - equivalent at the ports
   * - 100
     - control
     - ``u_part3`` loads its read parity in every cycle but the read start
     - equivalent at the ports

BIST after a broken run
-----------------------

A collar keeps the mismatch flags of its last compare until the next compare
loads them, and its fail bit may take them only in the cycle that goes with
that compare. Mutant 11 takes them in the other cycles, so it reports a fail
whenever a run starts while the flags still hold a mismatch from an earlier
run. No bench run ever ended on a failed compare, because the memory models
never fail and the bench reaches only the ports. The interface says that a
memory passes only when its wrapper reports the March completed with no
mismatch, and a clean run that follows a broken one has none.

The ``bist`` run now adds two BIST runs after its three. In the fourth the
supply trips in the 256x64 type's fourth March element (down r0, w1) and comes
back in its last (up r0), so the upper words of every 256x64 memory in the
partitions miss the fifth element's writes and the run ends on failed
compares. It must report the partitions untested and failed, and the
sequencer must be back on. The fifth run is clean and must pass every memory.
The bench also checks that power-good returns 300 to 1,000 cycles after the
trip, since outside that window the partitions come back too early or too late
for the run to end on a failed compare. The ``bist`` run's own lines on the
RTL::

   [61276] BIST done, pass 0
   [64252] register 16 BIST_FAIL reads 00ffffff
   [67227] register 17 BIST_UNTESTED reads 00ffffff
   [70203] register 11 STATUS after the trip reads 0000004e
   [80830] BIST done, pass 1
   [83805] register 16 BIST_FAIL reads 00000000
   [86781] register 17 BIST_UNTESTED reads 00000000
   BENCH PASS

The run grows from 48 to 86 us of simulated time, about 0.4 s of wall time.

Survivors left
--------------

Mutant 4 sets the BIST controller's last-access flag (``bist_last``) high
while ``rst_n`` holds the controller and in the first cycle after. A collar
sets its done bit only when the last access is also a compare, and the
controller sends no compare in those cycles. The compare and last-access lines
pass through the same register stages to every collar, and the collars are
reset with the core, so no done or fail bit and no register read through the
TAP can change.

Mutant 21 changes the held phase of partition 0's read pair counter while no
pass is reading. Every use of that phase (the read strobe, the tap and lane
stages, the bin transfer, the first and last term of a pair, the last-pair
flag) is qualified by the counter's active flag or the valid bits behind it,
and a pass start loads the phase with 0.

Mutant 26 lets partition 3's lanes use every error word that arrives, whether
``err_ok`` is set or not. The node's error store sends the word as zero
whenever it sends ``err_ok`` low (a word not stored in time, no accepted
header, ``update_enable`` clear), and a zero error gives a zero gradient, a
zero step and a tap written back unchanged. At the partition's own ports the
mutant would show with a nonzero word and ``err_ok`` low, but no input to the
node produces that, and the partition is tested only inside the node.

Mutants 98 and 100 move the moment at which a partition takes the parity for
its tags. The read parity changes only at a pass's read start, 13 cycles after
the pass start is accepted, and it is used only in the cycle in which pair 0's
partial leaves, about 30 cycles after that accept. Mutant 98 takes it a cycle
early, which differs only when a read start falls in that cycle. Mutant 100
takes it at the accept, which differs only when pair 0 of a pass leaves within
13 cycles of the next accept. Both need two passes about 15 to 30 cycles
apart, and the interface requires at least ``512*C`` cycles (the partition's
own assertion fails on less).

A probe build of the bench, which reached inside the node and was not kept,
gave the same picture over all eleven runs. Partition 3 received an error
word with ``err_ok`` low in 20,135 cycles, every time as zero. Partition 0
sent 57 pair-0 partials, none in a cycle in which its read parity had just
changed, and partition 3 sent none within 13 cycles of an accepted pass start.

Results
-------

The bench passed first at both levels (13 of 13 bench items for
``steq_part`` and 15 of 15 for ``steq_node``). Then ``signoff run
signoff/steq_node.toml --only lock,design,bench,mutants`` gave::

   PASS  bench        15 of 15 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 306 s

and its report gives the two draws as::

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 11 is caught by ``test=bist``. Every other mutant has the verdict of
the last full run, and the survivors are the five above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - node mutants
     - before
     - after
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 4, 11, 21, 26, 98, 100
     - 4, 21, 26, 98, 100

Not checked
-----------

No memory fault can be forced, because the bench drives only the node's
ports, so a collar's fail path is reached only through the supply trip above,
and only for the 256x64 memories of the partitions. The plan's row for the
``bist`` run also named a forced fault in each memory type and a check that no
pass starts during BIST. The run does neither, and the row now says what it
does. The trip is placed by the bench's own count from the TAP's update, so a
change to the March length, the TAP or the regulator model moves it, which
the power-good window above catches. The bench ran on the RTL at both levels.
Gate-level simulation, coverage and the partition's own mutation check were
not run.

Release 1.2's draw
------------------

Release 1.2's RTL changed the text of the sample buffer, the partition's
control and the combiner, so the draw changed. On the merged RTL (commit
``30d6f06``), before the new phase below, the node caught 25 of 30 (one
further mutant proved equivalent) and 18 of 20 control mutants, one short of
26. The survivors over all modules were:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - outcome
   * - 3
     - reset value of the BIST controller's last-access flag inverted
     - equivalent at the ports, as mutant 4 above
   * - 15
     - ``u_part1`` sample buffer sets ``recording`` on every accepted word
     - caught by the ``chain`` run's new last phase: the partitions become
       ready in the middle of a block, ``start`` is cleared and set again,
       and pass 0 of the new start must carry zero sums (a block that
       began before the partition was ready reads as zero)
   * - 21
     - ``u_part0`` read sequencer's phase bit 1 inverted while idle
     - equivalent at the ports, as before
   * - 25
     - ``u_part1`` pass fetch flag never cleared (its compare with
       antenna 3 never true)
     - caught by the ``smoothing`` run's early-block phase, which now
       clears ``start`` after the last word of block 5 and before pass 4,
       and sets it again before block 6, the new block 0. Pass 1 of the
       new start must update with block 5's spectra as X(n-2). Partition 1
       never reads block 5's windows, and 77 of the first 128 paced beats
       of pass 2 are wrong
   * - 26
     - ``u_part3`` error-allowed flag stuck at 1
     - equivalent at the ports: the error store sends a zero error word
       whenever the update is not allowed, and a zero error gives a zero
       step

With the ``chain`` run's new phase (commit ``847bba8``) the node catches 26
of 30 and 18 of 20. Survivors 98 and 100 of the control draw are as before.
The partition level catches 27 of 30 (survivors 6, 11 and 16) and 17 of 20
control mutants (survivors 91, 94 and 108), unchanged by that phase. The
``sync`` run's new last phase catches mutant 94 (section Partition survivors
of release 1.2 below).

The stop and restart (commit ``fd819b0``) add five blocks to the early-block
scenario, drawn after its first five so that those and their sums stay as
they were. The bench numbers the passes of the new start on from the
scenario's, so its pass 8 is pass 2 of the new start, and the run ends after
that pass's pair 127. Pass 0 of the new start has no frame and skips its
update, and the update counter is not read again after the restart. With
the mutant emulated in a copy of the RTL (only ``u_part1`` changed), the run
gives (first error and last lines)::

   [56939] ERROR pass 8 pair 0: psum_out 003f5cafe98b, expected tag 000 data 3f5ca7e98b (mode 0, in 0000000000, local 3f5ca7e98b)
   pass 8: 77 beats wrong
   77 errors
   BENCH FAIL

and on the release 1.2 RTL it passes. ``signoff run signoff/steq_node.toml
--only lock,design,bench,mutants`` on that commit gave::

   PASS  bench        16 of 16 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 390 s

with 27 of 30 caught over all modules (90%, one further mutant proved
equivalent) and 18 of 20 in control logic (90%). Mutant 25 is caught by
``test=smoothing``, and the survivors are 3, 21, 26, 98 and 100.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``smoothing`` run
     - before
     - after
   * - cycles
     - 51,984
     - 57,467
   * - watchdog
     - 66,576
     - 76,816

The other eleven node runs kept their cycle counts, and the eleven runs of
the partition level passed. The partition-level mutation check was not run
again.

Partition survivors of release 1.2
----------------------------------

On release 1.2's RTL (run clean9) the partition's mutation check caught 27
of 30 over all modules and 17 of 20 in control logic, with control mutant
107 proved equivalent. That meets both bars, but six mutants survived. We
took each one back to the Akimiski-STEQ interface and the integration notes.
One breaks a behaviour that no run drove, and the ``sync`` run now drives
it. The other five change nothing at the node's ports for any input that
the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - mutant
     - draw
     - change
     - outcome
   * - 94
     - control
     - sample buffer's ``write_go`` ignores ``read_go``, so a queued pair
       write takes a window read's cycle
     - caught by the ``sync`` run's new last phase
   * - 108
     - control
     - read sequence's ``phase_count`` not cleared by a pass start
     - equivalent at the ports
   * - 6
     - all
     - ``bist_last_q`` stuck at 1
     - equivalent at the ports
   * - 11
     - all
     - ring memory 0 collar's ``group_mismatch[1]`` stuck at 0
     - equivalent at the ports, needs a faulty memory
   * - 16
     - all
     - power memory collar sets ``done`` on any compare
     - equivalent at the ports
   * - 91
     - control
     - tap memory 0 collar compares without ``~bist_we``
     - equivalent at the ports

Pair writes against window reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under mutant 94 a pair write and a window read go out in the same cycle.
The read still returns the right word, but the pair is written at the read
address, over a word of the block being read, and its own address keeps an
older block's pair. The window of the next block is then wrong, and so is
every sum of the pass that uses it.

No run had a pair waiting in the queue in a read cycle. The reads overlap
new words only in the ``smoothing`` run's second phase, where block 1's
words come two cycles apart while block 0's windows are read. At that
spacing every pair enters the queue in a cycle without a read and leaves at
once. A probe build of the bench (not kept), counting cycles of partition 0
with a queued pair and a read, gave 2 in every run, from the first clock
edge on, before any reset had acted. Only the ``sync`` run with its new phase
gave more, 26.

The ``sync`` run now ends with a restart. ``start`` is cleared and set again
with ``chain_first`` on a new stream of the ``basic`` scenario. Block 0 ends
4 cycles before block 1 begins, and block 1's words 1 to 63 come in
consecutive cycles while block 0's windows are read. This is the queue's
worst case, four pairs in four cycles against reads on every other cycle.
Every paced beat of pass 1, whose window is blocks 0 and 1, must carry its
sum. Pass 0's window begins with the block recorded before the restart, so
its beats need only be free of unknown bits. The phase takes 6,909 cycles. The run's
watchdog went from 30,000 to 30,000 plus five block periods (40,240 cycles).

With the mutant emulated in partition 0 on a copy of the RTL, the run
fails::

   [33118] ERROR pass 1 pair 0: psum_out 800054900285, expected tag 200 data 3fe590013d (mode 0, in 0000000000, local 3fe590013d)
   [35164] restart phase took 6909 cycles
   pass 1: 128 beats wrong
   128 errors
   BENCH FAIL

On the unchanged RTL it passes::

   [28248] register 13 LINK_COUNT (one ignored sync) reads 00000001
   [35164] restart phase took 6909 cycles
   BENCH PASS

The 128 wrong beats are every pair of pass 1 with taps loaded. The scenario
loads 128 pairs, and the others carry zero either way. Release 1.1's RTL
(commit ``2c9e9cb``) fails the run in the same way, with 128 wrong beats of
pass 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``sync`` run
     - before
     - after
   * - last check (cycle)
     - 28,248
     - 35,164
   * - simulated time
     - 27 us
     - 33 us
   * - watchdog (cycles)
     - 30,000
     - 40,240

Equivalent survivors
~~~~~~~~~~~~~~~~~~~~

Mutant 108 is the one named 107 in the clean6 draw (Partition mutants after
clean6, section Survivors), and the reason holds. ``phase_count`` rests at 0
between passes, and a start in the counter's final cycle clears it anyway.
A start any earlier puts two passes less than ``512*C`` cycles apart, which
the partition's own assertion rejects. The node keeps passes that far apart
while blocks are, unless ``START_DELAY`` is lowered while ``start`` is set,
and the bring-up in the integration notes writes it before ``start``.

Mutants 6 and 16 set a collar's ``done`` on its first compare, not on the
March's last access. The controller takes the ``done`` bits once, after the
drain of a complete March, and by then both forms are set. Only a March cut
between a memory's first compare and its last would differ, and only
isolation or ``rst_n`` cuts one. Isolation reports every partition memory
untested and failed whatever the collars hold, and ``rst_n`` clears the
controller.

Mutant 11 hides a mismatch in bits 31:16 alone of one memory. The memory
models never fail, and the only mismatches a run can make come from a supply
trip in the March, which fails every bit group of the word and isolates the
partitions as well.

Mutant 91 lets a collar compare in a cycle with both ``bist_we`` and
``bist_cmp``. The controller raises ``bist_we`` on the write step and
``bist_cmp`` on the read step, never both, so that pair never reaches the
partition.

Results on release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Every run passed at both levels with the new phase (``--only
lock,design,bench``: 16 of 16 bench items for ``steq_node``, 12 runs, and 14
of 14 for ``steq_part``, 11 runs). Then ``signoff run signoff/steq_part.toml
--only lock,design,bench,mutants`` gave::

   PASS  bench        14 of 14 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 510 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Mutant 94 is caught by ``test=sync``, and the survivors are 6, 11, 16, 91
and 108.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition mutants
     - clean9
     - with the restart phase
   * - all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - survivors
     - 6, 11, 16, 91, 94, 108
     - 6, 11, 16, 91, 108

The node's mutation check was not run with the new phase, and neither were
coverage and gate-level simulation. The lock check is not applicable in this
checkout. Mutant 94 was emulated in partition 0 alone, by a copy of the
sample buffer that ignores ``read_go`` in that instance. The reasons for
mutants 6, 11, 16, 91 and 108 come from reading the RTL and the interface,
with no proof run for them.

Draw of the F7 mend
-------------------

The mend of fault F7 changes the sample buffer, the FFT's ports and the
front end.
Sign-off's mutation check ran on that RTL with the bench of release 1.2
(``--only lock,design,bench,mutants`` at both levels) and gave 27 of 30 and
18 of 20 at each level. The partition's sign-off in run ``clean11``, with the
``smoothing`` run's block-pair phase, gave the same.

The node's survivors are 3, 21, 26, 98 and 100, the same mutations as in
release 1.2's draw. At the partition they are 6, 11, 16, 91 and 109. Mutant
109 is the mutation named 108 in release 1.2's draw (the read sequence's
``phase_count`` not cleared by a pass start), renumbered because the sample
buffer's text changed, and the reason given above for 108 holds for it.
