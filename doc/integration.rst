Akimiski-STEQ integration notes
===============================

The node sits in the uplink chip between the front end, which delivers the
samples of 16 antennas, and the chain transceivers at the die edge, which join
it to the nodes of the neighbouring chips. Eight nodes make a chain for 128
antennas. The node at the upstream end has ``chain_first`` set, and the chain
head, past the node at the downstream end, turns the finished sums into
decisions and returns the errors and every configuration packet. This page
says what the chip and the chain around the node must do. Ports, packets and
registers are in the Akimiski-STEQ interface.

We number the nodes by position ``p`` from the upstream end, so node 0 is the
chain-first node and node 7 is next to the head. The host sends packets into
the chain through the head and reads each node's registers through its TAP.

Pin map
-------

The node's pins stand on all four edges (``flow/steq_node/pins.tcl``; the
plan, section Pins). Each bus is kept together as an ordered group, the groups
follow each other in the order given below with one pin's space between
them, and ``place_pins`` puts the west and east pins on M4 and the north and
south pins on M5, at least 4 um from the corners. The script reserves
0.24 um a pin for its groups; the pins' final positions are those of the
node's LEF view.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - edge
     - ports, in order
     - pins
     - place
   * - west
     - ``psum_in_valid``, ``psum_in_data[47:0]``, ``err_out_valid``,
       ``err_out_sop``, ``err_out_data[31:0]``, from south to north
     - 83
     - beside the strip, from 2 um above its south side; upstream links
   * - east
     - ``psum_out_valid``, ``psum_out_data[47:0]``, ``err_in_valid``,
       ``err_in_sop``, ``err_in_data[31:0]``, from south to north
     - 83
     - beside the strip, from the same height as the west pins;
       downstream links
   * - south
     - the sample streams in the order 0, 2, 3, 1 from west to east, each as
       ``sample_valid[p]``, ``sample_first[p]``, ``sample_data[24p+23:24p]``
     - 104
     - centred on the mouth of the centre channel; streams 0 and 1 go
       straight into the south partitions, 2 and 3 up the channel
   * - north, west of the error-store SRAMs
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,
       ``scan_en``, ``scan_in[17:0]``, from west to east
     - 25
     - ending 4 um west of the SRAMs on the centre line
   * - north, east of the error-store SRAMs
     - ``clk``, ``rst_n``, ``pwr_req``, ``pwr_good``, ``scan_out[17:0]``,
       from west to east
     - 22
     - starting 4 um east of the SRAMs

That is 317 signal pins. The supplies are not on the edges: ``VDD``,
``VDD_SW`` and ``VSS`` come from the bumps on a 50 um pitch, 3 ``VDD``, 18
``VDD_SW`` and 21 ``VSS`` (the plan, section Grid).

Clocks and resets
-----------------

``clk`` is the only core clock, 941 ps (1.0625 GHz), and enters on the north
edge. Every node's ``clk`` must come from one reference, because each node
times its passes from its own samples and the beats of its neighbours must
arrive at the same rate. ``tck`` clocks only the TAP, at up to 25 MHz (40 ns),
asynchronously to ``clk``. In scan shift ``clk`` runs at up to 100 MHz (10 ns).

