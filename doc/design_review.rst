Akimiski-STEQ design review
===========================

The plan was reviewed by working concrete cases through it: area and pins
against the floorplan, timing and IR budgets, the clock and power plans, and
the node's own hazards. Each row below gives the failing case, its severity,
the fix now in the plan or the interface (or the reason for none), and the
bench run or layout run that covers it. The bench runs are described in the
Akimiski-STEQ plan, section Verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The node at the upstream end of the chain receives no beats on
       ``psum_in``. Its combiner only sends when a beat arrives, so its queue
       fills and no sum ever reaches the nodes downstream or the head.
     - Register bit ``chain_first``. That node sends one beat per (bin, user)
       pair, paced by the block sequencer, with the local sum or zero. The
       sequencer keeps counting while the partitions are off.
     - chain_first run, partitions on and off
   * - R2
     - serious
     - At one lane a block of samples and a pass both take 2,048 cycles. If a
       pass waited for the last write-back of the one before (about 8
       cycles), passes would come 2,056 cycles apart (16.54 Msps), and after
       about 220 blocks the FFT would overwrite the ring slot still in use.
     - Pass n+1 reads its first tap word in the cycle after pass n reads its
       last. The start delay is applied once, to align the node with the
       chain, and never per block.
     - workload run, 11 blocks at 16.60 Msps, with every pass start checked
       to come exactly ``512*C`` cycles after the one before, so that no lag
       can build up; the partition also asserts that passes start at least
       ``512*C`` cycles apart
   * - R3
     - serious
     - Power-down isolated the partitions when the pass ended, while the
       last partials (bin 63, users 6 and 7) were still in the lane pipeline.
       That block's sums then lost this node's antennas for two beats.
     - Power-down stops new passes, waits for the partitions' idle flag (no
       partial in any register), and only then isolates.
     - power run, power-down simulation
   * - R4
     - serious
     - The supply sequencer trusted a stale ``pwr_good``. A mute followed
       within a few cycles by an unmute saw ``pwr_good`` still high and opened
       the clamps just before the regulator removed ``VDD_SW``. A regulator
       trip in operation was not seen at all. Unknowns reached ``psum_out``.
     - A fall of the synchronized ``pwr_good`` asserts isolation and the
       partition reset at once. ``pwr_req`` rises only after ``pwr_good`` has
       been low for a programmed time. The regulator must drop ``pwr_good``
       before the rail falls.
     - four-state simulation, power-down simulation, power run
   * - R5
     - serious
     - A sync packet reaches the nodes of the chain up to about 21 cycles
       apart. When a block boundary falls in between, some nodes apply the
       new parity a block later than others, add nothing from then on and
       read the wrong error buffer.
     - A node ignores and counts a sync that arrives within 128 cycles of one
       of its own block boundaries. The chain head keeps its syncs clear of
       the block boundaries, by the rule derived in the Akimiski-STEQ
       integration notes, section Chain head.
     - sync run
   * - R6
     - serious
     - The six partition SRAMs need 336 um of pin edge (2 x 84 + 4 x 42 um).
       Single columns along the outer edges of a 131 um square partition give
       about 245 um, and the error-store SRAMs do not fit a 25 um strip. Turned
       by 90 degrees, their M4 pins land on an edge that horizontal M4 cannot
       reach.
     - SRAMs stand upright in columns along the partition's outer edge, with
       a pin channel in front of every covered column. The partition outline
       is drawn from the columns, the north strip is about 50 um high, and
       the partition is about 20 um wider than it is tall.
     - floorplan check, global route of each level
   * - R7
     - serious
     - The combiner, its 1,536-bit queue and the link stages sat at the
       centre of the die, 136 um from the nearest always-on bump. Their clock
       pins alone draw about 4 mA, about 12 mV through the channel straps,
       more than the top's 1.6% share of 0.7 V (11.2 mV).
     - The combiner, queue, error link and registers move into the north
       strip beside the always-on bumps. The channels keep only clamps,
       boundary registers and repeaters, and the plan estimates the drop
       along the channel straps.
     - top IR
   * - R8
     - moderate
     - M6 and M8 both run horizontally, so the top's M8 and M9 grid has
       nothing with which to reach a partition's M6 straps. A partition fed
       on all its M6 pins reads under 1% and proves nothing.
     - Vertical M7 straps over the partitions join M8 to the partitions' M6
       straps. No partition copy is flipped north to south. The partition's
       IR sources are the points where the top's straps land on its M6.
     - partition IR, top IR
   * - R9
     - moderate
     - After power-up the host reloads taps while passes run. A host write
       between a word's read and its write-back is lost, and with ``P`` grown
       from zero the first steps are about 5.7 times their steady size, so
       the reloaded taps diverge.
     - Register bit ``update_enable``, which reset clears and which the host
       keeps clear until the taps are reloaded. A tap write to a word in
       flight replaces its write-back. ``P`` starts at a
       programmed floor.
     - power run with tap writes aimed at in-flight words, power-down
       simulation
   * - R10
     - moderate
     - Alternating tap words between the two tap memories keeps reads apart
       from write-backs only for some latencies. With L = 8 at one lane the
       write-back of word 0 meets the read of word 2, and at two lanes every
       L that is a multiple of 4 collides.
     - Write-back latency L = 2 (mod 4).
     - assertion in the tap-memory wrapper, in every bench run
   * - R11
     - moderate
     - If the whole error frame of block n-2 had to arrive before pass n, the
       head would have about 450 cycles at two lanes, less than an inverse
       and forward FFT for eight users take, so every pass would skip its
       update.
     - A pass updates once the frame's header has arrived, reading the store
       behind its write pointer. A pair whose error is not yet written is not
       updated, and a counter records it.
     - frames run, with a frame just in time and one too late
   * - R12
     - moderate
     - After an upstream node is reset, 32 local sums of an earlier block
       wait in the queue, and beats of a later block with the same parity
       then match them.
     - The queue drops its oldest entry when full and is emptied after 128
       cycles (64 at two lanes) with no upstream beat.
     - silent run, upstream link silent for 3,500 cycles in mid-traffic
   * - R13
     - moderate
     - ``trst_n`` acted only through ``tck`` edges. With ``tck`` stopped, the
       TAP's flops were unknown after power-up, and a random BIST start could
       clear the taps in operation.
     - ``trst_n`` resets the TAP asynchronously, and the TAP is on no scan
       chain. The ``clk`` side accepts TAP requests only while the
       synchronized ``trst_n`` is high.
     - four-state simulation with ``tck`` stopped
   * - R14
     - moderate
     - ``pwr_req`` comes from a scanned flop, so during shift it follows the
       scan data, and the regulator may remove ``VDD_SW`` in mid-shift.
     - While ``test_mode`` is high, ``pwr_req`` is held high and isolation is
       held off.
     - scan shift simulation, with the supply sequencer's flops loaded with
       every value
   * - R15
     - minor
     - With the partitions off, their BIST fail bits come back through the
       clamps as 0, so BIST reports a pass for memories it never tested.
     - While isolation is asserted, BIST reports the partitions' memories as
       untested and failed.
     - bist run with the partitions off
   * - R16
     - minor
     - The error store is read ahead of the pass start, but arrival was
       judged at the pass start, so the last word pair's write and the first
       read met on one single-port memory.
     - Arrival is judged at the first error read, as part of the R11 fix.
     - frames run

Second review
-------------

A second review worked the interface page through the same kind of cases and
found five more faults. Their fixes are in the Akimiski-STEQ interface.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - One lane at full rate. Node 3 is reset for 40 cycles, so node 4 misses
       upstream beats 100 to 109 while its queue holds local sums 100 to 110.
       Beat 110 leaves with zero added and sum 110 stays at the head of the
       queue. Every later beat then finds an earlier head, and at full rate
       the queue is never flushed, so node 4's 16 antennas stay lost.
     - On a miss, every queued sum whose tag equals the forwarded beat's tag
       or is earlier is dropped. A local sum whose beat has already left is
       dropped as it arrives.
     - silent run, a gap of 10 beats at full rate with every later beat
       checked
   * - S2
     - serious
     - A node leaving reset in mid-frame forwards the rest of an error frame.
       Error words carry no index, so the nodes upstream store the remaining
       errors under the wrong bins and users.
     - After reset the node neither forwards nor decodes error-link words
       until the next word with ``sop``. The nodes upstream see the rest of
       the frame as missing words and leave those taps without an update.
     - resets run, ``rst_n`` in mid-frame
   * - S3
     - moderate
     - With ``test_mode`` high from power-on, the supply sequencer stays off
       and holds the partition reset, so the partitions' memories are never
       marched and their BIST can pass untested.
     - While ``test_mode`` is high the partition reset follows the
       synchronized ``rst_n`` alone. A memory passes only when its wrapper
       reports the March completed with no mismatch.
     - bist run with ``test_mode`` high from power-on
   * - S4
     - moderate
     - An error frame that arrives late is taken for the next frame of the
       same parity, because the header carries only one parity bit. A later
       pass then updates its taps with errors two blocks older than it
       expects.
     - A frame header is accepted only between the first error read of the
       pass of opposite parity and that of its own pass. Other headers are
       discarded and counted. The accepted header is forgotten when the pass
       that used it ends.
     - frames run, with a header just outside each edge of its window
   * - S5
     - serious
     - After a reset in mid-traffic the node starts its first block before
       the host can write ``START_DELAY``. The delay is counted only once, so
       the node stays out of step with the chain and all its local sums miss.
     - Register bit ``start``, cleared by reset and set by the host after it
       writes ``START_DELAY``. The first ``sample_first[0]`` after it begins
       block 0.
     - start run

Found in verification
---------------------

