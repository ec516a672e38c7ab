Akimiski-STEQ protocol check
============================

We model-checked the ordering rules of the partial-sum link and the
acceptance of error frames with Rumur (Debian package ``rumur``, version
2025.02.02), in two small Murphi models: ``chain.m`` for the combiner and its
queue, ``frames.m`` for the two frame buffers against the pass sequence. The
rules are those of the Akimiski-STEQ interface, sections Partial-sum link and
Error frames, and where the page leaves a choice open the models follow the
RTL of the combiner, the error link and the error store.

``model/murphi/run.sh`` generates each verifier, compiles it with ``cc -O2
-mcx16`` into ``build/murphi/``, runs it with two threads and a limit of 300 s,
and exits non-zero when a check fails, a model does not build or a run does
not finish. ``-D NAME=VALUE`` runs a copy of the models with a constant
changed, which is how the variants below were run.

Partial-sum link
----------------

Time advances in pair slots. In slot ``s`` the partitions deliver the local
sum with tag ``s`` or, when they are off or in reset, none. The upstream node
sends the beat of slot ``s`` during slots ``s`` to ``s + 2`` while it is up;
while it is down the beats that fall due are lost. A beat waits in the
combiner's input register, is decided, and leaves to the downstream node,
which checks it. This node may itself be reset between beats.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - quantity
     - chip
     - model
   * - queue entries
     - 32
     - 3
   * - tags (half window)
     - 1,024 (511)
     - 16 (7)
   * - latest beat after its sum, in slots
     - 28
     - 2
   * - silence before the flush, in slots
     - 32
     - 3

The queue is modelled as the RTL builds it: a ring of entries with a one-hot
tail that overwrites the entry under it when that one is still valid, and a
compare of the beat's tag with every entry (the beat takes a sum when one
entry has its tag and none is earlier, and removes every entry that is not
later). "Earlier" follows the RTL's distance bit, so an entry exactly half
the tag space away counts as later; the interface's definition leaves that
distance in neither relation. A beat and a local sum in the same cycle act in
the RTL as if the beat came first, so interleaving the two covers it. Each
sum and beat carries its slot number modulo 32, which tells a sum of the
right block from a stale one with the same tag. The flush forgets the last
tag and removes the sums that were already queued at the flush before, as
the RTL does with one mark bit per entry, so a sum queued during a silence
stays until the second flush after it.

We first used 8 tags with a half window of 3, as small as collisions allow.
With the latest beat and the flush time that window is too short: a fresh sum
five slots after the last beat looked earlier than it, a false alarm that the
chip, with 60 of 511, cannot see. 16 tags keep the ratio right.

Checks: no beat lost, duplicated or reordered; a sum is added only to the beat
of its own slot; at most one queued sum carries the beat's tag; the drop count
equals the sums that left the queue without being added; queued sums lie
within half the tag space of each other; no flush removes a sum whose beat can
still come; no deadlock; and, for the case S1 of
the Akimiski-STEQ design review (section Second review), a beat that finds its
own sum queued may miss it only when it follows a gap (a counter of such
misses in a row stays at 1). A Rumur liveness property also asks that from
every state some later beat can take a sum.

Left out: ``chain_first`` set (its paced beats are a gapless upstream with a
fixed lag, a subset of what the model sends), isolation and BIST (a slot
without a sum stands for them), the miss counter, the sums' values, two-lane
timing, beats earlier than their sum's slot or later than the latest time,
a reset of this node with a beat in flight, and passes and syncs, so the
shorter "earlier" of a pass's first 64 pairs is not modelled.

Error frames
------------

The model follows pass ``s`` from its first error read to that of pass
``s+1``, in two phases. In the first the header window belongs to pass
``s+1``; from ``T(s+1) - 16`` it belongs to pass ``s+2``, and pass ``s`` may
still read its last word. A frame has three words, the pass reads three
pairs, and every word carries the number of the pass it was made for. The
chain head sends the frames in order, may skip one, and may send the frame of
pass ``k`` from the first read of pass ``k-1`` (the sums of block ``k-2``
are complete only then) until ``T(k+1) - 16``, that is up to one pass late.
Words follow their header with any gaps, and a frame may stop short. We kept
the RTL's choices: the accepted header moves into the pass at its first read,
and the pass's word count is frozen when the next frame of its parity is
accepted. Words come at most one a cycle, so a frame whose header arrived in
the last 22 cycles before a pass has written only its first word when the
pass begins.

Checks: a pass never updates from a frame made for another pass; a frame
never writes a word that a pass is still to read and would use; no deadlock.

Left out: the word pairing register, write buffer and their bypass (a word
is stored at once), other packets on the link (their only effect, ending a
frame, is a frame that stops short), a reset of the node, ``update_enable``,
BIST, and headers within 4 cycles of a window edge.

Results
-------