The port budgets below are counted from the clock at the node's registers:
sign-off's constraints take as reference the register nearest the mean clock
arrival (``flow/sdc/steq_node_io.sdc``). The chip's clock tree must therefore
give the registers on the other side of each link the clock at the time the
node's registers get it, which is the node's insertion delay after ``clk``
reaches its pin. In run ``clean4`` the mean arrival at the top's registers
is 394.2 ps at SS and 268.7 ps at FF, and every register at a port lies
within 34 ps of that mean (sign-off's ``clocks`` check).

The spread below was measured on the routed node of run ``clean4`` in
OpenSTA, with sign-off's extraction of each corner, the func-mode constraints
as handed off (5% derates included) and the partition views of that build
(``build/flow/views``).
The partitions' registers come from a flat session on both final netlists,
as in flat timing. Times are in ps from the rising edge at the ``clk`` pin.
The earliest is the smallest early arrival, the latest the largest late
arrival, and the mean averages the two over the group, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - clock pins
     - SS earliest
     - SS mean
     - SS latest
     - FF earliest
     - FF mean
     - FF latest
   * - top's registers (3,881)
     - 335.2
     - 394.2
     - 471.0
     - 215.6
     - 268.7
     - 326.4
   * - partition ``clk`` pins (4)
     - 192.9
     - 208.0
     - 226.6
     - 130.2
     - 140.4
     - 154.0
   * - partitions' registers (27,256)
     - 386.2
     - 425.1
     - 486.9
     - 251.3
     - 276.9
     - 316.4

The partition pins get the clock early because each partition's own tree
adds 206 to 257 ps at SS and 129 to 164 ps at FF (the clock-tree arcs of its
view). Without the derates the top's registers span 352.9 to 448.6 ps at SS
and 227.0 to 310.9 ps at FF.

The node's Liberty views carry the insertion delay of ``clk`` and ``tck`` in
their clock-tree arcs. The minimum is the earliest clock pin and the maximum
the latest, with the partition's own tree included when that pin is a
partition's ``clk``. The derates are left out. The views are written with the
flow constraints (``flow/sdc/steq_node_flow.sdc``), not the func-mode ones of
the table above, which stays the cross-reference for the spread. In run
``libfix`` on ``clean4``'s database the arcs read as follows (ps, the ``tck``
edges from the pin to the registers' clock pins). The views of the release
run ``clean6`` give the same ``clk`` arcs within 0.1 ps, and
``scripts/check_clock_tree_arcs.py`` passed on its four views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock and edge
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk`` rise
     - 343.7
     - 461.4
     - 222.7
     - 312.3
   * - ``clk`` fall
     - 373.8
     - 499.3
     - 238.4
     - 337.0
   * - ``tck`` rise to rise
     - 53.8
     - 60.8
     - 33.1
     - 37.8
   * - ``tck`` fall to fall
     - 60.7
     - 67.4
     - 33.9
     - 38.7
   * - ``tck`` fall to rise
     - 72.9
     - 80.8
     - 40.5
     - 44.5
   * - ``tck`` rise to fall
     - 64.6
     - 72.4
     - 39.1
     - 42.9

The SS maximum of ``clk`` is a partition clock pin (204.9 ps to ``u_part1/clk``
and 256.5 ps inside), and the FF maximum is the error store's SRAM.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - alone, it does this
   * - ``rst_n``
     - Asynchronous input, active low. Two plain flops synchronize it, with
       no reset of their own, so ``clk`` must run while ``rst_n`` is low, and
       assertion and release each take two cycles to reach the registers. It
       sets every register of the node to its reset value: ``CTRL`` clear
       (so ``chain_first``, ``update_enable``, ``start`` and ``power_on`` are
       off), the node address back to 62, the counters to 0, and the supply
       sequencer to off, so the partitions are isolated and reset and
       ``pwr_req`` falls. The TAP, and the last value read into
       ``REG_DATA``, are not affected. The words on ``err_in``, ``psum_in``
       and the sample pins that the node still takes around the reset are
       given edge by edge in the interface (section Resets), and after it the
       node forwards and decodes nothing on the error link until the next
       word with ``sop``. The documents give no minimum width; the bench's
       pulses are 10 cycles in mid-traffic and 20 at power-up, and no shorter
       pulse has been simulated. After a node's ``rst_n`` the host
       enumerates the chain again (every node takes its old address again)
       and rewrites that node's registers, and its taps once the partitions
       are ready.
   * - ``trst_n``
     - Asynchronous, active low. It puts the TAP in Test-Logic-Reset at once
       and leaves the core alone; TAP requests are refused while it is low.
       It must stay low for at least 4 ``clk`` cycles. A read whose
       ``REG_ADDR`` update is followed by ``trst_n`` before the third rising
       edge of ``tck`` after it may be lost. Hold ``trst_n`` low at power-up,
       whether ``tck`` runs or not.
   * - partition reset
     - Not a pin: the supply sequencer drives it (see Regulator). It resets
       the partitions' registers; they then clear their memories in 256
       cycles, report ready, and hold zero taps and power estimates at
       ``PWR_FLOOR``. While ``test_mode`` is high it follows the synchronized
       ``rst_n`` alone.

Port budgets
------------

Every port is registered next to its pin and every output comes from a
register. The specification's outside delays, and what they leave inside the
node after 30 ps of uncertainty, are (the plan, section Sizes and margins):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - delay outside
     - left inside
   * - ``sample_*``
     - 376 ps
     - 535 ps
   * - ``psum_in_*``, ``psum_out_*``
     - 471 ps
     - 440 ps
   * - ``err_in_*``, ``err_out_*``
     - 423 ps
     - 488 ps

For the other ports sign-off's constraints (``flow/sdc/steq_node_io.sdc``)
give 40% of the period outside: ``test_mode``, ``scan_en``, ``scan_in``,
``pwr_req`` and ``scan_out`` 376.4 ps of ``clk`` in the functional and mbist
modes (``scan_out`` carries data only in shift, so its setup is checked only
there), every port 4 ns in scan shift, and ``tms``, ``tdi`` and ``tdo`` 16 ns of
``tck``. Hold is checked with no delay outside (a minimum of 0). ``rst_n``,
``pwr_good`` and ``trst_n`` have no clock; inside the node each reaches its
synchronizer within one ``clk`` period. Inputs are timed as driven by a
``BUFx4_ASAP7_75t_R`` and outputs with a load of 10 fF.

Run ``clean4`` meets these budgets at both corners. In its hand-off timing
reports (``summary.txt`` and ``timing/steq_node_func_*.rpt`` in
``build/handoff/reports``) the node's worst setup slack, +43.2 ps at SS, is
on a path between two of its registers (``sample_first_q[0]`` to
``u_seq.period[5]``). Reported on their own, from the same netlist,
extraction and constraints, input paths have at least +78.0 ps of setup at
SS (from ``psum_in_data[21]``) and +6.7 ps of hold at FF (from
``err_in_data[4]`` to its input register), and output paths at least
+162.0 ps of setup at SS and +62.8 ps of hold at FF. Flat timing across the
hierarchy gives +15.0 ps of setup, inside the partitions, and the same
+6.7 ps of hold on the same ``err_in_data[4]`` path.

Chain wiring
------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - from
     - to
     - note
   * - ``psum_out_*`` of node ``p`` (east)
     - ``psum_in_*`` of node ``p+1`` (west)
     -
   * - ``err_out_*`` of node ``p`` (west)
     - ``err_in_*`` of node ``p-1`` (east)
     -
   * - ``psum_out_*`` of node 7
     - the chain head
     -
   * - the chain head's error output
     - ``err_in_*`` of node 7
     -
   * - ``psum_in_*`` of node 0
     - tied low
     - ignored while ``chain_first`` is set
   * - ``err_out_*`` of node 0
     - unused
     -

Each link must deliver every word, in order, with a fixed latency.
We write ``h`` for the cycles from a beat at ``psum_out`` of one node to the
same beat at ``psum_in`` of the next, and ``g`` for the same on the error link.
The examples below take ``h = g = 1``, a link with one register stage, and the
formulas give the figures for longer links.

The front end of every chip must raise ``sample_first`` for the same block in
the same cycle. If it comes ``s`` cycles later at one node than at node 0, that
node's start delay below is ``s`` smaller (every delay can be raised by the
same amount to keep them all positive), and the sync window of the chain head
shrinks by ``s`` at each end.