These faults were found after the RTL was written, by the protocol models,
the bench and the project's own simulations. Each changed the interface or the
RTL, and each now has its test.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - The combiner flushed its queue once per silence. Sums queued after the
       flush stayed when the partitions then stopped, and the first beat of
       the same tag, one turn of the tags later, took a sum two blocks old.
     - The flush repeats every 128 cycles (64 at two lanes) for as long as
       the upstream link is silent.
     - chain protocol model, stale run
   * - V2
     - moderate
     - A block whose words came early enough finished its transform before
       the pass over the previous block began, and that pass filtered the
       wrong block.
     - The interface requires the last word of block ``n+1`` to come no
       earlier than ``T(n) - 300``, which an evenly spread stream meets.
     - chain run, with words packed at the start of each block
   * - V3
     - minor
     - After a test reset, ``REG_DATA`` read zero when an even number of
       register reads had been made since ``rst_n``.
     - The TAP keeps its copy of the last value read through ``trst_n``.
     - packets run, both parities
   * - V4
     - minor
     - With the switched rail off, the error store's compare flops loaded
       the macro's undefined read data in every cycle, so a top flop held an
       unknown.
     - The collars load their mismatch flags only under a compare.
     - power-down simulation
   * - V5
     - moderate
     - Samples that arrived before ``start`` was set reached the partitions
       and formed the first half of block 0's window.
     - The top passes samples to the partitions from block 0 on.
     - start run, with loud samples before ``start``
   * - V6
     - minor
     - After a core reset with an odd number of register reads since the
       last one, ``REG_DATA`` read zero. The core reset moved the read-done
       toggle back, and the TAP took that for a new read and copied the
       cleared word.
     - The read-done toggle is cleared by the synchronized ``trst_n`` alone,
       and the read data has no reset.
     - packets run, both phases of the toggle, and a read cut off by
       ``trst_n``
   * - V7
     - minor
     - On the synthesized netlists the link's word counters
       (``tap_count``, ``frame_index``) stay unknown from power-up, because
       a header clears them through logic that keeps an unknown. The
       unknown reaches the partitions' tap writes and the tap memories'
       write enable, and the power-down simulation fails. Any real power-up
       value is cleared by the first header.
     - Both counters are reset by the synchronized ``rst_n``; in the RTL
       from the build that took the partition's ``test_mode`` out.
     - power-down simulation on netlists
   * - V8
     - minor
     - On the partition's netlist the top bit of a lane accumulator stays
       unknown when a pair's first term is negative. Its next state reduces
       to ``a | ~a`` of the old, unknown bit, which is 1 for any real value.
       The first partial of pass 0 then carries an unknown bit.
     - Both accumulators of a lane are reset; in the RTL from the same
       build as V7.
     - power-down simulation on netlists

Found in implementation
-----------------------

These came from the layout runs. Each changed a flow script.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - With ``VDD_SW`` split at every partition edge, each partition's grid is
       an island. The grid check of sign-off and the drop analysis take a
       supply net as one piece, so neither could judge the switched rail.
     - ``VDD_SW`` is joined across the channels by short M8 and M9 bridges on
       its own tracks. The top grid's ``VDD`` stubs on those tracks, which
       reach nothing, give way. The channels still carry ``VDD`` along them.
     - placed-design check, sign-off grid and ir at the node
   * - L2
     - serious
     - With the partitions' clock pins on the node's tree, the tree builder
       balanced them against the registers with 515 delay buffers, and the
       top's registers saw 6.7 to 12.7 ns of latency.
     - The partitions take a branch of their own, hung on the point of the
       tree that matches their insertion delay.
     - run ``node_cts_trial``, sign-off clocks at the node
   * - L3
     - moderate
     - Two SRAMs that abut in a column leave the upper one's lowest pin 48 nm
       from the lower one's obstruction, below the M4 spacing, so the router
       leaves a marker at each such pin.
     - A row of space between the SRAMs of a column.
     - run ``part_route``; the next partition build
   * - L4
     - serious
     - Global routing of the node overflowed on M3 and M5 over the north
       partitions while M7 there stayed unused. OpenROAD's global router
       extends a hardened block's obstructions to the top routing layer when
       they end one layer below it, so with M7 as the top layer and the
       partition's abstract blocking M1 to M6, M7 counted as closed over all
       four partitions and nothing could cross them.
     - Global routing runs with M8 as its top layer at zero capacity
       (``flow/steq_node/grt_pre.tcl``), and detailed routing gets M7 back
       as its top layer. M8 keeps no signal.
     - run ``node_route``, third section
   * - L5
     - serious
     - The node's first sign-off read 6.4% drop on ``VDD`` against the top's
       1.6%. Each 10 um channel holds one 1.6 um ``VDD`` strap on M9 and one
       0.544 um strap on M7. At 0.4 ohm a square that is about 0.19 ohm a um,
       eight times the plan's estimate, and the always-on cells at the south
       end of the centre channel drew through 260 um of it. The
       strip itself read 2.4%, with each bump taken as one point of its
       strap.
     - M9 carries three 2 um straps every 9.5 um, and the third carries
       ``VDD`` over the partitions from the strip to the middle channel and
       the ring. The bumps' sources are points along every strap that a
       pad covers.
     - run ``node_grid``, sign-off ir at the node
   * - L6
     - serious
     - The partition's timing views give each input one setup and one hold
       value and no slew limit, so the node drove some partition inputs with
       slews of 1.1 ns. Flat timing then found hold buffers behind those
       pins 325 ps slow and a setup miss of 75.7 ps that neither level saw.
     - The views limit every data input to 150 ps of slew, which the node's
       repair keeps.
     - run ``node_grid``, flat timing

Review of the closure changes
-----------------------------

The changes for the node's closure (a 2 um halo and clear pin exits round
the partitions, two pairs of M8 straps, a hold margin at the partitions'
inputs, the clock slew in the partition views, further repair rounds after
global routing, and ``scan_out`` gated with ``test_mode``) were reviewed
apart from their making, by cases worked on the routed node of run
``node_grid``, the floorplan of the trial build with the 2 um halo, and
that floorplan's grid built again with the new scripts. No route, DRC deck
or drop analysis was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L7
     - serious
     - A clock uncertainty given on a pin for hold only takes the place of
       the clock's for setup as well, so setup at every partition input
       lost its 30 ps. At SS, ``u_part3/sample_data[12]`` read 760.2 ps of
       setup slack with the line and 730.2 ps without it, and
       ``u_part0/scan_in[0]`` 118.6 against 88.6 ps, while hold at
       ``sample_data[12]`` moved from 49.0 to 34.0 ps as intended.
     - The implementation SDC gives the partitions' clock pins 30 ps for
       setup as well as 25 ps for hold.
     - node build of run ``node_closure``
   * - L8
     - serious
     - Two pairs of 1.36 um straps cover 54% of M8 against 32% before, so
       M8's share of the drop falls by a factor of about 1.7 at most. Even
       if all 11.6 mV that M8 and M9 took on ``VSS`` were in M8, ``VSS``
       would come down only to about 17.3 mV, over the top's 13.3 mV.
     - None in the grid. Most of what is left on ``VSS`` is the partition's
       own M6 between the analysis's single load point and the nearest
       strap (``runs/ir_layers.rst``), which ``scripts/top_drop.sh``
       measures without.
     - sign-off ir at the node, ``scripts/top_drop.sh``
   * - L9
     - minor
     - On 12 of the 151 M8 tracks, over the north partitions, pdngen puts
       the top grid's straps 80 nm off the partition grid's. Six
       ``VDD_SW`` bridges across the centre channel stay open (three with
       one pair), and on six ``VSS`` tracks the ring's pieces are never
       joined to the partition's straps, which the join does not count as
       open because it matches straps by exact track. The old grid had six
       such tracks.
     - None yet. ``VSS`` and ``VDD_SW`` stay joined over the other tracks.
       A join that takes a strap within one track as its own would close
       them.
     - floorplan log (``FLW-0980``), sign-off grid at the node
   * - L10
     - minor
     - The smallest gap between the new M8 straps is 1.04 um against the
       1.0 um that the LEF and the deck require above 1 um of width. The
       smallest V7 space is 46 nm (46 nm in the LEF) and V8 74 nm (57 nm).
     - None needed. Wider straps at this pitch would break the M8 rule.
     - sign-off drc at the node
   * - L11
     - minor
     - The exit cut kept straps 50 nm to the side of a pin and the check
       looked only at the pin's width, but a 0.12 um M5 strap needs 72 nm.
     - Both now keep 80 nm to each side. The check then found two exits
       (``tap_wr_data[31]`` of ``u_part0`` and ``u_part2``) on the trial
       grid that the 50 nm cut had left, which the new cut clears.
     - node floorplan check
   * - L12
     - minor
     - The partitions' 32 scan pins are on M4, where the top has no supply
       shape, so neither the cut nor the exit check covers them, and the
       11 shorts of ``node_grid`` were there.
     - None in the floorplan. The halo keeps cells 2 um away; the route
       shows whether that is enough.
     - detailed route of ``node_closure``
   * - L13
     - minor
     - The second repair round can itself put buffers over a partition,
       which are then moved to its edge with no further repair.
     - Repair repeats, up to three rounds, while a round moves cells off a
       partition.
     - ``5_1_grt`` log of ``node_closure``
   * - L14
     - minor
     - One clock slew a corner does not fit every partition clock pin.
       ``u_part2``'s reads 86.8 ps at SS and 68.0 ps at FF against about
       70 and 50 ps at the others, worth about 1.5 ps on its clock-tree
       arcs.
     - None needed: well inside the 15 ps of hold margin at the
       partitions' inputs.
     - node clock tree of ``node_closure``
   * - L15
     - minor
     - With the 2 um halo the centre channel's rows shrink from 7.67 to
       5.67 um and the middle channel keeps 20 of its 28 rows. In
       ``node_grid`` 2,037 cells stood within 2 um of a partition, 130
       boundary registers and 79 clamps among them.
     - None needed. They move at most 2 um further out, and no channel
       goes over 12% utilization.
     - node floorplan check
   * - L16
     - minor
     - The ``scan_out`` gate reaches only the node, since the partition has
       no ``test_mode``, but the plan's pins table still listed one on the
       partition.
     - The plan's table is corrected. The gate does not invert, so
       ``chains.txt`` and the shift bench are unchanged.
     - scan shift at the node

