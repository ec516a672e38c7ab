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

Every node's ``clk`` must come from one reference, because each node times its
passes from its own samples and the beats of its neighbours must arrive at the
same rate. Each link must deliver every word, in order, with a fixed latency.
We write ``h`` for the cycles from a beat at ``psum_out`` of one node to the
same beat at ``psum_in`` of the next, and ``g`` for the same on the error link.
The examples below take ``h = g = 1``, a link with one register stage, and the
formulas give the figures for longer links.

The front end of every chip must raise ``sample_first`` for the same block in
the same cycle. If it comes ``s`` cycles later at one node than at node 0, that
node's start delay below is ``s`` smaller (every delay can be raised by the
same amount to keep them all positive), and the sync window of the chain head
shrinks by ``s`` at each end.

``rst_n`` is synchronized inside the node by flops without a reset, so ``clk``
must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 4
cycles. ``trst_n`` must be low at power-up, whether ``tck`` runs or not.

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

``test_mode`` is static. While it is high the clamps stay open, ``pwr_req``
stays high and the partition reset follows ``rst_n`` alone, so the tester
resets the node by ``rst_n`` with ``clk`` running. The node has 18 chains,
``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` for partition ``p`` and bits
16 and 17 for the top. ``scan_en`` high shifts them at up to 100 MHz, and
capture uses ``clk`` with ``scan_en`` low at no more than the shift rate.
At-speed scan capture is not planned. The TAP's flops are on no chain.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None has been
built yet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - content
   * - GDS
     - the routed node with the four partitions merged in
   * - LEF
     - the node's abstract: the 310 x 312 um outline, signal pins on the
       edges of the floorplan, M1 to M7 blocked, and the ``VDD``, ``VDD_SW`` and
       ``VSS`` grid on M8 and M9
   * - Liberty
     - a timing model of the node at the SS and FF corners, from the routed
       database with its parasitics
   * - netlist
     - the scanned, routed gate-level Verilog of the node and the partition
   * - SPEF
     - the parasitics of the top and of the partition at each corner
   * - SDC
     - the node's constraints for the func, shift and mbist modes
   * - UPF
     - the supplies, power domains and isolation strategy of the node