Bringing up a chain
-------------------

After reset every node has address 62, every bit of ``CTRL`` clear and its
partitions off. It forwards and decodes nothing on the error link until the
first header, so the host's first packet passes through the whole chain.

#. The host sends an enumeration packet with address 0. Node 7 takes address
   0 and node 0 takes address 7.
#. The host writes ``START_DELAY`` in every node (see below), then ``STEP``,
   ``PWR_FLOOR`` and ``PWR_TIMING`` where the reset values do not suit.
#. It writes ``CTRL`` with ``power_on`` set in every node, and with
   ``chain_first`` set in node 0 alone.
#. The host reads ``STATUS`` through each node's TAP until bit 1 (partitions
   ready) is set.
#. The host loads the taps by tap-write packets.
#. It writes ``CTRL`` again with ``start`` added, which must come after
   ``START_DELAY``. The first
   ``sample_first[0]`` after that begins the node's block 0.
#. Once beats arrive, the head sends a sync, because the ``start`` writes
   reach the nodes in different cycles and a block boundary may fall between
   them.
#. Once the head sends error frames, the host writes ``CTRL`` with
   ``update_enable`` added.

A register write replaces the whole register, so every write of ``CTRL`` must
repeat the bits that are to stay set.

Configuration packets and enumeration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host's packets enter the error link at the head and pass every node on
their way up the chain, two cycles a node plus the link between nodes. Each
starts with a header word (``err_in_sop`` high): type in bits 31:28, address
in 27:22, argument in 21:0 (the Akimiski-STEQ interface, section Error
link).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - type
     - words after header
     - use
   * - 2 register write
     - 1
     - argument bits 7:0 the register address; an address not in the
       register table is ignored
   * - 3 tap write
     - 4
     - argument bits 10:9 partition, 8:3 bin, 2:0 user; word ``a`` is the tap
       of antenna ``4p+a``. Tap writes may follow each other in every cycle
   * - 4 enumeration
     - 0
     - each node takes the address field as its own and forwards the header
       with the address plus one (modulo 64)
   * - 5 sync
     - 0
     - argument bit 0 the parity of the node's next block (see Syncs)
   * - 1 error frame
     - 512
     - taken by every node whatever the address (see Error frames)