Review of the M7 edge closure and the SRAM clock buffers
--------------------------------------------------------

We worked cases through two changes: the M7 closure beside the partitions'
east and west edges (``flow/steq_node/grt_pre.tcl``) and
the SRAM clock buffers on VDD straps (``flow/steq_part/cts.tcl``, commit
``7d1df90``). For the closure we read the node trial
(``build/ntrial/steq_node``, routed by ``build/ntrial_m7.log``), its GCell
grid in ``5_1_grt.odb`` and its wires in ``5_route.odb``, the node build in
``build/flow/steq_node`` with its ECO log, and OpenROAD's public source of
``GlobalRouter::computeRegionAdjustments``. For the buffers we read the
partition build in ``build/flow/steq_part``: ``4_1_cts.log``,
``4_1_cts.odb``, ``base/6_final.odb`` and ``eco/6_final.odb`` with their
SPEF. Timing was run in our own OpenSTA sessions with the NLDM Liberty of one
corner, ``flow/sdc/steq_part_flow.sdc`` and no derates. It is not sign-off
timing.

.. list-table::
   :header-rows: 1
   :widths: 5 22 51 22

   * - id
     - case
     - finding
     - fix
   * - L17
     - How ``set_global_routing_region_adjustment`` treats GCells that are
       only partly inside the rectangle
     - In OpenROAD's source, GCells wholly inside the rectangle get
       ``cap * (1 - adjustment)``. The first and last column and row get
       ``cap - reduce * (1 - adjustment)``. At 1.0 the part-covered GCells
       therefore keep their full capacity. The trial's GCell grid on M7
       (9 tracks a GCell) confirms this at ``u_part2``'s east edge, row 200.
       Columns 300 (171.00 to 171.57 um) and 301 are fully blocked, and
       columns 299 and 302 read the same as their neighbours. M7 resources
       fell from 1,428,617 (``ntrial.log``) to 1,397,927. The band that is
       really closed is about 1.14 um an edge, not 2 um: 171.00 to 172.14 um
       at ``u_part2``'s east edge and 180.69 to 181.83 um at ``u_part3``'s
       west edge. Because 0.57 um is less than 1 um, the column that
       straddles an edge is always closed.
     - Say in the comment that the whole GCell columns within 1 um are
       closed. No change to the code.
   * - L18
     - The partitions' corners
     - The rectangle's first and last rows straddle the partition's south
       and north edges, so by L17 they stay open. In the trial, row 282 at
       columns 300 and 301 reads 2 and 1 of 9, and row 531 reads 1, against
       9 of 9 in rows 283 and 530. Two nets placed M6 to M7 vias there,
       0.126 um east of ``u_part2``'s east edge: ``net6430`` at
       (171.600, 302.928) by the north-east corner, and ``net7815`` at
       (171.600, 161.040) and (171.600, 161.360) by the south-east corner.
       Both routed with no marker.
     - Minor. Extend the rectangle 1 um past the partition's south and
       north edges (``y0 - 1``, ``y1 + 1``) so that the corner rows are
       closed too.
   * - L19
     - The M7 routes that the plan needs: the buses over the north
       partitions, and the crossings of the north and south edges
     - Trial ``5_route.odb`` has 1,842.8 um of M7 on 13 nets over
       ``u_part2`` (x 108.2 to 144.7 um) and 425.3 um on 3 nets over
       ``u_part3`` (x 182.16 to 226.38 um). Every one crosses both the
       partition's south and north edges. Global routing ended with no
       overflow and used 1.75% of M7. Inside the north partitions the
       closure takes 0.47 and 0.62 um, about 7 and 10 of the roughly 1,900
       free tracks of each. In the 9.73 um centre channel it takes 1.18 um
       (about 18 of 152 tracks). At y 232 um the channel carries 75 M7
       wires on the remaining 8.55 um, about 60% of its open tracks, from
       x 172.176 to 180.688 um.
     - None needed. The centre channel's M7 is the limited resource if the
       buses grow.
   * - L20
     - Partition pin access on the east and west edges (LEF in
       ``build/flow/views``, the same as the trial's apart from comments)
     - 202 signal pins and ``clk`` are on M5 at the north edge, and 26 are
       on M5 at the south edge. The 8 scan pins are on M4 at the master's
       east (inner) edge, y 69.79 to 70.01 um. ``VDD_SW`` and ``VSS`` are 26
       M6 straps each, from x 1.08 to 160.65 um. No pin is on the west edge.
       The closure acts on M7 only. The scan pins leave the partition on M4,
       and the M7 landings on the M6 straps lie at least 1.08 um inside the
       edge, beyond the closed band. The trial has 40 M4 to M5 vias within
       1 um of ``u_part2``'s east edge and 146 within 1 um of ``u_part3``'s
       west edge, with no marker.
     - None needed.
   * - L21
     - Whether the north and south edges are exposed to the same fault
     - M7 is open over the partitions, so these rows keep M7 open where they
       straddle an edge. The sliver outside the partition is 0.126 um at the
       south partitions' north edge (row 265), 0.492 um at the north
       partitions' south edge, 0.258 um at their north edge and 0.054 um at
       the south ring. The 0.126 um sliver is close to the 0.096 um sliver
       that failed at ``u_part2``'s east edge. In the trial no M6 to M7 via
       within a partition's x range lies in a straddling row. The nearest
       are 0.266 um north of ``u_part2``'s north edge (``net6117``,
       ``net6055``) and 0.512 um south of its south edge. M7 over the south
       partitions carries one net, and there is no marker. The exposure is
       real but has not been seen. A band like Change 1's at y 161.232 or
       302.982 um would cut the buses of L19.
     - None now. If markers appear, close M7 only along the south
       partitions' north edges, which no bus crosses on M7.
   * - L22
     - Whether the node's ECO sees the setting
     - ``eco.tcl`` sources ``grt_pre.tcl`` after ``load_design`` and before
       ``global_route -start_incremental``. In the source, the incremental
       router applies region adjustments when it builds its grid. The node
       build's ECO log (``logs/asap7/steq_node/eco/6_eco.log``) prints
       FLW-0987 for all four partitions, reroutes 587 nets and ends detailed
       routing with no violation (827, 75, 69, then 0). That build's base
       route also ended with no marker, after 7 passes. The trial's own ECO
       (``ntrial_eco.log``) was terminated and gives no evidence.
     - None needed.
   * - L23
     - The MY copies
     - The script closes both ``xMin`` and ``xMax`` of each instance's box,
       so orientation does not matter. ``u_part1`` and ``u_part3`` have
       their inner edge at x 181.206 um, where GCell columns 317 and 318
       read 8 of 8 and 9 of 9.
     - None needed.
   * - L24
     - SRAM clock depth, and the long wire on the parent net
     - Each buffer is at the leaves' depth. From FLW-0931 in ``4_1_cts.log``,
       the sample buffer (18.0 um) and ring 0 (42.8 um) both take the input
       net of ``clkbuf_leaf_603_clk``. That net's driver,
       ``clkbuf_6_0__f_clk``, now has 9 loads. On the routed base at TT,
       ``clkbuf_sram_2/A`` reads 47.0 ps of slew, and that net's six
       register leaves read 24.3 to 39.6 ps at their inputs, against 19.2 to
       22.0 ps on ``clkbuf_6_1__f_clk``. A what-if on ``eco/6_final.odb``
       (placement estimates, TT) took the two SRAM buffers off that net. The
       six leaves' input slews then fell from 26.0 to 42.1 ps to 19.4 to
       23.9 ps, and they were clocked 1.5 to 6.8 ps earlier. 54 registers
       sit under those leaves, and none has a net to a partition port. At FF
       ``clkbuf_sram_2/A`` has the worst input slew of any clock buffer,
       45.6 ps.
     - Minor. The tree can stand as it is. A cleaner fix would give ring 0 a
       branch from the level above, or choose the parent net by its driver's
       place rather than the leaf's.
   * - L25
     - SRAM clock latency against the registers
     - On the routed base at TT, the 6,814 register clock pins read 177.7 to
       203.1 ps (mean 186.1). The SRAM clock pins read 191.1 to 215.0 ps:
       the sample buffer 214.8, ring 0 214.9, power 200.3, ring 1 199.1 and
       the tap memories 196.8 and 191.1. The first two run 29 ps after the
       register mean. Two things add up: the wire on the parent net (13 to
       14 ps) and the buffer driving the SRAM's 25 fF clock pin (32 to 38 ps
       from A to the pin, against about 18 ps for a leaf). At SS the SRAMs
       read 258.3 to 285.7 ps (ECO).
     - None needed. See L26 for the slack.
   * - L26
     - Hold and setup at the SRAM pins (ECO database)
     - Hold into the SRAMs is worst at FF: 9.73 ps at
       ``u_norm.u_power.u_macro/addr_in[0]`` from ``bist_addr_q[0]``, whose
       clock is 32 ps ahead of the SRAM's. Hold is 33.7 ps at TT and 74.0 ps
       at SS. Setup into the SRAMs is at least 137.0 ps at SS. From the
       SRAMs, setup is at least 133.3 ps (ring 0 to
       ``u_feed.spectrum_next[3][15]``) and hold at least 181.9 ps. The
       partition's worst setup at SS, -1.54 ps at
       ``u_rotate_2.first_positive[31]``, is launched under
       ``clkbuf_6_23__f_clk`` and has nothing to do with this change.
     - None needed. Sign-off's derated hold at FF into the SRAMs is the
       figure to watch.
   * - L27
     - Where the buffers stand after legalization
     - All six BUFx12 are PLACED across their strap, centred within 6 nm of
       x 23.172, 12.372, 44.772 (twice), 71.772 and 93.372 um. Four stand on
       their pin's row. ``clkbuf_sram_4`` and ``clkbuf_sram_5`` (the tap
       memories, pin y 84.672 to 84.696 um in the row from 84.51 um) stand
       one row higher, at 84.78 um. The script sets the pin's centre y
       rather than a row origin, and legalization took the next row.
     - Minor. Snap y to the origin of the pin's row. Either way the buffer
       stays on its strap.
   * - L28
     - Whether an SRAM could find no strap (FLW-0932)
     - In ``4_1_cts.odb``, 30 ``VDD`` M5 straps run the full core height at
       a 5.4 um pitch (x 1.572 to 158.172 um). Each clock pin has 16 to 18
       qualifying straps, the nearest 1.4 to 5.4 um away. Each pin channel
       has 6 um clear of halos, more than the pitch, so every channel holds
       a strap. The test looks only at a strap's centre and allows a strap
       beyond a macro, so a nearer strap across an SRAM could be chosen.
       That does not happen in this floorplan.
     - None needed.
   * - L29
     - What sign-off's clocks check can see
     - On the ECO database at TT, the worst clock-pin slew is 22.0 ps (tap
       memory 0's SRAM). The worst clock-buffer input is 52.7 ps at
       ``clkbuf_0_clk/A``, the root behind the SDC's BUFx4 driver, and
       ``clkbuf_sram_2/A`` reads 47.0 ps. All are under 60 ps. No port
       register is under the leaves whose clock moved (L24).
     - None needed.

Not checked
~~~~~~~~~~~

* The marker locations of the 33-marker trial. The later run overwrote
  ``5_route_drc.rpt``, and only the count in ``ntrial.log`` remains.
* The source of the installed OpenROAD (26Q2). We read the public source,
  and only the trial's GCell data confirms that the tool behaves the same
  way.
* Sign-off on either change (clocks, slack, ir, drc), the drop at the new
  buffer places, OCV derates, the test modes, and the node's timing with the
  new partition.
* The what-if in L24 was run at TT on placement estimates only. The node's
  GCell data was read only from the trial, not from the node build.

Applied afterwards
~~~~~~~~~~~~~~~~~~

The comment correction of L17 is in ``flow/steq_node/grt_pre.tcl``. The
fix proposed in L18 was built once (run ``node_closure3``), which stopped in
global routing with 2 overflows on M6 inside ``u_part2``'s east edge, and
it was taken back. G6 below shows that the overflows came from the width of
the closure and not from L18. The corner exposure of L18 stays as
described there (G7), and the routed designs are checked for markers. L24 and L27 were not applied.

Review of the centre-channel VDD ties and the narrower M7 closure
-----------------------------------------------------------------

The change keeps the ``VDD`` stub, with its vias, on every fourth ``VDD_SW``
M8 track across the centre channel in place of the bridge, joins the
channel's M9 ``VDD`` strap to its west neighbour, and closes M7 only in the
GCell column that straddles each partition edge. The review worked through
the floorplan, placed, clock-tree and failed global-route databases of the
build made with the ties and the 1 um closure (run ``node_closure4``),
without the author.

.. list-table::
   :header-rows: 1
   :widths: 5 22 51 22

   * - id
     - case
     - finding
     - fix
   * - G1
     - Ties left in the floorplan
     - FLW-0977 reports 14. The kept stubs stand at y 11.4 to 284.1 um, 7 in
       each half, each with a V7 array (126 cuts) onto the M7 ``VDD`` strap
       and a V8 array (216 cuts) onto the M9 strap. The largest gap between
       ties along the M7 strap is 20.24 um.
     - None needed.
   * - G2
     - How the ties are counted
     - The count runs over all 56 ``VDD_SW`` M8 tracks of the die. Two of
       the 14 (y 223.5 and 263.9 um) fall on tracks whose stub lies 80 nm
       off the ``VDD_SW`` track and never had a bridge, so 12 ties are new.
       No electrical effect.
     - Minor. Count only bridged tracks, or say so in the message.
   * - G3
     - Spacing of the kept stubs and the joined strap
     - A spacing script over M7 to M9 and the V7 and V8 cuts found no pair
       of different nets closer than 1 um in x 160 to 192 um. The stubs lie
       1.12 and 1.20 um from the ``VSS`` bridges, the 5.28 um strap 1.12 um
       from ``VSS`` on both sides, against 1.0 um. A join widened on purpose
       gave 70 failures.
     - None needed for spacing. The review did not check the maximum
       width: the 5.28 um strap breaks M9.W.5 (at most 2 um), which the
       sign-off of ``node_closure4`` found at 8 places. The join was taken
       out.
   * - G4
     - ``VDD_SW`` still one net, and shorts
     - A union-find over the M5 to M9 supply shapes and vias found
       ``VDD_SW`` in one group with 38 bridges across the centre channel
       (two groups with none), every one of its 288 source points on its
       M9, and no shape of one supply touching another (a planted box was
       found).
     - None needed.
   * - G5
     - Drop with and without the ties on this build
     - The study's analysis on this build's ``3_place.odb``, with the change
       taken out in Tcl, read 12.11 mV without and 9.23 mV with it in the
       south half of the channel (-24%), and 11.55 to 9.65 mV in the north.
     - None needed.
   * - G6
     - Global routing with the 1 um closure
     - The build stopped with 2 overflows on M6 inside ``u_part2``'s east
       edge. A global-route trial on the same ``4_cts.odb`` reproduced them
       with and without the 1 um corner extension, and found none with the
       0.6 um closure. The extension was therefore not the cause, and the
       comment that says so is wrong.
     - Fault in the comment. Corrected.
   * - G7
     - Via stacks at the corners with the 0.6 um closure
     - In the trial's guides, 4 nets go from M7 to M6 in the GCell at
       ``u_part2``'s south-east corner (x 171.0 to 171.57 um, y 161.31 to
       161.88 um), where 0.096 um lies outside the partition, and 2 at
       ``u_part3``'s south-west corner. With the 0.6 um closure reaching
       1 um past the north and south edges there were none, and no
       overflow, on that one placement.
     - Minor. The routed node is checked for markers. The corner
       extension with the 0.6 um closure is the candidate if markers
       appear there.

