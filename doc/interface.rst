Akimiski-STEQ interface
=======================

This page gives what is seen at the ports and registers of the node
(``steq_node``) and of its filter partition (``steq_part``), fully enough to
verify from. The arithmetic behind the sums and taps is in the Akimiski-STEQ
plan. A cycle is one period of ``clk`` (941 ps). ``C`` is the number of cycles
per (bin, user) pair, 4 at one MAC lane and 2 at two, and ``j = 8k +
u`` is the index of bin ``k`` and user ``u`` within a block.

Node ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized in the node
   * - ``sample_valid``
     - in
     - 4
     - clk
     - one bit per stream, stream ``p`` feeds partition ``p``
   * - ``sample_first``
     - in
     - 4
     - clk
     - with ``sample_valid``, marks antenna 0, sample 0 of a block
   * - ``sample_data``
     - in
     - 96
     - clk
     - stream ``p`` in bits ``24p+23:24p`` as {I[11:0], Q[11:0]}
   * - ``psum_in_valid``, ``psum_in_data``
     - in
     - 1, 48
     - clk
     - partial-sum beat from the upstream node
   * - ``psum_out_valid``, ``psum_out_data``
     - out
     - 1, 48
     - clk
     - partial-sum beat to the downstream node
   * - ``err_in_valid``, ``err_in_sop``, ``err_in_data``
     - in
     - 1, 1, 32
     - clk
     - error-link word from the downstream node
   * - ``err_out_valid``, ``err_out_sop``, ``err_out_data``
     - out
     - 1, 1, 32
     - clk
     - error-link word to the upstream node
   * - ``pwr_req``
     - out
     - 1
     - clk
     - supply request to the regulator of ``VDD_SW``
   * - ``pwr_good``
     - in
     - 1
     - async
     - power-good from that regulator
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - IEEE 1149.1 test access port, ``trst_n`` asynchronous
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - scan and BIST mode
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - clk
     - scan chains, bits 0 to 15 in the partitions (4 each), 16 and 17 in the top

All inputs other than ``rst_n``, ``pwr_good`` and the TAP pins are sampled on
the rising edge of ``clk``. All outputs come from registers.

Samples
~~~~~~~

Each stream carries the samples of four antennas in rotation, antenna 0 to 3,
one word per ``sample_valid``. A block is 32 samples per antenna, that is 128
words per stream, and ``sample_first`` is high with the block's first word
(antenna 0, sample 0). The four streams must raise ``sample_first`` in the same
cycle, and blocks must start at least ``512*C`` cycles apart. At the full rate
of one MAC lane a stream carries one word every 16 cycles and a block every
2,048 cycles, which is 16.60 Msps per antenna. The port never stalls, and
words may come in consecutive cycles. Words received before the node's first
block (see ``start`` below) are ignored.

Let ``F(b)`` be the cycle in which ``sample_first[0]`` is high at the pins for
block ``b``, counted from 0 at the first block after ``start`` is set. The node
begins pass ``n`` over block ``n`` at the reference cycle

``T(n) = F(n+1) + 512 + start_delay``

and every other time on this page counts from ``T(n)``. The last word of block
``n+1`` must reach the pins no earlier than ``T(n) - 300``, because its
transform starts with that word and must not be complete when pass ``n``
begins. The transform starts later if block ``n`` is still being read or
transformed, until block ``n`` has left the FFT, or if pass ``n-1`` has not yet
fetched its last spectra. A stream that spreads its words evenly over the
block meets this with any start delay.

Partial-sum link
~~~~~~~~~~~~~~~~

A beat is ``{parity, user[2:0], bin[5:0], I[18:0], Q[18:0]}`` (bits 47, 46:44,
43:38, 37:19, 18:0). The tag ``{parity, bin, user}`` orders beats with the
sequence number ``s = 512*parity + 8*bin + user``. Tag ``A`` is earlier than tag
``B`` when ``(s(B) - s(A)) mod 1024`` lies in 1 to 511, and later when it lies
in 513 to 1023. The node takes a tag exactly 512 away as later. I and Q wrap
modulo 2^19 and are never saturated.