Register writes, tap writes and syncs act in the node whose address is in the
header, and in every node for address 63 (broadcast). Every node has address
62 after ``rst_n``, so before enumeration a packet to 62 or 63 reaches every
node. An enumeration packet with address 0 reaches node 7 first, which takes
address 0, and node ``p`` takes address ``7 - p``. A header ends any packet
still in progress, whose missing words are then never received, and headers
of other types are one-word packets that the nodes forward and ignore.
Registers are read only through each node's TAP.

Start delay
-----------

Each node begins pass ``n`` at its reference cycle ``T(n) = F(n+1) + 512 +
start_delay``, and its local sum for beat ``j`` is queued by ``T(n) + C*j +
40``. The upstream beat meets that sum only when it arrives between 1 and
``28*C`` cycles later (see the Akimiski-STEQ interface, section Partial-sum
link). Node 0 sends beat ``j`` at ``T(n) + C*j + 48``, and every later node
passes a beat on at most 5 cycles after it arrives. With the same
``sample_first`` cycle everywhere, the local sum of node ``p`` waits

::

    d(p) = D(0) - D(p) + 8 + L(p) + p*h

cycles for its beat, where ``D(p)`` is the start delay of node ``p`` and
``L(p)`` the sum of the ``psum_in`` to ``psum_out`` latencies of nodes 1 to
``p-1``. Every ``d(p)`` must lie in 1 to ``28*C``, that is 1 to 112 at one
lane and 1 to 56 at two.

We set ``D(0) = 32`` and ``D(p) = 5*(p-1) + p*h`` for the other nodes. When
every node passes beats on in 5 cycles, every ``d(p)`` is 40. When they take
fewer, down to 1, ``d(p)`` falls to no less than 40 - 4*(p-1), which is 16 at
node 7. That is inside the window at either lane count.

.. list-table:: Start delays for ``h = 1``
   :header-rows: 1
   :widths: 20 30 50

   * - node
     - ``chain_first``
     - ``START_DELAY``
   * - 0
     - 1
     - 32
   * - 1
     - 0
     - 1
   * - 2
     - 0
     - 7
   * - 3
     - 0
     - 13
   * - 4
     - 0
     - 19
   * - 5
     - 0
     - 25
   * - 6
     - 0
     - 31
   * - 7
     - 0
     - 37

A node whose delay is wrong adds nothing to the sums, and its counters in
``COMBINE_COUNT`` grow with every beat.

Chain head
----------

The chain head, with the host behind it, must:

* set ``chain_first`` in node 0 alone, and tie node 0's ``psum_in_*`` low;
* enumerate the chain and write every node's ``START_DELAY`` before its
  ``start`` bit (Bringing up a chain, Start delay);
* send syncs only in the window below, relative to the block boundaries, with
  the parity the blocks would have anyway;
* deliver the frame of pass ``m`` with its header in the window and word
  ``j`` by its deadline below, and drop a frame that can't make it;
* keep ``update_enable`` clear in every node until the taps are loaded.

The head sees the chain's timing only through the beats it receives. We write
``R(n)`` for the cycle in which beat 0 (bin 0, user 0) of pass ``n`` reaches
the head. With the head's own link also taking ``h`` cycles, it is ``T(n) +
48 + L(8) + 8*h`` in node 0's reference cycles. With the start delays above
and ``h = 1``, node 0's ``T(n)`` therefore lies between ``R(n) - 91`` and
``R(n) - 63``, depending on the nodes' latencies.