Not checked: detailed routing of the changed grid and of the corner GCells,
the ``VDD_SW`` drop with 12 fewer bridges, sign-off's drop (the build under
review stopped at global routing), cut rules beyond same-layer cut spacing,
and M1 to M4.

Review of the centre-channel M9 bridges and M5 strap
----------------------------------------------------

The change (``flow/steq_node/supplies_join.tcl``) joins the centre channel's
M9 ``VDD`` strap to the ``VDD`` strap over the west partitions by 70 M9
bridges, 2 um high at a 5 um pitch, in place of the 5.28 um join that broke
M9.W.5, and adds a ``VDD`` strap on M5 half-way between the channel's two,
with copies of the west strap's via stacks (``runs/ir_channel_straps.rst``).
The review worked through the floorplan built with the change and an older
routed node whose grid was rebuilt with it, without the author. It saw the
version with the strap over the whole channel height.

.. list-table::
   :header-rows: 1
   :widths: 5 22 51 22

   * - id
     - case
     - finding
     - fix
   * - G8
     - M9 rules on the bridged straps
     - The deck's 20 M9 and V8 rule lines, run with KLayout on a window
       around the channel and on the whole die, gave no marker. Planted
       cases fired (a bridge 5 um high gave M9.W.5, a 0.9 um hole and a
       0.896 um gap to ``VSS`` gave M9.S.8). The deck's M9.W.5 fires only
       where merged M9 holds a 4 by 4 um square. The bridges, exactly 2 um
       high, also pass the plain 2 um reading.
     - None needed.
   * - G9
     - M9 width elsewhere
     - Outside the change, at x 280.3, 289.8 and 299.4 um in the east-west
       channel, a ``VSS`` strap and the ``VSS`` fill that joins the
       partitions' straps overlap into 2.08 um of M9 over 7.7 um. The
       deck's M9.W.5 does not see it.
     - Minor. Not changed; listed.
   * - G10
     - Copied stacks on the right net
     - All 649 ``VIA23`` copies sit on ``VDD`` rails and all 65 ``via5_6``
       copies on ``VDD`` M6. No ``VSS`` or ``VDD_SW`` shape lies within
       spacing of the new shapes (planted ones were found).
     - None needed.
   * - G11
     - Deck rules on M2 to M6 and V2 to V5
     - The whole deck on the window gave no spacing or enclosure marker.
       The copies add 2,077 markers of V2.M3.AUX.2, V4.M5.AUX.2 and
       V5.M6.AUX.2, exactly as many per stack as the existing west column.
       The nearest M3 to a copied pad is the next pad, 0.506 um away.
     - None needed.
   * - G12
     - Where the strap runs
     - Rows cover its whole length, so every stack sits on a rail. It is
       outside the pin exit bands, the partitions' obstructions and the
       SRAMs.
     - None needed.
   * - G13
     - South-edge ports under the strap
     - ``sample_data[75]`` and ``[76]`` are M5 ports right below the strap's
       south end, 1.24 um away, and must leave on M4, as ``sample_data[64]``
       to ``[68]`` already do under the west straps.
     - Minor. Detailed routing shows it.
   * - G14
     - Routing cost in the channel
     - The strap takes 5 of the channel's 202 M5 tracks and its pads close
       4 M3 tracks. A global-route trial reached zero overflow with and
       without it, with 25 extra iterations against 11. Existing routes
       that the new shapes displace lie mostly in the north half.
     - Minor. The next build left 2 overflows at the channels' crossing,
       so the strap now stops at the east-west channel (865 vias) and
       global routing gets 100 congestion iterations.
   * - G15
     - Supply connectivity
     - ``check_power_grid`` finds ``VDD``, ``VSS`` and ``VDD_SW`` each
       connected on both databases; a planted floating box fails it.
     - None needed.
   * - G16
     - Code and comments
     - The strap is snapped to the track at 176.892 um. The east strap at
       179.58 um takes rails in the ring and strip, not in the channel. One
       message id served two errors.
     - Comment and ids corrected.