The node's local sum for a tag is the wrapped sum of its four partitions'
partials for that bin and user (see the plan). The combiner keeps up to 32
local sums in a queue in tag order. For each upstream beat with tag ``T``,
every queued sum of tag ``T`` or earlier leaves the queue. The beat takes the
sum of tag ``T`` when no earlier sum was queued, and otherwise leaves
unchanged and counts one miss. A local sum whose tag is equal to or earlier
than the tag of the last beat that left is dropped as it arrives. A local sum
that arrives at a full queue drops the oldest entry. Every dropped sum counts
once in the drop counter.

From the start of each of the node's own passes to its 64th pair (from about
``T(n)`` to ``T(n) + 64*C``), "earlier" in these rules means 1 to 63 tags
earlier. After a sync that gives two blocks one parity, the first sums of
pass ``n`` are queued while the last beats of pass ``n-1`` still arrive, and
those beats carry the same tags about 480 ahead of the new sums. The shorter
distance keeps the two passes apart. It changes nothing for a beat in its
window, which is never more than 28 pairs behind its own sum or 32 entries
ahead of the oldest one queued.

When no beat has arrived for 128 cycles (64 at two lanes), the record of the
last tag is cleared, and every sum that was already queued at the previous
such time leaves the queue, counted as drops. This repeats every 128 cycles
(64) for as long as no beat arrives, and the count runs from ``rst_n``. A sum
therefore waits for its beat through at least one full interval of silence
and at most two, which covers its whole window at either lane count.

While the partitions are isolated or under BIST no local sum is queued. Sums
queued before still meet their beats, and a beat that takes no sum leaves
unchanged and counts no miss.

Beats leave ``psum_out`` at most 5 cycles after they reach ``psum_in``, in
arrival order. Local sum ``j`` of pass ``n`` is in the queue by ``T(n) + C*j +
40``. An upstream beat that arrives after that time and no later than ``T(n) +
C*j + 40 + 28*C`` meets its local sum, whatever the idle time between passes.

With ``chain_first`` set the node ignores ``psum_in`` and sends beat ``j`` of
pass ``n`` at ``psum_out`` in cycle ``T(n) + C*j + 48``, with its local sum,
or zero when it takes none. These paced beats count as upstream beats for the
rules above, for the flush and for the miss and drop counters. The node sends
them for every pass, with the partitions on or off.

Error link
~~~~~~~~~~

The link carries packets of 32-bit words. The first word, the header, has
``err_in_sop`` high. The node forwards every word from ``err_in`` to
``err_out`` unchanged, with its ``sop``, two cycles later, except the header of
an enumeration packet. Words may come in any cycle, with gaps.

Header word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:28
     - type
     - 1 error frame, 2 register write, 3 tap write, 4 enumeration, 5 sync;
       other values are headers of one-word packets that the node ignores
   * - 27:22
     - address
     - node address, 63 is broadcast
   * - 21:0
     - argument
     - by type, below

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - type
     - words after header
     - argument
     - action
   * - 1 error frame
     - 512
     - bit 0 block parity
     - every node takes it, whatever the address; word ``j`` holds E(u,k) of
       ``j = 8k + u`` as {I[15:0], Q[15:0]}
   * - 2 register write
     - 1
     - bits 7:0 register address
     - writes the register
   * - 3 tap write
     - 4
     - bits 10:9 partition, 8:3 bin, 2:0 user
     - word ``a`` is W(u, 4p+a, k) as {I[15:0], Q[15:0]}
   * - 4 enumeration
     - 0
     - none
     - the node takes the address field as its own and forwards the header
       with the address incremented by one (modulo 64)
   * - 5 sync
     - 0
     - bit 0 parity
     - sets the parity of the node's next block

Register writes, tap writes and syncs act when the address is the node's or
63. The node address is 62 after reset. A header ends any packet still in
progress, whose missing words are then never received. A word without ``sop``
outside a packet is forwarded and ignored.