Syncs
~~~~~

A node ignores a sync that arrives within 128 cycles of one of its block
boundaries, and the nodes receive a sync ``2 + g`` cycles apart, node 7 first.
The head must therefore keep every node's copy more than 128 cycles from
every boundary. Note that a block boundary does not fall between passes. It
comes 512 cycles plus the start delay before a pass begins, which is at about
bin 44 of the beats that the head receives at one lane and bin 25 at two. A
band of bins in the middle of a pass is therefore no safe rule.

With ``D(0) = 32``, node 0's boundary before pass ``n`` is at ``T(n) - 544``,
and the next comes at least ``512*C`` cycles later. A sync must therefore
reach node 7 no earlier than ``R(n) - 470 - 8*h`` and no later than ``R(n) +
512*C - 770 - 8*h - 7*g``. With ``h = g = 1`` that is from 478 cycles
before ``R(n)`` to 1,263 cycles after it at one lane and 239 after it at two.
The simple rule for the head is to send a sync so that it reaches node 7
within 200 cycles after ``R(n)``. Such a sync sets the parity of block
``n+2``, so it carries the parity that the head wants for pass ``n+2``.

A sync must keep the parity sequence of the nodes that are already in step,
so the head sends the parity that block would have anyway. A sync that gives
two consecutive blocks one parity opens the frame window of the second pass
during the first, and its frame then overwrites errors that the first pass
has not read. The protocol check of the frame buffer shows this case (see the
Akimiski-STEQ protocol check). If a node has to be moved by one block, the
head clears ``update_enable`` first and sets it again two passes later.

Error frames
~~~~~~~~~~~~

Pass ``m`` of node ``p`` updates from the frame of its parity if the header
reaches the node in its window, from ``T(m-1) - 16`` up to ``T(m) - 16``, and
updates pair ``j`` if word ``j`` arrives by ``T(m) + C*j - 24`` (see the
Akimiski-STEQ interface, section Error frames). A header within 4 cycles of
either edge may go either way. Across the chain, node ``p`` receives every
word ``(7-p)*(2+g)`` cycles after node 7, and its ``T(m)`` differs from node
0's by ``D(p) - 32`` cycles.

With the start delays above and ``h = g = 1``, node 7 sets the earliest
header time and node 1 the latest header and word times. Every node then
takes the frame if it reaches node 7

* with its header no earlier than ``R(m-1) - 70`` and no later than ``R(m) -
  161``, and
* with word ``j`` no later than ``R(m) + C*j - 164``.

The frame of pass ``m`` holds the errors of block ``m-2``, whose last beat
reaches the head at ``R(m-2) + 511*C``. At full rate ``R(m) = R(m-2) +
1024*C``, so from that beat to the deadline of word 0 the head has ``513*C -
164`` cycles, which is 1,888 cycles (1.78 us) at one lane and 862 cycles (0.81
us) at two. A header that misses its window is discarded and counted in
``LINK_COUNT``, and a word that misses its deadline leaves its pair without an
update and counts in ``UPDATE_COUNT``. A frame that the head can't send by
its deadline must be dropped, not sent late: one parity bit can't tell it
from the frame two passes later, whose window it would fall into.

Regulator
---------

``pwr_req`` asks the board regulator for ``VDD_SW``. When it falls, the node
has already isolated and reset its partitions, and the regulator may remove
the rail at once.

* ``pwr_good`` may be high only while ``VDD_SW`` is within its operating
  range.
* ``pwr_good`` must fall at least 4 cycles (3.8 ns) before ``VDD_SW`` leaves
  that range, whether the node asked for it or the regulator trips. The node
  sees the fall through a two-flop synchronizer and isolates in the next
  cycle.
* The node raises ``pwr_req`` again only after the synchronized ``pwr_good``
  has been low for ``PWR_TIMING`` bits 31:16 cycles (1,024 cycles, 0.96 us,
  after reset). The host must set this to at least the regulator's own
  minimum off time.
* After ``pwr_good`` rises, the node waits ``PWR_TIMING`` bits 15:0 cycles
  (256 cycles, 241 ns, after reset) before it releases isolation. The host
  must set this to cover any settling of the rail after ``pwr_good``.