Not checked: the drop figures of the study, detailed routing and DRC of
routed metal with the change (the sign-off of the next node build reads
them), the whole deck outside the window, and the ``VSS`` and ``VDD_SW``
drop.

Review of the as-built M5 strap and the ECO's access retry
----------------------------------------------------------

We worked cases through two changes as they stand in run ``clean4``. The
first is the centre channel's M5 ``VDD`` strap, which now stops at the
east-west channel (G14). The second is the node ECO's retry when detailed
routing stops with DRT-1231 on a pin without an access point
(``flow/steq_node/eco.tcl``, commit ``df61934``). For the strap we read
clean4's final node database (``eco/6_final.odb``) in OpenROAD, listed its
shapes and vias and every other net's wires, vias and cell pins round its
ends, ran ``check_power_grid`` on it, and read the drc and routing reports of
clean4's sign-off. For the retry we read the code, the ECO logs of runs
``clean4``, ``clean1`` and ``t1`` and the record of ``node_closure4``. We
then repeated its choice of nets and its global route on clean4's final
database in a session of our own, without detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 5 22 51 22

   * - id
     - case
     - finding
     - fix
   * - G17
     - Where the strap ends
     - The strap is one M5 piece at x 176.832 to 176.952 um, from y 1.327 to
       151.494 um, as FLW-0948 of the floorplan log gives it (865 vias). Its
       north end is ``u_part0``'s north edge, the south side of the east-west
       channel, so the M6 ``VDD`` strap there (y 152.649 um) is no longer
       reached. The pin exit cut (FLW-0979) left it whole.
     - None needed.
   * - G18
     - Via stacks at the ends
     - 279 stacks (``VIA23``, an M3 pad, ``VIA34`` and ``VIA45``) stand at y
       1.35 to 151.47 um, and 28 ``via5_6`` join the 28 M6 ``VDD`` straps from
       y 1.449 to 147.537 um (3 x 279 + 28 = 865). The lowest stack is on the
       bottom rail, which runs the core's width (x 1.08 to 351.54 um), and the
       highest on the channel's top rail (x 173.502 to 179.172 um).
     - None needed.
   * - G19
     - Every stack on a ``VDD`` rail
     - All 279 ``VIA23`` are centred on ``VDD`` M2 rails, and every ``VDD``
       rail that crosses the strap has one. None touches a ``VSS`` rail, the
       nearest being 0.247 um from a via. All 28 ``via5_6`` are centred on
       ``VDD`` M6 straps.
     - None needed.
   * - G20
     - A floating stub at the ends
     - The strap ends where its end stacks land on M5 (the south landing at
       1.327 um exactly, the north one 1 nm short of 151.494 um), so no piece
       of it runs on past its last via. ``check_power_grid -net VDD`` on the
       database reports PSM-0040 (all shapes connected). A planted M5 piece
       0.5 um beyond the north end gave PSM-0038 and PSM-0069. Sign-off's grid
       check reads no ``VDD`` shape cut off.
     - None needed.
   * - G21
     - Spacing of the ends to other nets
     - At the south end, ``sample_data[75]`` and ``[76]`` come up from the die
       edge on M5 on the strap's two tracks and step down to M4 at about y 1.2
       and 1.1 um. The nearest, ``[75]``'s V4 landing, is 0.092 um below the
       strap's end, against 40 nm (M5.S.2). This settles G13. Other nets' M2,
       M3 and M4 come within 0.027, 0.033 and 0.066 um of the stacks in the
       lowest 4.5 um. At the north end no M5 lies on the strap's tracks up to
       y 155 um. The nearest M5 is ``clknet_5_9_0_clk`` on the next track,
       0.072 um to the side, which runs beside the strap from y 48.96 um.
       Other nets' M2, M3 and M4 come within 0.027, 0.041 and 0.054 um of the
       highest stack. The deck ran on both ends (windows 48 and 59, 67 and 76)
       and gave no marker in a judged rule there.
     - None needed.
   * - G22
     - Sign-off's markers near the strap
     - The drc check judged no marker. Of the unjudged stock rules, the strap
       carries 153 ``V2.M3.AUX.2``, 306 ``V4.M5.AUX.2`` and 30
       ``V5.M6.AUX.2``, in the same ratio as the west strap's column (98, 196
       and 20). The others within 0.5 um are two M4.S.5 between
       ``sample_data[74]`` and ``[75]`` at y 1.18 and 1.2 um, two M5.S.5
       between ``clkbuf_partitions_1_out`` and ``clkbuf_partitions_south_out``
       0.43 um west of the north end, and M1 and LIG markers of the cells.
       None involves ``VDD``. The routing check reads 0 violations, 0 shorts
       and no open net. The markers in its tile reports lie at y 309.9 to
       326.9 um.
     - None needed.
   * - G23
     - Which nets the retry destroys
     - Every net that is not special and has a pin on an instance within 3 um
       of the failing pin's cell, the cell's own nets included. The partitions
       are instances too. In clean4, 342 to 777 cells with signal pins stand
       within 3 um of a partition, and a failure at any of them takes that
       partition's 236 or 237 signal nets along. For
       ``u_store.buffer_addr[7]`` the set is 192 nets on clean4's database
       (198 in ``node_closure4``).
     - Minor. The retry now skips macros and partitions (``isBlock``). On
       clean4's database the set around ``clkbuf_leaf_0_clk`` fell from 333
       to 96 nets (selection only, no routing).
   * - G24
     - Clock and supply nets
     - Supplies never, since ``VDD``, ``VSS`` and ``VDD_SW`` are special nets.
       Clock nets can be taken. The 192 nets above hold five leaf nets and
       ``clknet_5_21_0_clk`` (19 pins), and a partition in reach brings its
       clock net. They are routed again with their own rules, but the port
       registers were balanced (``port_clocks.tcl``) on the parasitics from
       before the ECO, and only the report stage and sign-off see the change.
     - Minor. Clock nets now stay unless the failing cell is on one. Around
       ``clkbuf_leaf_0_clk`` only its own two clock nets were taken.
   * - G25
     - The retry's global route
     - It runs after the layer range is set back to M2 to M7 for detailed
       routing, so the incremental router builds its grid again with M7 as the
       top layer and M7 closed over the partitions, as in L4. Our session,
       which repeats the ECO's calls, read 704,735 M7 resources against
       1,390,711 with ``grt_pre.tcl``'s range. Destroying a wire does not mark
       a net for the incremental router, and the call routed nothing (``Routed
       nets: 0``). The 192 nets kept their 3,139 guides, so detailed routing
       takes them again in their old guides. The grid does no harm only
       because nothing is rerouted. The retry moves no cell and changes no
       access point.
     - The global route was dropped from the retry. Detailed routing takes
       the destroyed nets in their old guides, as before.
   * - G26
     - When the retry fails too
     - A fourth DRT-1231 ends in FLW-0997. Any other error, or a DRT-1231
       whose pin cannot be read from the log or found (a port is named
       ``PIN/...``), is raised again. ``openroad -exit`` returned 1 on both
       kinds of error in small scripts of ours, and ORFS's ``run`` target
       pipes with ``pipefail``, so the stage fails. A retry that routes but
       leaves markers does not fail it. In ``node_closure4`` the route after
       the retry began at 7,593 markers (945 in clean4's one ECO route) and
       ended at 43, the second pass on 39 nets did not clear them, and the
       stage ended normally, because nothing reads ``6_eco_drc_again.rpt``.
     - The stage now warns (FLW-0998) with the count of markers left and
       their first nets. It does not stop, because the router's own check
       also marks false violations at its tile edges, and sign-off's routing
       check passed on the database that ``node_closure4`` left with its 43
       markers (run ``node_closure4_signoff``).
   * - G27
     - Whether it can loop
     - No. It stops after four attempts, each a full detailed route (clean4's
       one ECO route took 10 min 33 s at 13 cores). The pin is taken from the
       last DRT-1231 line of ``6_eco.log``, which the run writes as it goes
       (the line was found there in ``node_closure4``), so each attempt acts
       on the newest failure. The fourth failure still destroys the wires once
       more before FLW-0997.
     - None needed.
   * - G28
     - Whether it fired in clean4
     - No. ``make.log`` and ``logs/asap7/steq_node/eco/6_eco.log`` hold no
       DRT-1231, FLW-0996 or FLW-0997. The ECO ran pin access once and one
       detailed route, which ended at 0 markers (945, 73, 55, 2, 1, 1, 0), and
       FLW-0994 is absent. The ECO logs of ``clean1`` and ``t1`` hold no
       DRT-1231 either. The retry has run once, in ``node_closure4``, and has
       no test of its own.
     - None needed.

Not checked: the drop with the strap in the south half only (the study's
8.99 mV), the deck on the windows that sign-off did not draw (the strap
between about y 20 and 29, 59 and 78, 89 and 97, and 108 and 117 um), a
detailed route through the retry, since we found no case on clean4's
database that raises DRT-1231, the timing effect of routing clock nets
again, and the source of the installed OpenROAD. We read the public source
of DRT-1231 and of the incremental router, and saw the router's behaviour
only in our own session.

Review of the M7 pair at the partitions' middles and the grid's width guard
---------------------------------------------------------------------------

Commit ``f5ae92c`` adds a ``VSS`` and a ``VDD_SW`` M7 strap (0.544 um) astride
the middle of every partition, so that both supplies land on the line where
sign-off's drop analysis draws the partition's current. It also counts the
MY copies' M9 offset from ``u_part1``'s corner, and stops the build (FLW-0944)
where two straps of one net on M8 or M9 merge wider than 2 um. We read the
change in ``pdn.tcl`` and ``supplies_join.tcl`` and worked cases through the
rebuilt floorplan (clean4's floorplan with the new grid) against clean4's own
floorplan, in OpenROAD sessions of our own. We listed the straps, vias and
partition pins round the pair, ran ``check_power_grid`` and the guard's code
on its own, converted two windows round the pair to GDS with KLayout's DEF
reader and ran the kit's deck on them, and read the global route, guides and
detailed-route report of the trial build trial18, which finished routing
within the review.

.. list-table::
   :header-rows: 1
   :widths: 5 22 51 22

   * - id
     - case
     - finding
     - fix
   * - G29
     - Pin access at the pair
     - The partition's signal pins are on M5, 203 at the north edge (master
       x 101.568 to 153.792 um) and 26 at the south edge (150.816 to
       153.984 um), and 8 scan pins are on M4 at the inner edge. No pin is on
       M7. The nearest, ``bist_en`` at x 101.568 um, is 20.1 um from the
       pair's east edge in every copy. The pair runs from 1.45 um inside the
       south edge to 2.38 um inside the north edge, so neither it nor its
       vias reaches the 2 um routing halo. The pin exit section cuts only
       straps on a pin's own layer, so it never sees the pair. It reports
       24 straps and 24 vias cut, as in clean4's grid rebuilt without the
       pair.
     - None needed.
   * - G30
     - Landings in the MY copies
     - In all four copies, counted from the master's origin, ``VSS`` stands
       at x 80.520 um and ``VDD_SW`` at 81.232 um, on the right net and
       running the full length of the strap it copies (77.0 and 82.0 um).
       Each new strap has 26 M6-M7 vias, one on every M6 pin strap of its
       net, at the same heights as the original's, and the original's 27
       (``VSS``) and 28 (``VDD_SW``) M7-M8 vias. No via was left off. The
       total is 8 pieces and 428 vias, as FLW-0983 says. The sources file's
       two new columns (26 points each) match these places.
     - None needed.
   * - G31
     - M7 tracks and routing over the partitions
     - Between the neighbouring straps at 77.0 and 82.0 um, 67 M7 tracks
       were open and 45 are left, so the pair takes 22 tracks in each copy,
       against roughly 1,900 open over a partition (L19). In trial18's
       global route no layer overflows and M7 carries 22,797 of 1,408,062
       (1.62%). No M7 guide comes within 5 um of the pair. The nearest are
       9.55 um away over ``u_part3`` (``net5775``) and 9.83 um over
       ``u_part1`` (``net7015``), and the buses over ``u_part2`` stand
       41.6 um east of it. Clean4's global route has the same nearest
       guides. Trial18's detailed route ended at 0 violations and its
       ``5_route_drc.rpt`` is empty.
     - None needed.
   * - G32
     - Width, spacing and the deck
     - The pair's gap is 0.168 um, and the new ``VDD_SW`` strap is 0.224 um
       from the one it copies, against 0.072 um for M7 wider than 0.033 um.
       The width 0.544 um is in the width table. The end-of-line rule
       covers only narrow wire ends. Most of the partition grid's M7 straps
       are off the M7 tracks by up to 0.016 um, and each copy keeps its
       original's offset because it moves by whole tracks, so the pair
       breaks RIGHTWAYONGRIDONLY no more than the grid already does.
       Different-net V6 cuts are 0.243 um apart at the nearest. The deck ran
       on 11 by 143.5 um windows over ``u_part0`` and ``u_part1`` of the
       rebuilt floorplan and reported only ``V6.M7.AUX.2`` (28) and
       ``V7.M8.AUX.2`` (126), the same counts as on the same windows of
       clean4's floorplan. No M7 width, spacing or enclosure rule fired.
     - None needed.
   * - G33
     - The merged-width guard
     - Run alone, the guard stops on clean4's floorplan with FLW-0944 at
       x 280.316 to 282.396 um and passes the rebuilt floorplan (FLW-0945).
       The 70 ``VDD`` M9 bridges of the centre channel (1.28 um wide and
       2 um long, 3.28 um of metal with the strap on each side) pass, but
       only because straps that abut are never compared. The check that
       skips pieces shorter along the layer than across does not skip them.
       On the rebuilt floorplan, held in memory, a 2 um ``VSS`` M9 piece 10 um
       long added against a ``VSS`` strap (4 um of metal) passed, and the
       same piece moved 0.08 um onto the strap (2.08 um) stopped the build.
     - Minor. Compare abutting straps too, and stop where the merged metal
       is wider than 2 um over more than 2 um of length, so that the
       bridges still pass. Not applied: the release build was already
       running on the floorplan script, and a change there reruns the node.
   * - G34
     - Supply connectivity and shorts
     - ``check_power_grid`` reports every shape of ``VSS``, ``VDD_SW`` and
       ``VDD`` connected (PSM-0040) on the rebuilt floorplan, as on clean4's.
       Within 1.5 um of the pair over all four partitions, no shape of one
       supply overlaps another's on M6 (partition pins included), M7, M8,
       M9 or the cuts between them. The closest different-net M8 shapes are
       1.12 um apart.
     - None needed.
   * - G35
     - M9 over the MY copies
     - Each MY copy holds 17 ``VSS`` and 17 ``VDD_SW`` M9 straps, and all 68
       now stand on the track of the same net's strap beyond the partition.
       In clean4's floorplan 3 ``VSS`` straps of each MY copy stood 0.08 um
       east of the top's (three merges of 2.08 um, at x 280.316, 289.836 and
       299.356 um, of which the guard names the first), and 3 ``VDD_SW``
       straps of each had no bridge beyond the partition. The ``VDD_SW``
       gaps left open fell from 7 to 4 (FLW-0980).
     - None needed.
   * - G36
     - ``VSS`` M8 off track in the centre channel
     - Six top-grid ``VSS`` M8 pieces (x 175.596 to 179.168 um, 3.572 um
       long) stand 0.08 um south of the bridge on the partitions' track, at
       y 175.436, 180.476, 220.876, 225.916, 261.276 and 266.316 um, all in
       the north half. Each pair merges into 1.44 um. They are the same in
       clean4's floorplan. The merged width is under 2 um and in the same
       row of the spacing table as 1.36 um, the 0.08 um ledge is wider than
       the 0.04 um minimum step, and the nearest ``VDD`` stub is 1.12 um
       away with no parallel run. Electrically the two are one piece.
     - None needed.