"In spec" below is ``BEAT_AFTER_SUM=true NODE_RESET=false``: every beat
arrives after its sum's slot has delivered, and only the upstream node is
reset. The counterexamples are found in under a second.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - model and constants
     - result
     - states, time
   * - ``chain.m``, ``FLUSH_REPEAT=false`` (the first RTL), also in spec
     - fails: stale sums (finding 1)
     -
   * - ``chain.m`` as the RTL, ``FLUSH_REPEAT=true``
     - every check holds
     - 2,014,552, 18 s
   * - same, in spec
     - every check holds
     - 1,986,658, 14 s
   * - same, ``FLUSH_SPARES_NEW=false`` (every flush empties the queue),
       also in spec
     - fails: a flush removes a sum whose beat is still due
     -
   * - same, in spec, ``FIX_DROP_SAME=false``
     - fails: S1 case
     -
   * - ``chain.m``, ``FLUSH_REPEAT=true``, ``FIX_LATE_ARRIVAL=false``
     - fails: misses without end when sums come after their beats
     -
   * - same, in spec
     - every check holds
     - 1,986,658, 15 s
   * - ``frames.m`` (head up to one pass late)
     - every check holds
     - 382,780, 1 s
   * - ``frames.m``, ``HEAD_LATE=0``
     - every check holds
     - 281,400, 1 s
   * - ``frames.m``, ``WINDOW=false``
     - fails: S4 case
     -
   * - ``frames.m``, ``HEAD_LATE=2``
     - fails: frame two passes late used (finding 3)
     -
   * - ``frames.m``, ``SYNC_REPEAT=true``, also ``HEAD_LATE=0``
     - fails: frame rewrites a pass's words (finding 2)
     -

Without the first half of the case-1 fix the model gives the S1 case in
spec: sums 0 to 2 are queued, beat 0 takes sum 0, the upstream node is reset
and beat 1 is lost, beat 2 finds sum 1 at the head and misses while sum 2
stays, and beat 3 finds sum 2 at the head and misses; every later beat does
the same. Without the second half the same happens when a sum comes after its
beat, which the interface's timing excludes but a reset of this node or a
late pass does not. With both halves every beat that follows its predecessor
and finds its sum queued takes it. The first beat after a gap still misses
even when its own sum is queued, because an earlier sum is at the head; the
interface's table says so, and it costs one beat per gap.

Without the window the model gives the S4 case: the frame of pass 1 arrives
during pass 1 and pass 3 takes it.

Findings
--------

**1. Stale local sums after one flush.** The first RTL flushed once per
silence: its quiet counter stopped at its limit. Sums that arrive after
the flush while the upstream link stays silent are never flushed, and if the
partitions then stop (power-down, a supply trip, BIST) nothing evicts them.
The first check to fail is that queued sums stay within half the tag space.
With that check and the two-sums check removed, the model reaches the wrong
sum: the upstream node is reset at slot 0 and stays down; the queue is flushed
after slot 2; sums 3, 4 and 5 are queued; the partitions deliver nothing from
slot 6; the upstream node returns at slot 21 and beat 19, which has the tag of
sum 3, takes sum 3, sixteen slots (one turn of the tags) old. On the chip a
sum queued after the flush looks later than the first beat after the silence
for about half of all silence lengths, and is then added to the beat of a
block two or more blocks later, while the interface says beats leave unchanged
with the partitions isolated. With the fresh sum also queued, two entries
carry the beat's tag and the RTL ORs them. The interface allows this under the
reading "emptied once"; under the reading "kept empty while no beat arrives"
the RTL differs from it. Flushing again every 128 cycles (64 at two lanes) of
silence, ``FLUSH_REPEAT`` in the model, passes every check. The interface and
the combiner now repeat the flush, and the model runs with it by default.

**2. Two passes of one parity after a sync.** When a sync gives block
``s+1`` the parity of block ``s``, the window of pass ``s+1`` opens at
``T(s) - 16``, so the frame of pass ``s+1`` is accepted during pass ``s`` and
its words rewrite the buffer that pass ``s`` reads. Trace: frame 1 arrives in
time, a sync repeats parity 1, pass 1 begins, frame 2 arrives and is
accepted, and its word 1 replaces word 1 before pass 1 reads it. On the chip
the words come one a cycle and the reads one every ``C`` cycles, so for a
header ``h`` cycles after ``T(s)`` the new frame overtakes the pass at about
pair ``(h - 5)/(C - 1)``, well inside the pass. The interface's window rule
accepts that header. The bring-up order of the integration notes sends the
first sync before any frame and before ``update_enable`` is set, which avoids
the case; a later sync that changes a node's parity while ``update_enable`` is
set meets it, and no page says the host must clear ``update_enable`` first.

**3. A frame more than one pass late.** A header of pass ``k`` that arrives
after ``T(k+1) - 16`` falls in the window of pass ``k+2``, which has its
parity, and pass ``k+2`` updates from the errors of block ``k-2``. One parity
bit cannot tell these apart; the head must drop a frame that it cannot send
by ``T(k+1) - 16``. Frames up to one pass late are discarded as the interface
says.

Beyond these, the interface says the accepted header is forgotten at the end
of the pass that used it. The RTL moves it into the pass at the pass's first
read, so that the next header of that parity can already be accepted in the
last cycles of the pass; the model checks the RTL's way.