* While ``test_mode`` is high ``pwr_req`` is held high, so the regulator must
  keep ``VDD_SW`` up throughout scan and BIST.

The sequence, with the state codes of ``STATUS`` bits 7:4 (the Akimiski-STEQ
interface, section Supply sequencing): off (0) until ``power_on`` is set and
the synchronized ``pwr_good`` has been low for the minimum time; request (1),
``pwr_req`` high; settle (2), from the synchronized ``pwr_good`` high for the
settling cycles; release (3), isolation released with the partition reset
held 16 cycles more; on (4), the partitions clear their memories in 256
cycles and report ready. Clearing ``power_on`` goes through stopping (5),
which starts no new pass and waits until the partitions' idle flag has been
high for 16 cycles, and isolate (6): isolation, then the partition reset,
then ``pwr_req`` low, a cycle apart.

If ``pwr_good`` falls while the node runs, in any state but off, the node
asserts isolation and the partition reset in the cycle after the synchronized
fall, goes to off and drops ``pwr_req``. Beats pass on from then with zero
added, errors are forwarded, and a ``chain_first`` node keeps sending its
paced beats. The partitions' taps are lost. With ``power_on`` still set, the
node requests the supply again once the synchronized ``pwr_good`` has been
low for the minimum off time, and the partitions come back with zero taps.
The partition reset also clears ``update_enable``, so no pass updates the
cleared taps. The host learns of the trip from the regulator, or by reading
``STATUS`` or ``CTRL``, then reloads the taps and sets ``update_enable`` again,
as in a power-up.

Powering the partitions down and up
-----------------------------------

While the partitions are off the node keeps forwarding errors and adding zero
to every beat, and node 0 keeps sending beats with zero sums, so the chain's
sums stay exact without this node's antennas.

To power down, the host writes ``CTRL`` with ``power_on`` and
``update_enable`` clear. The node then starts no new pass, waits until its
partitions are idle, isolates them, holds their reset and drops ``pwr_req``.
The host can read ``STATUS`` until bit 0 (isolation) is set and bit 2
(``pwr_req``) is clear.

To power up:

#. The host writes ``CTRL`` with ``power_on`` set and ``update_enable`` still
   clear.
#. The host reads ``STATUS`` until bit 1 (partitions ready) is set. The
   partitions then hold zero taps and power estimates at ``PWR_FLOOR``.
#. The host reloads the taps by tap-write packets. A tap written while
   ``update_enable`` is clear always takes effect.
#. The host writes ``CTRL`` with ``update_enable`` set.

A full reload is 2,048 tap-write packets of five words each, 10,240 link
cycles (9.6 us) when the link carries nothing else. With error frames on the
link at full rate (513 words a block) it takes about a third longer at one
lane and twice as long at two.

Power at full rate
------------------

Sign-off's power check gives the figures below (mW, typical corner) over the
workload's window of full-rate passes 1 to 6, in which every antenna, user,
lane and error frame is busy, from run ``clean11`` (release 1.3). The node's
figures include its four partitions. The SRAMs' part rests on the fakerams'
typical-only views, so every figure with a macro in it is an estimate. The
views charge an SRAM's clock pin on every edge, and a compiled SRAM draws much
less with its chip enable off. The supply and its static drop are sized for
1.25 times these figures.

.. list-table::
   :header-rows: 1

   * - kind
     - partition
     - node
   * - total
     - 41.98
     - 185.49
   * - internal
     - 23.44
     - 10.39
   * - switching
     - 9.27
     - 4.44
   * - leakage
     - 0.88
     - 0.34
   * - clock tree
     - 8.22
     - 5.43
   * - sequential
     - 11.24
     - 5.67
   * - combinational
     - 9.95
     - 2.68
   * - macros
     - 12.58
     - 171.70

Memory BIST
-----------

A BIST run tests all 26 memories and overwrites every one of them, including
the taps and the error store. While it runs no pass starts and the node adds
nothing to the sums, so we run it at power-on test or with the chain carrying
no traffic. It needs powered partitions, either with ``power_on`` set and the
partitions ready or with ``test_mode`` high, because the memories of isolated
partitions are reported untested and failed.