Not checked: the deck on ``u_part2`` and ``u_part3`` and on trial18's final
GDS, and with the partition's M6 pins drawn (the DEF reader left them out,
and the windows cut M8 and M9 at their edges). We did not read clean4's
signal wires near the pair in the node with the new grid, nor trial18's
routed wires, nor its ECO, timing or drop. Sign-off and the drop with the
pair were not run, and the cause of G36's offset in the north half was not
traced. The other parts of the commit (``top_drop.tcl``, the clock-tree arcs
of the node's Liberty and the node's sources file) were not reviewed.

Clock-gating review
-------------------

This review read commit ``75ab378``, which gates each SRAM's clock with its
wrapper's ``macro_ce``, gates the FFT datapath with ``busy | in_valid |
in_start | (settle != 0)``, lets Yosys ``clockgate`` put banks of eight or
more flops behind a gate, takes the register gates off before the clock tree
and clones them onto its leaves afterwards, and joins every gate's test
enable to ``scan_en``. We read
the RTL and flow changes against the plan's sections Clock gating, Clocks and
modes, Resets, Power domains and grid, Test, Memory BIST, Schedule and FFT,
and worked reset and power-up, the return of ``VDD_SW``, BIST and memory
clear, scan shift and capture, and the first cycle of each gated group
through the RTL. We ran directed Icarus benches of our own (the gated FFT
and a gated 256x128 wrapper, each against a copy with the free clock), a
sweep of the settle count on ``scripts/fft_gate.sh``'s bench, Yosys
``clockgate`` on small test modules, and the scan stitching's clock grouping
in OpenROAD on the partition netlist synthesized from these sources. We also
read the logs of a build of ``116700a`` that ran during the review and
stopped in the partition's clock tree. We did not run sign-off, the node's
flow or any timing.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The build of ``116700a`` stops in ``cts-part``. Right after the clones
       are made (FLW-0971, 391 clones, and FLW-0972), OpenROAD dies with
       signal 11 in the ``repair_design`` that ``flow/steq_part/cts.tcl`` now
       runs ahead of ``repair_timing_helper``, inside
       ``dbNetwork::findFlatDbNet`` and ``dbModITerm::getParent``. An earlier
       trial build, with the register gates alone and an earlier version of
       the clone script, passed its clock tree. So the gated partition has
       no clock tree, and neither the node nor sign-off can run. We saw the
       crash once and did not trace it.
     - Reproduced on copies of that build's placed database. The crash
       came from destroying the leaf buffers that the clones left without a
       sink, in the session that built the tree, whether through ``odb`` or
       through STA's ``delete_instance``. Deferring it to the next step
       cured it (commit ``eddee2d``). Release 1.1 has no register gates and
       so no clones (run ``part_gating3``).
     - Run ``part_gating2`` (copies A, B and C).
   * - C2
     - serious
     - Gated flops are left off the scan chains. ``flow/scan_stitch.tcl``
       groups the scan flops by the cell that drives their clock, looking
       back only through single-input cells. An ICG has three inputs, so
       every gate counts as a clock of its own, and only the largest group
       (the ``clk`` pin) is stitched. In the build of ``116700a`` the
       partition's chains hold 780, 781, 780 and 781 flops (FLW-0915, 3,122
       in all) against 1,703 or 1,704 each in release 1.0. The 2,647 flops
       behind the FFT gate and the 1,054 behind the 20 bank gates stay off
       (FLW-0912). The node's synthesized netlist puts 1,871 ``clk`` flops
       behind 45 bank gates, which the same rule will leave off chains 16
       and 17. An off-chain SDFH keeps its D net on SI, so it can be neither
       loaded nor observed through a chain. This breaks the plan's Test
       section, where every flop but the TAP's is on a chain.
     - ``scan_source`` passes through a clock gate by its ``CLK`` pin, and
       the stitching stops (FLW-0916) if any scan flop's clock traces to a
       cell and not to a clock port. On that build's placed partition the
       four chains now hold 6,823 flops (1,705 or 1,706 each); with the gate
       clause taken out again, the stitching stops on 33 flops behind
       ``_85234_``. The bracket error in ``scripts/check_floorplan.tcl`` is
       mended, but its chain count still runs only when ``SCAN_STITCH_TCL``
       is set, which no configuration does.
     - The stitching's own stop (FLW-0916). Release 1.1 puts no flop behind
       a gate, so its chains are as long as release 1.0's.
   * - C3
     - minor
     - A TAP register behind a gate clone is taken for a ``clk`` port
       register. The node's synthesis gates ``u_tap.dr_shift[31:8]`` on
       ``tck`` (24 flops). ``clock_gates_attach`` names every clone's net
       ``clock_gate_N_net``, and ``flow/steq_node/port_clocks.tcl`` accepts
       nets of that name and rejects ``tck`` registers only by ``tck`` in the
       net name. Because ``tdi`` reaches ``dr_shift[31]``, that flop enters
       the port set with its ``tck`` arrival, pulls the mean that every port
       register is moved towards, and can get a ``clkbuf_port`` buffer.
     - In commit ``eddee2d`` each clone's net was named after the port at
       the root of its clock, so that the existing ``tck`` test rejected the
       TAP's clones. Release 1.1 has no register gates, and
       ``port_clocks.tcl`` is release 1.0's. Selecting by the clock in STA
       was not done.
     - Not applicable to release 1.1.
   * - C4
     - minor
     - Clones of four to seven flops cost more clock power than they save.
       The plan's break-even (eight flops pay for a gate up to about 40%
       duty) holds for one gate per bank, but the flow clones each gate per
       leaf and makes a clone for any group of ``CLOCK_GATE_MIN_GROUP`` = 4
       or more. A clone's clock pin is 2.27 fF and toggles every cycle,
       against 0.49 fF a flop, so a clone of ``n`` flops pays only while
       ``n (1 - d)`` exceeds 4.6. A clone of four loses even when its bank
       never loads, and one of seven loses above 34% duty. In the build of
       ``116700a`` the partition got 391 clones for 3,701 gated flops
       (FLW-0971), 9.5 a clone on average. How many fall below eight was not
       counted, because that build stopped before writing its tree (C1).
     - In commit ``eddee2d`` groups under eight flops joined a clone within
       20 um (241 clones for 3,701 flops in copy C of run
       ``part_gating2``). Release 1.1 has no register gates.
     - Not applicable to release 1.1.
   * - C5
     - minor
     - ``rtl/steq_fft.v`` and the three SRAM wrappers instantiate the
       platform's ``ICGx1_ASAP7_75t_L`` directly. The specification keeps
       clock gates, like SRAMs and synchronizers, behind wrappers. The cell
       name now sits in four RTL files, and lint, the four-state and
       power-down runs and the FFT check each build the cell models for
       the RTL.
     - ``rtl/steq_clock_gate.v`` holds the cell, and the FFT and the SRAM
       wrappers instantiate it.
     - Not applicable.
   * - C6
     - minor
     - ``scripts/fft_gate.sh`` is not called by any make target (``ci``,
       ``ci-sim`` or ``own-checks``), so a change to the FFT or its settle
       count is never compared with the free clock. With
       ``SETTLE_CYCLES`` at 64 the script's bench reports 18 mismatches, and
       nothing would run it.
     - In commit ``eddee2d`` CI and the own checks ran it. The FFT gate is
       not in release 1.1, and the check went with it.
     - Not applicable to release 1.1.
   * - C7
     - none
     - Reset and the return of ``VDD_SW``. The ICG latch is open while
       ``clk`` is low, so it takes its enable on the first low phase with
       power, and the partition reset lasts at least 17 cycles with ``clk``
       running (``SETTLE`` and the 16 cycles of ``RELEASE``). Reset loads
       ``settle`` with 255, so the FFT datapath is clocked from the second
       reset edge and for 255 cycles after release, taking zeros because
       ``pair_low`` and ``pair_high`` are reset. The bench needs about 170
       cycles after the last input (it passes with ``SETTLE_CYCLES`` at 96
       and fails at 64). During reset the ring, power and tap memories see
       ``ce = clear`` high and the sample buffer sees ``memory_enable`` low,
       as before. Yosys leaves flops whose reset overrides their enable
       (``$_SDFFE_``) ungated, so every synchronous reset still reaches its
       flop. The partition's outputs are reset before ``RELEASE`` opens the
       clamps.
     - None needed.
     - ``scripts/fft_gate.sh``, our FFT bench with a partition reset in
       mid-run, and the power-down simulation, whose rail-up walk toggles
       the gates' notifiers and sends their latches to X.
   * - C8
     - none
     - BIST and memory clear. Every March access has ``bist_ce`` high
       (``ce_reg`` follows ``phase == MARCH``) and reaches the gate through
       the same multiplexer as the macro's ``ce_in``, and every memory
       clear is in its memory's ``ce``. A compare loads ``group_mismatch``
       at the edge after the read. Any later macro edge comes at that same
       edge or after it, so the held output is what is compared, where the
       free clock's model would have made it unknown only afterwards.
     - None needed.
     - Our bench of ``steq_sram_256x128`` against a free-clock copy, with
       random accesses and idle cycles, then March C- with gaps between
       elements and a functional read in each gap. 3,586 reads and every
       cycle's fail and done bits agree. With the gate's enable taken from
       ``ce`` alone the bench reports 3,098 mismatches and a fail.
   * - C9
     - none
     - The first cycle of a gated group. ``datapath_on`` contains
       ``in_start`` and ``in_valid``, both flops in the sample buffer, so the
       gate opens in the start cycle and ``x_re`` takes the first sample. A
       run that starts in the cycle ``settle`` reaches 0, or the cycle
       before, matches the free FFT. The tap store's ``ce`` follows ``read``
       within cycle ``S + 16``, so its gate opens for the first read of a
       pass. The sample buffer's read is registered (``memory_enable``), and
       ``read_pair`` takes the macro's output at the end of ``read_return``,
       where a write in that cycle clocks the macro on the same edge.
     - None needed.
     - ``scripts/fft_gate.sh`` and our FFT bench (5,361 cycles, no
       mismatch).
   * - C10
     - none
     - Scan shift and capture. In shift ``scan_en`` opens every gate, so the
       SRAMs are clocked with whatever the chains present, as in release
       1.0. Func and mbist hold ``scan_en`` at 0, so the enable checks are
       timed there. The paths from ``scan_en`` to the gates' ``SE`` pins
       are held constant in every mode and never timed, as its paths to the
       scan flops' ``SE`` pins were already, which is sound only while
       ``scan_en`` changes with the clock stopped. Capture with
       ``test_mode`` high is not a sign-off mode, as before.
     - None needed.
     - Not covered.