After ``rst_n`` the node forwards and decodes nothing until the next word with
``sop`` reaches ``err_in``. Nodes upstream then see the rest of a broken frame
as missing words, and leave those taps without an update.

Error frames
~~~~~~~~~~~~

The node keeps two frame buffers, one for each parity. Pass ``n`` uses the
frame of parity ``n mod 2`` (the errors of block ``n-2``). A frame header of
parity ``q`` is accepted when it reaches ``err_in`` in a cycle ``t`` with
``T(m-1) - 16 <= t < T(m) - 16``, where ``m`` is the next pass of parity
``q``. A header outside that window is discarded and counted, and its words are
not stored. Headers within 4 cycles of a window edge may go either way.

Pass ``m`` updates its taps when ``update_enable`` is set and a header of its
parity was accepted. It then updates the taps of pair ``j`` when frame word
``j`` was stored in time, which is certain for a word that reaches ``err_in``
by ``T(m) + C*j - 24`` and impossible for one that reaches it at ``T(m) + C*j
+ 44`` or later. A pair whose word was not stored is not updated, and
counts once in the unwritten counter. A pass with ``update_enable`` set and no
accepted header updates nothing and counts once in the skipped-pass counter.
``update_enable`` is read at each pair's error read, so a change during a pass
acts on the pairs read after it. A register write acts on pair ``j`` of pass
``m`` when its data word reaches ``err_in`` by ``T(m) + C*j + 4``. The
skipped-pass counter takes the value at the pass's first read.
The accepted header passes to its pass at that pass's first error read, and
is forgotten when the pass ends.

Taps and tap writes
~~~~~~~~~~~~~~~~~~~

Taps are 16-bit I and Q in Q1.15, held in the partitions, and come back as
zero after power-up. A tap write always takes effect while ``update_enable`` is
clear. While it is set, a tap write to pair ``j`` ends as the written value
plus the update of pass ``n`` when it lands before that pass reads the word,
and as the written value when it lands after the read. It lands before when
its last word reaches ``err_in`` by ``T(n) + C*j + 11``, and after when that
word reaches ``err_in`` at ``T(n) + C*j + 13`` or later. At ``T(n) + C*j +
12`` either may happen. Tap writes may follow each other in every cycle of the
link. A tap write cut short by a header is dropped, and one that arrives before
the partitions are ready is ignored.

Registers
---------