#. Write ``CTRL`` with ``update_enable`` clear.
#. Through the TAP, load the ``BIST`` instruction and update its data
   register with 1.
#. Read ``BIST_STATUS`` until bit 1 (done) is set, then read bit 2 (pass),
   ``BIST_FAIL`` and ``BIST_UNTESTED``.
#. Power the partitions down and up as above, and reload the taps.

With the partitions on (``power_on`` set and ready, or ``test_mode`` high)
all 26 memories are tested. With them off or isolated, the error store's two
memories (24 and 25) are still tested, and the partitions' 24 are reported
untested in ``BIST_UNTESTED`` and failed in ``BIST_FAIL``, so ``BIST_STATUS``
bit 2 reads fail. A ``chain_first`` node keeps sending its paced beats during
the run, with zero added, and error frames that arrive during the run are
discarded.

Test access port
----------------

The TAP runs on ``tck`` at up to 25 MHz, asynchronously to ``clk``, and its
instructions are in the Akimiski-STEQ interface, section Test access port.
``clk`` must run for register reads and BIST, because the node does that work
on ``clk``. The node has no boundary-scan register, so it takes no part in
``EXTEST`` or ``SAMPLE``, and unlisted codes select ``BYPASS``.

To read a register, load ``REG_ADDR`` and shift in the 8-bit address, then
load ``REG_DATA`` and shift out 32 bits. The node copies the register within
16 ``clk`` cycles of the update. From the update to the next capture the TAP
passes through at least two ``tck`` periods (80 ns, 85 ``clk`` cycles), so no
wait is needed.

Scan and test mode
------------------

``test_mode`` is static: tie it low in the chip's functional mode. While it
is high the clamps stay open, ``pwr_req`` stays high and the partition reset
follows ``rst_n`` alone, so the tester resets the node by ``rst_n`` with
``clk`` running. The node has 18 chains, ``scan_in[4p+3:4p]`` and
``scan_out[4p+3:4p]`` for partition ``p`` and bits 16 and 17 for the top, so
no chain crosses a supply. ``scan_en`` high shifts them at up to 100 MHz, and
capture uses ``clk`` with ``scan_en`` low at no more than the shift rate.
At-speed scan capture is not planned. The TAP's flops on ``tck`` are on no
chain (102 in run ``clean4``, 34 of them scan flops).

The node has one clock gate in front of each SRAM, 26 in all (``doc/plan.rst``,
section Clock gating), and no register behind a gate. Every gate's test
enable is ``scan_en``, so with ``scan_en`` high every SRAM is clocked during
shift, with whatever the chains present at its inputs, as in release 1.0.
With ``scan_en`` low an SRAM is clocked only when its wrapper's chip enable
is set, in capture and in BIST alike. A pattern generator that models the
SRAMs must take the gates from the netlist (``ICGx5_ASAP7_75t_L``: a latch on
``ENA`` and ``SE`` while ``CLK`` is low).

Lengths in flops (``doc/scan.rst``), from the final netlists of run
``clean4``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - flops
     - ``scan_out``
   * - ``4p``, ``4p+2`` (partition chains 0 and 2)
     - 1,703 each
     - inverted
   * - ``4p+1``, ``4p+3`` (partition chains 1 and 3)
     - 1,704 each
     - as shifted in
   * - 16 (top)
     - 1,940
     - as shifted in
   * - 17 (top)
     - 1,941
     - inverted

Every scan flop inverts, so a chain of odd length shows the complement of
what entered. The top's chains are 13.9% longer than the partitions' and
set the shift time: 1,941 shift cycles a load, 19.4 us at 100 MHz. On the
final database their wire is 9,998 um for chain 16 and 4,008 um for
chain 17.

Outside test mode ``scan_out`` is no test data. Bits 17 and 16 end in an AND
gate with ``test_mode`` and read 0, as in the RTL, which ties them low. Bits
15 to 0 come through the clamps: 0 while the partitions are isolated, and
otherwise the last flop of each partition chain, whose value means nothing
outside test mode.
Leave them unconnected in the chip's functional mode, or gate them with
``test_mode`` on the chip's side.

Power intent
------------

``flow/steq_node.upf`` gives the node's power intent in standard UPF 2.1
(IEEE 1801-2013) commands, with every name relative to ``steq_node``. Load it
at the node instance's scope in the chip's UPF (``load_upf -scope``) and
connect its three supply ports to the chip's nets.