Not checked: timing of the enable paths against the gates' early clock (the
tap store's ``ce`` is the deepest, about eight levels), hold and skew of the
clones, and the macro clock arrival through ``ICGx4`` in place of the leaf
buffer. We did not run the node's flow, sign-off, equivalence, the bench or
the scan shift simulation on a gated netlist, nor the four-state and
power-down runs, and we read no power figure. Glitch freedom was taken from
the cell's latch and not checked on a netlist with delays. The BIST collars'
gated ``group_mismatch`` and the error store's SRAM gates were read but not
simulated, and the plan's placeholders for the flop counts were not
reviewed.

Release 1.1 keeps only the SRAM gates of that commit, behind the wrapper of
C5, and the stitching's guard of C2 (run ``part_gating3``). C7, C8 and C10
hold for it as written. C9's SRAM cases hold, and its FFT case no longer
arises.

Release 1.1 closure review
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``clean7`` left a hold miss at the node and a failing power-down run on
the final netlists. Causes and fixes are in ``runs/release11_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C11
     - major
     - The ECOs repair hold on the parasitics of the database that they
       start from, and their routing then moves wires that nothing times
       again. Hold buffers on port inputs move those nets' wires, and their
       neighbours in the port bundle lose coupling: ``psum_in_data[17]``
       lost 4.1 fF and its path went from +11.5 to -1.6 ps at the node
       (-4.3 ps at sign-off), ``cfg_pwr_shift[3]`` from +10.1 to +0.6 ps
       in the partition.
     - Closing passes at the end of both ECOs: extract, time both corners,
       repair and route again, at most three passes, and stop the stage
       on a violation left (``flow/eco_close.tcl``).
     - Partition trial on ``clean7``: pass 1 found -2.68 ps at fast, pass 2
       none. Run ``clean8``: pass 1 clean at both levels, sign-off hold
       +9.0 ps (partition) and +9.7 ps (node).
   * - C12
     - minor
     - Port hold depends on the register that the SDC takes as reference,
       which sign-off picks at one corner and the flow over both (2.7 ps
       apart at the node), and on coupling that later routing removes.
     - 10 ps of hold margin on every data input in the flow SDCs.
     - Run ``clean8``: no port input misses hold at sign-off at either
       level; the margin cost 120 hold buffers in the partition
       (``runs/clean8.rst``).
   * - C13
     - minor (own check)
     - Behind an SRAM clock gate, the zero-delay netlist simulation
       clocked the macro one event after the flops, so it read the next
       cycle's enable and address and lost writes (own power-down run,
       4,132 errors).
     - The own simulations' memory models hold their inputs 1 ps past the
       clock edge.
     - Power-down run on ``clean7``'s netlists passes, and fails with one
       gate's enable tied to 0.
   * - C14
     - major (flow)
     - A closing pass ran every repair on a hold miss alone. Its setup
       repair took scan enable paths that no sign-off mode times (worst
       -45.59 ps) and stopped with RSZ-0074 on a net that the access retry
       had routed again in its old guides (node trial on ``clean7``).
     - Each repair runs only for its own kind of violation, paths from
       ``scan_en`` and ``test_mode`` are false in the pass's session, and
       changed nets are estimated from placement, not from global routes.
     - Node trial on ``clean7``: pass 1 repaired 6 hold endpoints with 7
       buffers and routed 14 nets again, without RSZ-0074.
   * - C15
     - major (flow)
     - OpenRCX rewrites the wires of the database that it extracts, and the
       closing passes extracted in the ECO's session and then wrote it: the
       partition of run ``clean8`` at ``18b2e69`` failed sign-off's routing,
       DRC and LVS checks (2,731 M3 corner-spacing markers, 15,444 V1
       enclosures, 6 wires missing from the GDS) after a clean detailed
       route.
     - Each pass extracts a written copy in a session of its own
       (``flow/eco_extract.tcl``) and reads back only the SPEF.
     - Partition of ``clean8`` at ``a6d9723``: sign-off's routing check
       passes (6 of 6 items). The full sign-off of that run is in
       ``runs/clean8.rst``.
   * - C16
     - major (flow)
     - A stage's command is an AND list, and the shell's ``-e`` ignores a
       failure inside one, so a failed stage wrote its stamp and the make
       went on. In run ``clean9`` the partition's ECO stopped with
       RSZ-0074, and the node was then built on the views of the
       unrepaired partition.
     - Each stage's command runs in a subshell, and a failure stops the
       make without a stamp (``flow/Makefile.flow``).
     - Run ``clean9``'s second make: the ECO's FLW-0974 stopped the make
       with ``eco of ... failed``.
   * - C17
     - major (flow)
     - A closing pass's setup repair still built trees from the global
       routes after the estimator's source was set to placement, and
       stopped with RSZ-0074 (run ``clean9``'s partition, net ``_04075_``,
       a route to 1 of 5 pins). No earlier run had needed a setup repair
       in a closing pass.
     - Each pass estimates every net from placement and reads its SPEF back
       over them before repair; the setup repair skips buffer removal.
     - Run ``clean9``'s partition: three passes repaired setup without
       RSZ-0074.
   * - C18
     - major (flow)
     - A pass's setup repair swapped pins and thresholds, and routed again
       every net of a cell whose threshold it had swapped, clock leaves
       included. The routed verdict fell 14 to 31 ps short of the repair's
       estimate, and three passes ended at -10.8 ps on a path the rerouting
       had moved (run ``clean9``'s partition: -30.7, -19.4, -8.7 ps).
     - Threshold swaps keep their place and wires, and only the nets of new
       and resized cells are routed again. A closing pass repairs setup
       without pin swaps, and in the partition first delays the clock of a
       register that misses and keeps 30 ps of hold and launched slack. Up
       to five passes.
     - Run ``clean9``'s sixth make: partition pass 1 -0.08 ps, pass 2
       +6.01 ps with no violation left; node pass 2 +6.07 ps
       (``runs/clean9.rst``).
   * - C19
     - serious (flow)
     - The node's clock-tree step left ``sample_data_late[27]`` on a trunk
       net (``net7838``, which drives four ``BUFx12`` leaf buffers and a
       repeater) in run ``clean9``. Its clock pin sees 97.6 ps of slew at TT
       against sign-off's 60 ps, and the node fails sign-off's clocks check
       in every mode.
     - The node's ECO gives each register on a clock net that also drives
       leaf buffers a buffer of its own beside it (``clkbuf_trunk_*``,
       commit ``d718ee4``).
     - Seventh make of run ``clean9``: the node's clocks check passes
       (24 of 24 items) and its sign-off gives ``SIGNOFF PASS``.

Faults at the ports of release 1.1
----------------------------------

Each case below is legal input by the interface and broke a rule of the
interface, the integration notes or the plan in release 1.1 (commit
``2c9e9cb``). Each test fails on release 1.1's RTL and passes on release
1.2's.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - Sample words one or two cycles apart. The sample buffer held one
       pending pair write, which the next odd sample overwrote before a
       window read let it out, and the memory's write data was taken a cycle
       after its address. Pairs landed with another antenna's data, and
       every sum of the two passes that use the block was wrong.
     - Pair writes wait in a queue of three (address, pair) entries that
       drains in the cycles the window reads leave free, and the write data
       is registered with its address.
     - smoothing run, second phase: block 1's words two cycles apart while
       block 0's windows are read, block 2's in consecutive cycles
   * - F2
     - serious
     - The silence flush counted only from the last beat and emptied the
       whole queue, so it could fall between a sum's arrival and its beat
       after idle time between passes (paced beat 0 with zero added at a
       ``chain_first`` node, blocks 131 cycles further apart than
       ``512*C``), and from reset on before the first pass.
     - The flush forgets the last tag as before, but removes only the sums
       already queued at the previous flush, so every sum waits at least one
       full interval. The protocol model asserts that no flush removes a sum
       whose beat can still come.
     - chain run (blocks 131 cycles further apart than ``512*C``); stale run
       (beats 40 cycles into their window, blocks 150 cycles further apart);
       protocol check
   * - F3
     - moderate
     - ``trst_n`` just after a ``REG_ADDR`` update cleared the address while
       the read toggle was in the synchronizer, and ``REG_DATA`` then held
       register 0.
     - The read address has no reset and changes only on a ``REG_ADDR``
       update, so it is held until the clk side has taken it. The interface
       gives the window in which such a read may be lost.
     - bist run: reads cut by ``trst_n`` 1.3 to 2.8 ns after the update,
       with the done toggle high and low
   * - F4
     - serious
     - A block whose last word came early, within the documented limit
       ``T(n) - 300``, was transformed into ring slot ``(n+1) mod 4`` while
       pass ``n-1`` still fetched ``X(n-3)`` from it for the update, so the
       last bins' taps took the wrong spectrum.
     - The window reads of a complete block wait while a pass that has not
       yet fetched bin 63 has its slot as the old slot. The transform still
       ends 1,752 cycles (one lane) and 696 cycles (two lanes) before the
       pass that needs it.
     - smoothing run, second phase: ``chain_first``, ``STEP`` 0,
       ``START_DELAY`` 200, updates on, blocks 1 to 4 ending exactly at
       ``T(n) - 300``
   * - F5
     - moderate
     - ``update_enable`` stayed set through a partition reset (a supply
       trip), against the ``CTRL`` row of the interface.
     - The partition reset from the supply sequencer holds ``update_enable``
       clear.
     - bist run: ``CTRL`` 0xa before the supply trip, 0x8 after it
   * - F6
     - serious
     - After a sync that gives two blocks one parity, the first sums of the
       next pass were dropped as earlier than the old pass's last beats, or
       removed by them (paced beats 0 to 2 of pass 3 with zero added).
     - From the start of each of the node's passes to its 64th pair,
       "earlier" means 1 to 63 tags earlier, which keeps the two passes of
       one parity apart in the queue.
     - start run: a sync with block 2's parity at ``F(2) + 1024``, every
       paced beat of passes 2 and 3 with its sum
   * - P1
     - moderate
     - Static drop was judged at the power of the whole workload run, of
       which full-rate passes are only 39%, not at full-rate power.
     - The workload prints the window of passes 1 to 6 (figures
       ``full_rate_from_ns`` and ``full_rate_to_ns``), over which sign-off
       takes power and drop. Pass 0 has no error frame and skips its update.
     - sign-off power and ir at both levels, run ``clean9``: partition
       42.37 mW and 0.45%, node 187.32 mW and ``VDD`` 1.83%

Faults at the ports of release 1.2
----------------------------------

The case below is legal input by the interface and broke the plan's
arithmetic in release 1.2 (commit ``47d53f4``). Its test fails on release
1.2's RTL and passes on the RTL that mends it (commit ``0c2c333``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F7
     - serious
     - Block ``n+1`` ends soon after block ``n``, within the documented
       limit ``T(n) - 300``. The sample buffer began window reads only when
       it was idle and kept no record of a block that completed during the
       reads, so that block was never transformed and pass ``n+1`` took
       block ``n``'s slot (start delay up to about 40). With a later last
       word, the reads of block ``n+1`` began while the FFT still emitted
       block ``n``'s bins and restarted its run, so block ``n`` was cut short
       and pass ``n`` took an older slot (start delay about 43 to 119).
     - The sample buffer keeps one complete block that waits, and starts its
       window reads once the FFT has emitted the last bins of the block
       before (the FFT reports its run) and no pass still fetches the slot
       it overwrites.
     - smoothing run, block-pair phase: ``chain_first``, taps on every
       pair, even blocks ending at ``F(n+1) - 1`` and odd blocks in
       consecutive cycles ending at ``T(n) - 300``, at ``START_DELAY`` 5 and
       65, every paced beat of passes 0 to 3 at each delay

Closure of the F7 mend
----------------------

The node's ECO on the layout of the RTL that mends F7 (run ``clean11``)
stopped its first detailed route on a pin without access, and its retry
could not clear what the stopped route left.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C20
     - serious (flow)
     - The node ECO's first detailed route stopped with DRT-1231 on
       ``u_store.g_store[0].u_sram.read_compare$_DFF_P_/SE``, and the retry
       in the same session (G23 to G27) began from the stopped route's 848
       router markers and ended on the same 848, as did every later route of
       the session. The router keeps its copy of the design between routes
       in one session, and a second route after DRT-1231 reads no design.
     - Each ECO route first writes the database; on DRT-1231 the session
       writes a note of the cell and ends, and a new session reads that
       database, destroys the nets near the cell and routes again
       (``flow/steq_node/eco_sessions.sh``, commit ``c2dde76``).
     - Trial ``eco_session`` (``runs/eco_session.rst``): the same route in a
       new session, with the 300 nets near the cell destroyed, ended at 0
       markers. Fourth make of run ``clean11``: session 1 routed to 0
       markers, pass 2 left no violation, and the node's sign-off gives
       ``SIGNOFF PASS`` (``runs/clean11.rst``).