Registers are written by register-write packets and read through the TAP.
Counters stop at their largest value, and a write of any value clears them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 12 54

   * - addr
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - 3:0
     - 0
     - bit 0 ``chain_first``, bit 1 ``update_enable``, bit 2 ``start``, bit 3
       ``power_on`` (request the partitions' supply); ``update_enable`` is
       also cleared whenever the partition reset is asserted
   * - 0x01
     - ``START_DELAY``
     - 8:0
     - 0
     - ``start_delay`` in cycles
   * - 0x02
     - ``STEP``
     - 11:0
     - 0x40a
     - bits 3:0 ``mu_shift``, bits 11:8 ``pwr_shift``; bits 7:4 are not
       stored and read as zero
   * - 0x03
     - ``PWR_FLOOR``
     - 31:0
     - 0x100
     - floor of the power estimates
   * - 0x04
     - ``PWR_TIMING``
     - 31:0
     - 0x0400_0100
     - bits 15:0 settling cycles after power-good, bits 31:16 minimum cycles
       with power-good low before a request
   * - 0x10
     - ``NODE_ADDR``
     - 5:0
     - 62
     - read only, set by enumeration
   * - 0x11
     - ``STATUS``
     - 7:0
     - 
     - read only: bit 0 isolation, bit 1 partitions ready, bit 2 ``pwr_req``,
       bit 3 synchronized ``pwr_good``, bits 7:4 sequencer state
   * - 0x12
     - ``COMBINE_COUNT``
     - 31:0
     - 0
     - bits 15:0 misses, bits 31:16 drops
   * - 0x13
     - ``LINK_COUNT``
     - 31:0
     - 0
     - bits 15:0 ignored syncs, bits 31:16 discarded frame headers; every
       one counts, including a sync before block 0 or while ``start`` is
       clear, and a frame header before the first window or during BIST
   * - 0x14
     - ``UPDATE_COUNT``
     - 31:0
     - 0
     - bits 15:0 unwritten errors, bits 31:16 skipped passes
   * - 0x15
     - ``BIST_STATUS``
     - 2:0
     - 0
     - bit 0 running, bit 1 done, bit 2 pass
   * - 0x16
     - ``BIST_FAIL``
     - 25:0
     - 0
     - fail bit of each memory
   * - 0x17
     - ``BIST_UNTESTED``
     - 25:0
     - 0
     - memories not tested in the last run

Memory ``6p + m`` is memory ``m`` of partition ``p`` (0 and 1 tap memories, 2
and 3 spectrum ring, 4 sample buffer, 5 power estimates), and memories 24 and
25 are the error store of parity 0 and 1. A register write to an address not in
the table is ignored, and a read of one returns zero.

Block parity and sync
---------------------

While ``start`` is clear the node counts no blocks and starts no pass. The
first ``sample_first[0]`` after ``start`` is set begins block 0, of parity 0.
Each later block has the opposite parity of the one before, unless a sync was
accepted since the last block began: the block then takes the sync's parity. A
sync that arrives within 128 cycles before or after a ``sample_first[0]`` is
ignored and counted. The node expects the next block to begin one measured
block period after the last (``512*C`` cycles before it has measured one), and
ignores a sync before block 0 too. Clearing ``start`` stops the block count,
the pass countdown and any pending sync, and a pass already running finishes.

Setting ``start`` again does not give the partitions a first start, because
clearing it leaves their sample buffer and spectrum ring as they are. The
window of the new block 0 begins with the samples of the block the partitions
recorded last (samples of it that never came keep those of an older block),
and passes 0 and 1 take X(n-2) (Akimiski-STEQ plan, section Filter and update)
from the spectra the ring holds from before. Only a partition reset gives the
zero window and zero X(n-2) of a first start.

Supply sequencing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - state (code)
     - what happens
   * - off (0)
     - isolation and partition reset asserted, ``pwr_req`` low
   * - request (1)
     - entered when ``power_on`` is set and synchronized ``pwr_good`` has been
       low for the minimum time; ``pwr_req`` rises
   * - settle (2)
     - synchronized ``pwr_good`` seen high; count the settling cycles
   * - release (3)
     - isolation released, partition reset still held for 16 cycles
   * - on (4)
     - partition reset released; the partitions clear their memories in 256
       cycles and then report ready
   * - stopping (5)
     - entered when ``power_on`` is cleared; no new pass starts; wait until
       the partitions' idle flag has been high for 16 cycles
   * - isolate (6)
     - isolation asserted, then partition reset, then ``pwr_req`` drops and
       the state is off

The code is ``STATUS`` bits 7:4. Clearing ``power_on`` in request or settle
goes to isolate at once; in release the sequence reaches on first.

A fall of the synchronized ``pwr_good`` in any state but off asserts isolation
and the partition reset in the next cycle and goes to off. While
``test_mode`` is high, isolation is held off, ``pwr_req`` is held high and the
partition reset follows the synchronized ``rst_n`` alone.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - every register of the node to its reset value, the sequencer to off, the
       partitions reset and isolated; the TAP is not affected. Let edge A be
       the first rising edge of ``clk`` that sees ``rst_n`` low and edge B the
       first that sees it high again. On ``err_in`` the word sampled at edge A
       is still taken, none from the next edge up to and including edge B is,
       and the word sampled at the edge after B is taken. On ``psum_in`` and
       the sample pins the last word taken is the one sampled at the edge
       before A. Beats are taken again from the edge after B, and samples
       only once ``start`` is set again. A change of ``rst_n`` close to an
       edge may act one edge later.
   * - ``trst_n``
     - the TAP to test-logic-reset, asynchronously; the core is not affected,
       and TAP requests are refused while it is low. It must stay low for at
       least 4 ``clk`` cycles.
   * - partition reset
     - the partitions' registers; after it the partitions clear their memories
       and ignore passes and samples until ready

Test access port
----------------

The TAP has a 4-bit instruction register (capture value 0b0101).

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - code
     - instruction
     - length
     - data register
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x1005_7e01
   * - 0x2
     - ``REG_ADDR``
     - 8
     - register address; on update the node reads the register into
       ``REG_DATA`` within 16 ``clk`` cycles
   * - 0x3
     - ``REG_DATA``
     - 32
     - captures the last value read, which neither reset changes
   * - 0x4
     - ``BIST``
     - 1
     - update with 1 starts a memory BIST run
   * - 0xf
     - ``BYPASS``
     - 1
     - bypass; also every unlisted code

A read whose ``REG_ADDR`` update is followed by ``trst_n`` before the third
rising edge of ``tck`` after the update (2.5 periods) may be lost, and
``REG_DATA`` then keeps the value read before it. With a later ``trst_n`` the
read completes. A read whose ``REG_ADDR`` update comes while ``rst_n`` holds
the core in reset is not made, and ``REG_DATA`` keeps the value read before
it, with no sign of the missed read.

A BIST run runs March C- at speed on every memory, one type at a time, and
takes about 8,000 cycles. It overwrites every memory, so the partitions must
be reset or power-cycled after it. While it runs no pass starts, local sums are
not queued and error frames are discarded. A ``chain_first`` node keeps sending
its paced beats, with zero added. A memory passes only if its wrapper
reports the March completed with no mismatch. While isolation is asserted the
partitions' memories are reported untested and fail.

Partition ports
---------------

The partition registers every input and output at its edge. ``S`` is the cycle
in which ``pass_start`` is high at the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the supply sequencer
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``sample_valid``, ``sample_first``, ``sample_data``
     - in
     - 1, 1, 24
     - the partition's stream
   * - ``pass_start``, ``pass_parity``
     - in
     - 1, 1
     - starts a pass, with the parity of its tags
   * - ``err_valid``, ``err_ok``, ``err_data``
     - in
     - 1, 1, 32
     - E(u,k) of pair ``j`` in cycle ``S + C*j + 4``; ``err_ok`` allows the
       update
   * - ``cfg_mu_shift``, ``cfg_pwr_shift``, ``cfg_pwr_floor``
     - in
     - 4, 4, 32
     - static settings
   * - ``tap_wr_valid``, ``tap_wr_antenna``, ``tap_wr_index``, ``tap_wr_data``
     - in
     - 1, 2, 9, 32
     - tap write, one antenna a cycle, antennas 0 to 3 in consecutive cycles;
       ``tap_wr_index`` is {bin, user}
   * - ``bist_*``
     - in
     - 
     - BIST bus, see below
   * - ``psum_valid``, ``psum_tag``, ``psum_data``
     - out
     - 1, 10, 38
     - partial for pair ``j`` by ``S + C*j + 32``, tag {parity, bin, user},
       data {I[18:0], Q[18:0]}
   * - ``idle``
     - out
     - 1
     - no pass in progress and no partial in any register
   * - ``ready``
     - out
     - 1
     - memory clear done
   * - ``bist_fail``, ``bist_done``
     - out
     - 6, 6
     - per memory, sticky

Passes may start every ``512*C`` cycles with no gap. A ``pass_start`` while the
partition is not ready is ignored, and so is a sample.

BIST bus
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - signal
     - width
     - function
   * - ``bist_en``
     - 1
     - memories of the selected type are driven by the bus, not the logic
   * - ``bist_sel``
     - 2
     - type: 0 256x128, 1 256x64, 2 256x32
   * - ``bist_ce``, ``bist_we``, ``bist_addr``
     - 1, 1, 8
     - access
   * - ``bist_data``
     - 1
     - data background, repeated over the word
   * - ``bist_cmp``
     - 1
     - compare the read data of this cycle's read, when it returns, with
       ``bist_data``
   * - ``bist_clear``
     - 1
     - clear the sticky fail and done bits
   * - ``bist_last``
     - 1
     - this is the March's last access; set done when it completes