* Supplies: ports and nets ``VDD``, ``VDD_SW`` and ``VSS``, and the supply
  sets ``always_on`` (``VDD``, ``VSS``) and ``switched`` (``VDD_SW``,
  ``VSS``). There is no power switch: the board regulator switches
  ``VDD_SW``.
* Domains: ``TOP``, the node itself on ``always_on``, and ``PARTITIONS``,
  ``u_part0`` to ``u_part3`` on ``switched``.
* Isolation: one strategy on every output of ``PARTITIONS``, clamp value 0,
  on the parent's side, supplied by ``always_on``, enabled by the supply
  sequencer's signal ``isolated`` (active high). It names the RTL's 32 clamp
  instances (``u_clamp_<p>_<port>``, one for each output port of each
  partition) and asks for no new cells.
* No retention and no level shifters: the taps are reloaded after power-up,
  and both rails run at 0.70 V.
* Supply states: ``VDD`` and ``VSS`` always on, ``VDD_SW`` on or off; the
  power state table allows the node running with the partitions on and with
  them off. It has no state with ``VDD`` off: every node port is on ``VDD``,
  and a chip that turns ``VDD`` off must isolate the node's outputs on its
  own side.

``scripts/check_upf.sh UPF NODE_NETLIST PART_NETLIST`` reads every line of the
UPF and looks for each name it gives in the final netlists: the domain
elements as instances, the isolation signal as a net, each clamp as a cell or
net under its name (synthesis flattens the clamps), and each isolated port as
a pin of the partition instance, on its clamp's nets, and as an output of
module ``steq_part``. It also checks that every partition output has a clamp.
The supplies exist only in the UPF and the layout, so the script checks them
against the UPF's own declarations. On the final netlists of run
``clean4`` every name is found (21 commands, 4 domain instances, 32
isolation instances), the isolation signal ``isolated`` among them, which a
``keep`` attribute holds in the node's RTL.

Hand-off views
--------------

``make views`` (also part of ``make signoff``) writes the views into
``build/handoff`` from the final databases of both levels and their sign-off
runs, through ``scripts/handoff_views.sh``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - view
     - files, corners and modes
     - what it leaves out
   * - GDS
     - ``steq_node.gds``, the routed node with the partition's layout
       merged in, and ``steq_part.gds``, the partition alone
     - the fakerams' layouts, which the platform does not ship (their
       cells are empty)
   * - LEF
     - ``steq_node.lef``, the node's abstract: M1 to M9 blocked, ``VDD``,
       ``VDD_SW`` and ``VSS`` pins on M9. ``steq_part.lef``, the partition's
       abstract, blocking M1 to M6
     - The node routes its ``VDD_SW`` and ``VSS`` straps and signal wires on
       M7 over the partitions, so the partition's abstract is valid only
       inside the node. Use the node's abstract at chip level.
   * - Liberty
     - timing models of the node and of the partition at SS (0.63 V,
       100 C) and FF (0.77 V, 0 C), one corner a session, from the
       implementation SDC with the clock ports undriven. The partition's
       models are the node's own views, with a 150 ps slew limit on every
       data input.
     - Boundary arcs only, without the 5% derates (``write_timing_model``
       leaves them out). Arcs through an SRAM rest on the fakerams'
       typical-only views and are estimates.
   * - netlists
     - the final Verilog of both levels, with the scan ports
     - supply pins; the SRAMs (and, in the node's, the partitions) are
       black boxes
   * - SPEF
     - each level at SS, TT and FF, as sign-off extracts them
     - nothing beyond that the three files are one extraction
   * - SDC
     - each level in func, shift and mbist at each corner, as sign-off read
       them
     - Times are in ns without a ``set_units`` line. Port delays count from
       the clock at a register of this layout, chosen for each corner.
   * - UPF
     - ``flow/steq_node.upf``, in the repository
     - no power switch, since ``VDD_SW`` is switched off the die

The same target writes the hand-off reports into ``build/handoff/reports``:
the timing summary of each level in every mode at SS and FF (worst setup
and hold, the five worst paths and the port budgets as applied), flat
timing across the hierarchy, and the static drop of every rail with its
worst instance, split between the top and the partition, at the workload's
power and scaled to 1.25 times it against the specification's 3%.
