Akimiski-STEQ plan
==================

Akimiski-STEQ is one node of a chain of eight chips that together equalize 128
antennas for eight users. The node takes 16 antennas, turns each block of
their samples into 64-bin spectra by overlap-save, multiplies each spectrum by
a tap for every user, and adds the per-user products to the partial sums that
come from the upstream node. The chain head turns the finished sums into
decisions and sends the per-user error spectra back down the chain, where
every node adapts its taps by block frequency-domain normalized LMS in the
delayed form of "An Efficient Systolic Architecture for the DLMS Adaptive
Filter and Its Applications" (Van and Feng), Section II.

The node is built in ASAP7 at 1.0625 GHz (941 ps). Four identical hardened
partitions (``steq_part``, placed as ``u_part0`` to ``u_part3``) hold the
filters on the switched supply ``VDD_SW``, and the always-on top
(``steq_node``) holds the chain logic on ``VDD``. Ports, packets and registers
are in the Akimiski-STEQ interface.

Arithmetic
----------

Every quantity is a two's complement integer. ``floor`` is rounding toward
minus infinity (an arithmetic right shift), ``sat16`` clamps to -32768 to
32767, and ``wrap19`` keeps the low 19 bits as a signed value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - input sample x
     - 12-bit I and Q
   * - spectrum X
     - 16-bit I and Q, the DFT divided by 4
   * - tap W
     - 16-bit I and Q, Q1.15, saturating on update
   * - error E
     - 16-bit I and Q
   * - partial sum
     - 19-bit I and Q, wrapping
   * - power estimate P
     - 32-bit unsigned

Overlap-save window
~~~~~~~~~~~~~~~~~~~

For block ``b`` and antenna ``a`` the window is the 64 samples ``x[i]``, ``i =
0..63``, made of the 32 samples of block ``b-1`` followed by the 32 of block
``b``. A partition records a block only when it is ready at the block's first
word, so a block that began before reads as zero, as does every block before
the first one it records after a partition reset. After ``start`` is cleared
and set again the window of block 0 begins with samples held from before
(Akimiski-STEQ interface, section Block parity and sync).

The sample buffer is a single-port memory, and the window reads take every
other cycle while a block is transformed. Each sample pair therefore waits in
a three-entry queue for a free cycle, which is enough for words in consecutive
cycles.

The FFT follows one run at a time, and a new window start restarts it. A block
that is complete while the block before is still being read or transformed
therefore waits until the FFT has emitted that block's last bins, 336 cycles
after its window reads began. Blocks start at least ``512*C`` cycles apart, so
one waiting block is all the buffer has to keep.

FFT
~~~

The FFT is radix-2\ :sup:`2` decimation in frequency, three stage pairs of
sizes ``M = 64, 16, 4``. Each pair works on every run of ``M`` consecutive
values of the array ``y`` (first the window itself). For ``n = 0..M/4-1``, with
``q = M/4``:

::

    a0 = y[n], a1 = y[n+q], a2 = y[n+2q], a3 = y[n+3q]
    b0 = a0 + a2,  b1 = a1 + a3,  b2 = a0 - a2,  b3 = -j * (a1 - a3)
    y[n]      = (b0 + b1)
    y[n+q]    = twiddle(b0 - b1, n * 2, M)
    y[n+2q]   = twiddle(b2 + b3, n * 1, M)
    y[n+3q]   = twiddle(b2 - b3, n * 3, M)

``-j * (r + j i) = i - j r``. ``twiddle(z, e, M)`` multiplies by ``w = wr + j
wi`` with ``wr = round(16384 cos(2 pi e / M))`` and ``wi = -round(16384 sin(2
pi e / M))`` (round half away from zero) and keeps ``floor(re / 16384)`` and
``floor(im / 16384)``. The last pair (``M = 4``) has no twiddle. After the
three pairs, ``y[p]`` holds bin ``k = bitrev6(p)``, and

``X(a,k) = sat16(floor(y[bitrev6(k)] / 4))`` for I and Q alike.

Within the pipeline no value overflows: the widths grow by one bit a
butterfly, plus one for the twiddles.

Power normalization
~~~~~~~~~~~~~~~~~~~

Each partition keeps ``P(a,k)`` for its four antennas. In pass ``n``, at bin
``k`` and before any update of that bin, with ``X = X(a,k; n-2)``:

::

    P = max(floor_reg, P + floor((Xi^2 + Xq^2 - P) / 2^pwr_shift))

The step is a mantissa and a shift of ``1/P``. With ``e`` the position of the
highest set bit of ``P`` and ``m`` the four bits from that bit down (``m =
P >> (e-3)`` for ``e >= 3``, else ``P << (3-e)``), ``r = floor(256 / m)``,
from 17 to 32. ``P = 0`` gives ``r = 0``.

Filter and update
~~~~~~~~~~~~~~~~~

Pass ``n`` reads each tap word once. For user ``u`` and bin ``k`` the
partition's partial is

::

    Yi = wrap19(floor(sum over a of (Wi*Xi - Wq*Xq) / 2^15))
    Yq = wrap19(floor(sum over a of (Wi*Xq + Wq*Xi) / 2^15))

with ``W = W(u,a,k)`` as read and ``X = X(a,k; n)``. The node's local sum is
the wrapped sum of its partitions' partials. When the pair's update is allowed
(see the Akimiski-STEQ interface), with ``E = E(u,k; n-2)``,
``X = X(a,k; n-2)`` and the step of ``P(a,k)`` just computed:

::

    Gi = Ei*Xi + Eq*Xq
    Gq = Eq*Xi - Ei*Xq
    D  = floor(G * r / 2^(e + 5 + mu_shift))
    W  = sat16(W + D)

The write-back carries ``W`` unchanged when the update is not allowed. Blocks
are numbered from the node's first block. ``X(a,k; n-2)`` for ``n < 2`` is zero
after a partition reset, and after ``start`` is set again it is what the
spectrum ring holds from before (Akimiski-STEQ interface, section Block parity
and sync). ``X(a,k; n-2)`` is read from the ring slot that block ``n+2`` will
overwrite, so the windows of that block are read, and its transform started,
only once its last word is in, block ``n+1`` has left the FFT and pass ``n``
has fetched bin 63.

Schedule
--------

A tap word is 128 bits and holds the four antennas' taps of one pair ``j = 8k
+ u`` (antenna ``a`` in bits ``32a+31:32a`` as {I, Q}). Word ``j`` is in tap
memory ``j mod 2`` at address ``j / 2``. With ``C`` cycles a pair (4 at one
lane, 2 at two), pass ``n`` reads word ``j`` in cycle ``S + c + C*j`` for a
fixed ``c`` and writes it back ``L`` cycles later, with ``L = 2 (mod 4)``, so a
tap memory never sees a read and a write in one cycle. Host tap writes use the
free cycles. A host write to a word whose read has been issued and whose
write-back has not replaces the data of that write-back.

Passes follow each other with no gap at full rate: ``T(n) = F(n+1) + 512 +
start_delay``, so at one lane pass ``n+1`` reads its first word in the cycle
after pass ``n`` reads its last. The FFT of block ``n+1`` writes the ring slot
from which pass ``n-1`` took ``X(n-3)``. The four slots hold block ``n+1``
(being written), ``n`` (filtered), ``n-1`` (waiting) and ``n-2`` (used for the
update). Pass ``n-1`` fetches bin 63 within ``496*C + 22`` cycles of its start
at the partition, and the transform is done 338 cycles later. At full rate
that is 296 cycles after pass ``n`` has taken its slots and 1,752 cycles
before pass ``n+1`` needs them (328 and 696 at two lanes).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - memory
     - macro
     - contents
   * - tap memory 0 and 1
     - fakeram_256x128
     - tap words of even and odd ``j``
   * - spectrum ring 0 and 1
     - fakeram_256x64
     - slot ``s`` is in ring ``s / 2``; word ``{s mod 2, a, k mod 32}`` holds
       ``{X(a, k+32), X(a, k)}`` for ``k < 32``
   * - sample buffer
     - fakeram_256x64
     - word ``{b mod 4, i / 2, a}`` holds samples ``2i+1`` and ``2i`` of
       block ``b`` and antenna ``a`` in bits 55:32 and 23:0
   * - power estimates
     - fakeram7_256x32
     - ``P(a,k)`` at ``{a, k}``
   * - error store 0 and 1
     - fakeram_256x64
     - the frame of parity ``q`` in store ``q``; word ``j / 2`` holds the
       errors of ``j`` and ``j+1`` in bits 31:0 and 63:32

Floorplan
---------

The die holds the four partitions in a 2 x 2 array, with the always-on logic
in a strip along the north edge. The channels between the partitions and the
ring along the west, south and east edges are 10 um wide.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - instance
     - place
     - orientation
   * - ``u_part0``
     - south-west
     - R0
   * - ``u_part1``
     - south-east
     - MY
   * - ``u_part2``
     - north-west
     - R0
   * - ``u_part3``
     - north-east
     - MY

No copy is flipped north to south, so every partition's north edge faces the
strip and its M6 straps stay at the heights they have in the master. In the
master the west edge is the outer edge and the east edge is the inner one,
which faces the centre channel in all four places.

The strip holds the combiner and its queue, the error link and the
configuration registers, the error store, the block and supply sequencers, the
TAP and the BIST controller, all beside the always-on bumps. The channels hold
only the isolation clamps, boundary registers and repeaters, because no bump
fits over a 10 um channel.

Partition outline
~~~~~~~~~~~~~~~~~

We size the partition from its cells and memories. We take an average cell
area of 0.146 um\ :sup:`2`, about half that of a ``DFFHQNx1``. This is an
estimate for a datapath of flops, adders and multipliers in ASAP7, and it will
be redone from the first synthesis. The 29,000 cells then take about 4,230
um\ :sup:`2`, and the six SRAMs take 5,270 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 10 20

   * - memory
     - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - tap memories
     - fakeram_256x128
     - 16.72 x 84
     - 2
     - 2,809
   * - spectrum ring, sample buffer
     - fakeram_256x64
     - 16.72 x 42
     - 3
     - 2,107
   * - power estimates
     - fakeram7_256x32
     - 8.36 x 42
     - 1
     - 351

At 56% utilization, counting cells and macros against the core area, the
partition needs about 16,990 um\ :sup:`2`. The die's width is two partitions
and three 10 um gaps (2W + 30). Its height is two partitions, the south ring,
the middle channel and the 50 um strip (2H + 70). A square die therefore
needs W = H + 20, and W x H = 16,990 um\ :sup:`2` gives H = 121 um and W = 140
um. That outline (16,940 um\ :sup:`2`) is at 56.1%, and the die comes to
310 x 312 um, which we call 311 um square.

Memory columns
~~~~~~~~~~~~~~

The SRAMs have their pins on horizontal M4 along one long edge, so they stand
upright. A column along the partition's west edge holds 84 um of macros,
either one tap memory or two 42 um macros stacked, because a third 42 um macro
would need 126 um of the 121 um height. The 336 um of pin edge (2 x 84 + 4 x
42) therefore needs four columns, which give exactly that. In the master the
macros are placed MY so that their pins face east, towards the logic.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - column, from the west
     - macros
     - signal pins
   * - 1
     - sample buffer, power estimates
     - 214
   * - 2
     - spectrum ring 0 and 1
     - 278
   * - 3
     - tap memory 1
     - 267
   * - 4
     - tap memory 0
     - 267

Columns 1 to 3 are covered by the next column to the east, so each has a pin
channel 8 um wide in front of it that is kept free of cells. Their signals
rise to M5 in the channel and cross the columns further east on M5 and M6,
which the macros leave free (they block M1 to M4 only). Over column 4 that is
759 signals on the 1,312 M6 tracks of its 84 um height, of which the M6 straps
take about one in seven. The tap memories are nearest the logic because they
are accessed in every cycle of a pass. The columns stand on the south edge, so
the band of about 35 um above them runs along the north edge, where the
partition's buses leave.

The macro block is 4 x 16.72 + 3 x 8 = 91 um wide. The rest of the outline,
about 9,200 um\ :sup:`2`, holds the 4,230 um\ :sup:`2` of cells at about 46%,
which leaves room for the wiring of the complex multipliers behind the tap
reads.

Pins
~~~~

.. list-table:: Partition pins (edges of the master)
   :header-rows: 1
   :widths: 25 55 20

   * - edge
     - ports
     - pins
   * - north, near the centre line
     - ``clk``, ``rst_n``, ``scan_en``, ``pass_*``, ``err_*``,
       ``cfg_*``, ``tap_wr_*``, ``bist_*``, ``psum_*``, ``idle``, ``ready``
     - 203
   * - south, near the centre line
     - ``sample_valid``, ``sample_first``, ``sample_data``
     - 26
   * - east (inner)
     - ``scan_in``, ``scan_out``
     - 8

Each bus gets a stretch of the edge of 0.24 um a pin, one pin's space apart
from the next, and ``place_pins`` puts its pins on adjacent M5 tracks
(0.096 um) inside it. The 203 north pins in 31 buses take about 56 um, so
they fit in the 70 um of the north edge nearest the centre line.

.. list-table:: Node pins
   :header-rows: 1
   :widths: 25 55 20

   * - edge
     - ports
     - pins
   * - north
     - ``clk``, ``rst_n``, ``pwr_req``, ``pwr_good``, the TAP, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 47
   * - west, beside the strip
     - ``psum_in_*``, ``err_out_*``
     - 83
   * - east, beside the strip
     - ``psum_out_*``, ``err_in_*``
     - 83
   * - south, at the centre channel
     - ``sample_*``
     - 104

Strip and channels
~~~~~~~~~~~~~~~~~~

The two error-store SRAMs stand upright back to back on the centre line of the
strip (one R0, one MY), with their pins facing the logic on either side. With
their keep-outs they set the strip at about 50 um. The strip's 15,500
um\ :sup:`2` then holds the top's 16,000 cells (about 2,340 um\ :sup:`2` at
the same estimated cell area) and the two macros (1,400 um\ :sup:`2`), which
leaves plenty of room for the clock and power and for short wires in the
combiner.

The south partitions' buses leave their north edges into the middle channel,
where their clamps and boundary registers sit, and run north to the strip.
Together with the 32 scan signals of all four partitions' inner edges, that is
440 signals. The centre channel has about 640 vertical tracks on M3, M5 and
M7, so the buses also use M7 over the inner part of the north partitions,
where about 1,900 tracks per partition are free of straps. Streams 2 and 3 (52
signals) run up the lower half of the centre channel from the south pins to
the north partitions' south edges, and streams 0 and 1 go straight into the
south partitions.

Every partition keeps a routing halo of 2 um (``MACRO_ROWS_HALO_X`` and
``_Y``): no row, and so no cell, stands within 2 um of a partition edge, and
clock and repair buffers that a later step places there are moved out before
each legalization (``flow/steq_node/legalize.tcl``, with 2.1 um for the
rounding to sites). The halo is also the depth of each partition pin's exit
into the channel, where no supply strap may lie; the node's M5 and M6 straps
are cut across each exit. Before the halo, repair buffers placed against
``u_part2``'s east edge had via stacks that could not reach their pins
without entering the obstruction, and detailed routing left 11 shorts there
(run ``node_grid``). The node's floorplan check fails on a row or cell in the
halo and on a strap across an exit (``scripts/check_floorplan_node.tcl``).

Clocks and modes
----------------

``clk`` is the only core clock (941 ps) and enters on the north edge. Every
partition builds its own tree from its pin, and the top's tree reaches the
top's registers in the strip, the channels and the ring. ``tck`` (40 ns)
clocks only the TAP and is asynchronous to ``clk``.

The partitions' clock pins stand on their north edges next to the centre
line. They are left off the top's tree and take one BUFx12 of their own,
placed where the channels cross. That buffer hangs on the point of the
top's tree whose arrival, plus the buffer and its wires, plus the
partition's insertion delay, comes nearest the mean arrival at the top's
registers. The insertion delay is the mean of the two clock-tree arcs of the
partition's slow view (189 and 258 ps for the routed partition of run
``part_route``). The error store's SRAMs hang on the nearest leaf of the
register tree, as the partition's SRAMs do on theirs. The tree is built
across the partitions and its buffers are then moved into the channels,
because a tree kept clear of them took long detours to the ring (run
``node_cts_trial``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 25 45

   * - mode
     - ``clk``
     - ``tck``
     - held
     - what is timed
   * - func
     - 941 ps
     - 40 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - every functional path with the specification's port delays, the BIST
       bus at rest, and the TAP
   * - shift
     - 10 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_in`` through every chain to ``scan_out``
   * - mbist
     - 941 ps
     - 40 ns
     - ``scan_en`` 0
     - the BIST controller through the broadcast bus, the wrappers'
       multiplexers and the macros to the comparators, at speed

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Both clocks
carry 30 ps of setup and 10 ps of hold uncertainty, and cells and nets carry
5% on-chip variation. The fakerams have only a typical view, so their arcs
carry 10% instead, and every timing figure through a macro is an estimate.

Input ports are timed against the register nearest the mean clock arrival,
with no minimum input delay at sign-off. The implementation flow gives every
data input 10 ps more hold than that. An input's hold slack is its wire and
input buffer against the capture register's skew to the reference, and both
move after repair: hold buffers on one input of a bundle take their wires
away from the neighbours, which then lose 4 to 6 fF of coupling and 6 to
8 ps at FF, and sign-off picks the reference at each corner alone, where the
flow picks it over both (2.7 ps apart at the node in run ``clean7``). The
ECOs end with closing passes that extract, time and repair again, so that
what their routing moves is timed before sign-off
(``runs/release11_closure.rst``).

Output ports get no such margin. Their hold slack at FF runs from a port
register through its output buffer and the port wire, with no input
register's skew in it, and in run ``clean7`` the worst output hold at FF
was +52.3 ps at the node (``psum_out_data[20]``) and +46.0 ps in the
partition (``bist_fail[0]``), in each of ``func``, ``shift`` and ``mbist``,
read from sign-off's timing facts of that run. A loss of 4 to 8 ps of
coupling leaves those far above zero, so a margin there would only add hold
buffers.

Partition ports are registered on both sides of the boundary, so a path that
crosses it runs from a register to a register with only wire between them,
and a clamp on the partition's outputs. The partition's own constraints give
each side half the period. Because each level is timed alone against those
budgets, we also time the top flat with the partition netlists.

The clock crossings are ``rst_n``, ``pwr_good`` and ``trst_n`` into ``clk``,
and the TAP's handshakes with the BIST controller and the status registers.
Each goes through a synchronizer wrapper, and the two clocks are timed as
asynchronous groups.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - kind
     - reaches
   * - ``rst_n``
     - synchronized in the top, then synchronous
     - every register of the top, and through the supply sequencer the
       partitions
   * - partition reset
     - synchronous, from the supply sequencer
     - every partition register, and while ``test_mode`` is high it follows
       the synchronized ``rst_n`` alone
   * - ``trst_n``
     - asynchronous (``DFFASRHQNx1``)
     - the TAP only

No ASAP7 scan flop has an asynchronous reset, so ``rst_n`` passes through two
plain flops and every other register uses it as a synchronous reset. ``clk``
must therefore run while ``rst_n`` is low, and both assertion and release take
two cycles. ``trst_n`` defines the TAP's flops even with ``tck`` stopped, and
they are on no scan chain.

Clock gating
~~~~~~~~~~~~

Each SRAM's Liberty view charges its clock pin on every edge, whether the
macro is accessed or not, and the workload accesses the partition's SRAMs on
5 to 14% of the cycles and the error store's on 7%. In release 1.0 those
idle edges cost about 16 mW of a partition's 50.31 mW (``runs/gating_baseline.rst``).
Since release 1.1 each SRAM wrapper therefore clocks its macro through an
integrated clock gate, ``steq_clock_gate``, which holds the platform's
``ICGx1_ASAP7_75t_L`` (a latch on the enable while the clock is low, and an
AND on the clock). The gate's enable is the wrapper's ``macro_ce``, through
which functional reads and writes, memory clear and every BIST access pass.
Between accesses the macro's output holds its last read, where the
platform's model turns it unknown on an edge without an access, so nothing
that the design reads changes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - gated
     - gates
     - enable and its duty on the workload
   * - partition SRAMs
     - 6 a partition
     - ``macro_ce``: taps 14.0%, power 13.5%, ring 10.0% and 9.8%, sample
       buffer 4.6%
   * - error store SRAMs
     - 2 in the top
     - ``macro_ce``: 6.9% and 7.4%

The RTL ties each gate's test enable low, and the scan-flop step of the flow
joins it to the level's ``scan_en``. Shift thus clocks every SRAM, as it did
without gates, and capture and BIST run with the gates working. Equivalence
with the RTL is checked with ``scan_en`` held at 0. Scan stitching traces
each flop's clock through buffers and gates to the clock port, and stops if
a scan flop's clock traces to anything else.

The tree is built without the SRAMs, as before. Each gate, sized to an
``ICGx5``, then does the work of the SRAM's own leaf buffer: in the
partition it stands where that buffer stood, on the strap nearest the
SRAM's clock pin, and in the top it stays where placement put it. It is
driven by the input net of the nearest leaf buffer, so the SRAM stays at the
leaves' depth, with the gate's delay in place of a buffer's. At SS the SRAMs'
clock now arrives 33 ps after the registers' mean (293.8 against 260.8 ps),
where it arrived 21 ps after it in release 1.0 (``scripts/clock_skew.sh``,
runs ``clean7`` and ``base``). The gate's enable check is timed at SS with
5% OCV and the full uncertainty in func and mbist, against the gate's own
clock. The worst is +303.1 ps of setup and +89.4 ps of hold (at FF) in the
partition. Since the gates' test enables came
in, the flow gives ``scan_en`` the whole period as an input delay in the
partition too, as the node's flow already did. It is held by case analysis in
every sign-off mode.

Register banks and the FFT are not gated. The baseline table shows that the
flops with a common enable take 1.4 mW a partition and the top's 1,879 gated
candidates less, while 8.2 mW a partition goes to flops with no enable, most
of them the FFT's delay lines, which work on about a sixth of the cycles.
Both were built: Yosys's ``clockgate`` for banks of eight flops or more,
with the gates cloned onto the tree's leaves, and an RTL gate on the FFT's
datapath that stops 256 cycles after a run (the lines then hold zeros). A
gate costs about as much clock power as four or five flops' clock pins (its
clock pin is 2.27 fF against a flop's 0.49 fF), so eight flops pay for it up
to a duty of about 40%. Either change made synthesis map the whole partition
50 to 80 ps slower at zero wire load, the MAC lane included, and the layout
then missed setup by about 90 ps after the tree however it was built (runs
``part_gating1`` to ``part_gating3``). They are left for a release with time
to find the cause, and the tree keeps its ``BUFx12`` leaves: ``BUFx4`` and
``BUFx8`` leaves, tried with the clones, spread the leaves' delays by 8 to 14
ps.

Power domains and grid
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - supply
     - feeds
     - switched
   * - ``VDD``
     - the top: strip, channels and ring
     - never
   * - ``VDD_SW``
     - the four partitions
     - off the die, by the board regulator
   * - ``VSS``
     - both
     - never

The UPF declares the three supply ports and two power domains. The top domain
is ``steq_node`` on ``VDD`` and ``VSS``, and the partition domain holds
``u_part0`` to ``u_part3`` on ``VDD_SW`` and ``VSS``. It declares no power
switch, because the regulator switches ``VDD_SW`` off the die, and the supply
states are ``VDD`` on with ``VDD_SW`` either on or off. One isolation strategy
covers every output of the partition domain. It clamps to 0 on the parent's
side, on ``VDD``, enabled by the supply sequencer's isolation signal (active
high). The clamps are ordinary AND gates in the top's RTL, and the strategy
describes them rather than asking a tool to insert cells. There is no
retention, and no level shifter because both rails run at the same voltage.

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - layer
     - direction
     - use
   * - M1, M2
     - along the rows
     - cell rails, in both levels
   * - M5, M6
     - vertical, horizontal
     - straps in both levels, every 5.4 um, with M6 the partition's top layer
   * - M7
     - vertical
     - over the partitions, ``VDD_SW`` and ``VSS`` straps 0.544 um wide, a
       pair every 10 um and one more pair astride the partition's middle,
       landing on the partition's M6 straps (about 14% of the M7 tracks)
   * - M8
     - horizontal
     - the top's power grid, 1.36 um straps, a ``VDD`` or ``VDD_SW`` and a
       ``VSS`` strap every 5.05 um (two pairs every 10.1 um)
   * - M9
     - vertical
     - the top's power grid, fed from the bumps: 2 um straps, the layer's
       widest, three every 9.5 um (``VDD`` or ``VDD_SW``, ``VSS``, and
       ``VDD``), with the third ``VDD`` strap running over the partitions
       from the strip to the ring

The bumps are on a 50 um pitch, centred on the crossing of the two channels
so that no bump stands over a channel. That gives six columns and seven rows,
six rows over the partitions and one over the strip. Supply and ground bumps
alternate in both directions. A supply bump over a partition carries
``VDD_SW`` and one over the strip ``VDD``, which makes 18 ``VDD_SW``, 3
``VDD`` and 21 ``VSS`` bumps. Each bump's 16 um pad lands on the M9 straps of
its net that it covers, and those landings are the top's sources for the
drop analysis. Sign-off takes a source point as one strap width of its
strap, so each landing is a row of points a strap width apart over the
16 um that the pad covers. One point at the pad's centre read 6.4% on
``VDD`` where the rows read 5.5% on the same layout (run ``node_grid``). The partition's sources are the 442 points where the top's M7
``VDD_SW`` straps cross its M6 ``VDD`` straps, and as many for ``VSS``, as
``u_part0`` sees them. ``scripts/power_sources.tcl`` writes both lists from
the node's floorplan, and ``make power-sources`` checks the committed copies
against it.

Over the partitions the drop is taken mostly on M8 and M9 between the bumps
and the partitions. In run ``node_grid``, with one pair of 1.6 um straps on
M8 every 10.1 um, those two layers took about 11.5 mV of the 17.9 mV of
``VDD_SW`` drop at ``u_part0`` and 11.6 of the 22.1 mV of ``VSS`` drop at
``u_part1``, found by setting each layer's resistance to zero in turn in
OpenROAD's own drop analysis with sign-off's loads and sources. The vias
took under 2 mV. M8 carries no signals, so it now holds two pairs every
pitch, 54% of the layer in place of 32%.

Sign-off's drop analysis draws each partition's whole current from one node
tied to the middle of the partition's M6 pin straps, where the silicon draws
it over the whole area. That model is conservative, and the grid is built to
meet it. The nearest M7 landings of the regular pattern lie 1.1 um
(``VDD_SW``) and 3.9 um (``VSS``) from the middle, and the partition's own
M6 between took 3.9 and 8.6 mV of the top's drop. So one more ``VSS`` and
one more ``VDD_SW`` strap stand astride the middle of each partition, 0.1 um
apart, and land on every M6 strap of their nets. In OpenROAD's analysis of
run ``clean4``'s database with the grid rebuilt, which gives sign-off's
figures to 0.01% on the unchanged grid, the pair took ``VSS`` from 2.56% to
1.69% and ``VDD_SW`` from 1.80% to 1.46%, with ``VDD`` at 1.61% unchanged.
With each partition's current spread evenly over its landings, the project's
own check (``scripts/top_drop.sh``) reads 1.17%, 1.30% and 1.61%
(``runs/node_pair.rst``). Sign-off of the release run ``clean6`` read the same:
``VSS`` 1.69%, ``VDD_SW`` 1.46% and ``VDD`` 1.61%, with the spread check at
1.17%, 1.30% and 1.61% (``runs/clean6.rst``).

We also tried wider M8 straps, 1.52 um in place of 1.36 um (the most that
two pairs a pitch allow at the kit's wide-metal spacing), to take more of
the drop on that layer. That variant left ``VDD_SW`` unconnected in
OpenROAD's analysis (PSM-0069), so it was not taken, and the cause was not
traced. With the pair every rail meets the top's 1.9% without it.

The top grid's ``VDD`` straps on M8 and M9 stop at every partition edge, so
the strip, the channels and the ring form the always-on grid, and along the
channels they carry only ``VDD`` and ``VSS``. A 10 um channel holds only one
``VDD`` strap on M9, so every third M9 track carries ``VDD`` across the
partitions as well, from the strip down to the middle channel and the ring,
where it joins the channel straps. Those straps have no via below M9 over a
partition, so ``VDD`` reaches no partition pin, and the partitions keep the
other two tracks for ``VDD_SW`` and ``VSS``. pdngen puts no net on a block's
grid that the block has no pin of, so ``flow/steq_node/supplies_join.tcl``
draws them. ``VSS`` is joined across every partition
edge. ``VDD_SW`` is joined across the channels too, by short M8 and M9
bridges on its own tracks, so that the switched rail is one net on the die,
as it is at the regulator. The top grid leaves a short ``VDD`` stub across
the channel on each of those tracks, which reaches nothing else on its
layer, and those stubs give way to the bridges. Without the bridges each
partition's grid was an island that sign-off's grid check and drop analysis
read as cut off (finding L1 of the review table).

In the centre channel those stubs, with their vias, are also what ties the
channel's M9 ``VDD`` strap down to its M7 ``VDD`` strap. Every fourth track
across the centre channel therefore keeps its stub and gets no bridge, which
leaves a tie about every 20 um. With every stub replaced, the south half of the channel hung on
146 um of M7 fed from its two ends (``runs/ir_channel_ties.rst``).

IR drop
~~~~~~~

The specification allows 3% static drop per rail at 1.25 times the full-rate
workload's power. Drop scales with current, so at the workload's own power the
limit is 2.4%, and the levels share it because their drops add. The top gets
1.9% (13.3 mV at 0.7 V) from the bumps to the points where its straps land on
a partition's M6. Each partition gets 0.5% (3.5 mV) from those points to its
cells. The split was 1.6% and 0.8% until the routed partition read 0.34% on
``VDD`` and 0.38% on ``VSS`` (run ``part_signoff_freeze``). Sign-off takes the
bumps as the top's sources and the landing points as the partition's sources.
The SRAMs are taken at the specification's power, 8.4 mW per partition and
2.4 mW for the error store, and the workload run gives the activity of the
logic.

Note that sign-off adds the specification's SRAM power (2.0, 1.2 and 0.8 mW
for the three sizes) on top of the energy that the fakeram views give their
own clock pins, about 2.9 mW an instance at the full clock. Every drop figure
therefore counts the SRAMs about twice and is pessimistic, and the views are
left as the platform ships them.

The channels and the ring have no bump, so their cells are fed from the
strip. In the routed node the always-on cells below the strip draw 1.9 mW
at the sign-off power, about 2.7 mA, most of it in the clock buffers and
boundary registers of the centre and middle channels (run
``node_signoff_freeze``, ``VDD`` power by instance). A 10 um channel holds
one ``VDD`` strap on M9 and one 0.544 um strap on M7. At 0.4 ohm a square
that is about 0.19 ohm a um, so the 260 um from the strip to the south end
of the centre channel come to about 50 ohm, and the three paths down the
centre channel and the west and east ring to about 20 ohm in parallel.
With the current spread along them that is about 25 mV, 3.6% of 0.7 V, and
the first sign-off run read 6.4% at the south end of the centre channel,
with the strip itself at 2.4%.

The grid therefore gives ``VDD`` every third M9 track across the partitions
as well (layer table above). Thirty-four straps of 2 um run from the strip to
the middle channel and the ring, about 60 ohm each over 300 um, and with the
three channel straps they come to about 1.6 ohm. The 2.7 mA then drop about
2 mV, 0.3%, before the channel's own M8, M7 and lower straps. The strip's
three ``VDD`` bumps carry the rest, about 26 mA, and each bump's pad feeds
every strap that it covers over its whole 16 um. Sign-off's figures for this
grid are in the README's table of targets.

In the centre channel the rows lie between the channel's two ``VDD`` straps
on M5, and only the west one meets the rails, so the cells on the east side
drew their current along up to 4.4 um of 18 nm rail. A third ``VDD`` strap
on M5 therefore runs down the middle of the channel's south half with its
own via stacks to the rails, and the channel's M9 ``VDD`` strap is bridged
to its neighbour over the west partitions at a 5 um pitch. That took the
worst ``VDD`` drop from 2.00% to 1.63% (``runs/ir_channel_straps.rst``, run
``clean2``), and run ``clean4`` read 1.61%.

Test
----

Each partition has four scan chains and the top has two, 18 in all, so no
chain crosses a supply. Chains 4p to 4p+3 run through partition p and chains
16 and 17 through the top. A partition's scan pins are on its inner edge, and
the top brings them down the centre channel from the north pins. The chains of
a level are balanced to within 10% of each other. Synthesis maps to
``DFFHQN`` flops and a flow script swaps each for the ``SDFH`` scan flop of the
same drive, because the platform's stock flow does no scan replacement in
ASAP7. The TAP's flops are on no chain. While ``test_mode`` is high the clamps
stay open, ``pwr_req`` stays high and the partition reset follows ``rst_n``, so
the chains see powered partitions whatever the sequencer's flops hold.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- at speed on all 26 memories, one macro type
at a time, with every memory of that type driven in parallel by the broadcast
bus (the error store goes with the other 256x64 macros). March C- makes ten
accesses per word:

::

    up or down (w0); up (r0, w1); up (r1, w0);
    down (r0, w1); down (r1, w0); up or down (r0)

That is 2,560 cycles per type and 7,680 for the three, about 8,000 cycles (7.5
us) with the steps between elements. Each wrapper compares its own read data
and keeps sticky fail and done bits, and a memory passes only when its done
bit is set and its fail bit is clear. The partitions' bits return through the
clamps and are reported untested while isolation is asserted. The data
background is one bit repeated over the word, so coupling between bits of one
word is not targeted.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction register, and
``trst_n`` resets it asynchronously. It starts the BIST and reads registers
through handshakes into ``clk``, which accept requests only while the
synchronized ``trst_n`` is high. Its instructions are in the Akimiski-STEQ
interface, section Test access port.

Sizes and margins
-----------------

The table gives the plan's estimates and, beside them, the counts of the
flow's synthesis (runs ``part_resize_final`` and ``node_synth_0820`` in the
run records, and per unit from the hierarchical synthesis of the size work,
which does not optimize across module boundaries, so its units add up to a
little more than the flat total). The last column gives the reason for each
difference.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 12 42

   * - level
     - unit
     - cells (estimate)
     - cells (synthesis)
     - reason
   * - partition
     - FFT
     - 9,000
     - about 17,600
     - Two complex rotators and about 1,800 flops of delay lines in the
       three stage pairs.
   * - partition
     - MAC lane (one)
     - 9,000
     - about 17,600
     - Each filter multiply is split into two partial products and each
       update multiply into three, six sliced 16-bit products with their
       pipeline registers.
   * - partition
     - power normalization
     - 2,500
     - about 4,200
     - Not analysed beyond the count.
   * - partition
     - memory collars
     - 3,000
     - about 1,300
     - The March sequence comes from the top over a broadcast bus, so a
       collar holds only its compare and its sticky fail and done bits.
   * - partition
     - sample buffer, ring, operands, tap store and control
     - 5,500
     - about 11,300
     - The lane feed gathers the next bin's spectra and steps in flops
       while the lane works on the current one.
   * - partition
     - total
     - 29,000
     - 49,024
     -
   * - top
     - combiner and queue
     - 5,000
     - about 10,600
     - The queue's 32 entries of 48 bits are flops (1,536), and every entry's
       tag is compared with an upstream beat in one cycle.
   * - top
     - BIST and TAP
     - 3,500
     - about 900
     - One March C- sequencer serves every memory, one macro type at a
       time.
   * - top
     - the rest
     - 7,500
     - about 4,900
     -
   * - top
     - total
     - 16,000
     - 16,434
     -

The plan's node is 4 x 29,000 + 16,000 = 132,000 cells and 26 SRAMs. The
synthesized node is 4 x 49,024 + 16,434 = 212,530 cells, 61% over, mostly in
the FFT's rotators and delay lines, the lane's sliced products and the
combiner's queue. A second MAC lane would add about 16,000 cells per
partition (about 278,000 in all), so one lane (``MAC_LANES`` = 1) is nearest
the planned size. The counts and the choice are in the run records.

Layout adds cells at both levels. The routed netlists of run ``clean4`` have
53,921 cells in the partition and 22,869 in the top (fill, decap and taps
left out), so the node has 4 x 53,921 + 22,869 = 238,553 cells. The
instance names of the routed netlists show where the additions come from.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - cells in the routed netlists (run ``clean4``)
     - partition
     - top
   * - from synthesis
     - 45,899
     - 15,466
   * - timing and slew repair (``place``, ``rebuffer``, ``wire``, ``clone``,
       ``split`` and ``load_slew`` cells)
     - 4,535
     - 3,871
   * - hold buffers (``hold`` cells)
     - 2,015
     - 2,503
   * - clock tree and its dummy loads
     - 1,244
     - 815
   * - port buffers
     - 228
     - 214
   * - total
     - 53,921
     - 22,869

In the same run synthesis gave 49,199 cells in the partition and 16,728 in
the top (SRAMs and partitions left out), so placement and repair removed
about 3,300 and 1,300 of them. The size is therefore corrected in
this plan to about 54,000 cells a partition and 23,000 in the top, about
239,000 for the node, 1.8 times the first estimate. The RTL is frozen with
``MAC_LANES`` at its lower bound, and no function is cut or padded to meet
the estimate. The miss stands as an open item with this figure.

Every port is registered next to its pin, and the period left inside the
node is what remains after the specification's outside delay and 30 ps of
uncertainty.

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

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - item
     - target
     - plan
   * - error latency, ``err_in`` to ``err_out``
     - at most 3 cycles
     - 2 cycles
   * - partial-sum latency, ``psum_in`` to ``psum_out``
     - at most 5 cycles
     - at most 5 cycles
   * - combiner queue
     - an upstream beat meets its local sum
     - 32 entries of 48 bits (1,536 flops), so a beat may lag its local sum
       by up to ``28*C`` cycles
   * - partition utilization
     - 56%
     - 56.1%, about 46% in the logic area
   * - channels
     - at most 10 um
     - 10 um
   * - static IR drop at the workload's power
     - 2.4%
     - 1.9% top, 0.5% partition
   * - SLVT cells
     - at most 35% per level
     - LVT preferred in synthesis

Verification plan
-----------------

The reference model is a bit-exact model of the node written from this plan
and the Akimiski-STEQ interface. It computes every partial, beat, error-link
word, tap and counter from the same stimulus that the testbench drives. The
self-checking testbench is written from the interface by an engineer who does
not write the RTL. It compares every output word with the model, and checks
the cycle of every event to which the interface gives a cycle. Every run also
carries the tap-memory wrapper's assertion that a read and a write never meet.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - what it drives and checks
     - design review
   * - workload
     - Every antenna at 16.60 Msps, every user and lane busy, error frames
       from the model, for ten passes. Pass starts exactly ``512*C`` cycles
       apart, no ring overrun, every beat and tap. Prints the throughput and
       latency figures and the window of full-rate passes 1 to 6
       (``full_rate_from_ns`` to ``full_rate_to_ns``) over which power and
       static drop are taken.
     - R2, R10, P1
   * - chain_first
     - ``chain_first`` set, partitions on and then off, blocks 131 cycles
       further apart than ``512*C``. Beat ``j`` of every pass at its cycle,
       with the local sum or zero. Then the partitions come up in the middle
       of a block, the next block is cut short by clearing ``start``, and
       after ``start`` is set again pairs 0 to 127 of pass 0 must be zero,
       since the missing words of the cut block read as zero.
     - R1, F2
   * - power
     - Power-down in mid-traffic, a quick mute and unmute, ``pwr_good``
       dropped in operation, power-up, and a tap reload with writes aimed at
       words in flight. The last block's sums beat by beat, the sequencer
       states, and the taps after the reload.
     - R3, R4, R9
   * - resets
     - Each reset alone in mid-traffic, ``rst_n`` in mid-frame, and an
       access in the first cycle after each reset ends.
     - S2
   * - sync
     - Syncs at several distances from a block boundary, including just
       inside and outside 128 cycles. Block parities, the ignored-sync
       counter and the sums. Then a restart with ``chain_first`` whose
       block 1 sends words 1 to 63 in consecutive cycles while block 0's
       windows are read, and every paced beat of pass 1 with its sum.
     - R5
   * - frames
     - Frames in time, just in time, too late, and with headers just outside
       each edge of their window. Taps pair by pair and the update counters.
     - R11, R16, S4
   * - silent
     - A gap of 10 upstream beats at full rate, the upstream link silent for
       3,500 cycles, and a full queue. Stale sums after a supply trip, with
       upstream beats 40 cycles into their window and blocks 150 cycles
       further apart than ``512*C``. Every later beat and the combiner
       counters.
     - R12, S1, F2
   * - bist
     - BIST through the TAP with ``test_mode`` high from power-on, with the
       partitions off and on, and cut by a supply trip in the 256x64 March,
       with a clean run after it. The BIST registers after every run. No
       fault is forced in a memory, since the memory models never fail and
       sign-off's bench may not reach inside the design. A wrapper's fail
       logic is therefore reached only through the trip, and only in the
       256x64 wrappers, and whether a pass starts during BIST is not checked.
       Reads whose ``REG_ADDR`` update is cut by ``trst_n`` 1.3 to 2.8 ns
       later, and ``CTRL`` across a supply trip.
     - R15, S3, F3, F5
   * - packets
     - Register writes (with unknown addresses), tap writes back to back,
       enumeration, broadcast and foreign addresses, unknown types, and a
       header that ends a packet. Registers read through the TAP, taps, and
       every forwarded word.
     -
   * - start
     - A sync in block 2 that repeats its parity, a reset in mid-traffic,
       samples before ``start``, then ``START_DELAY`` and ``start``. Every
       paced beat of passes 2 and 3 with its sum, the first block and every
       pass time after it.
     - S5, F6
   * - smoothing
     - Power estimates with ``pwr_shift`` at 8, then a ``chain_first`` phase
       with ``STEP`` 0, ``START_DELAY`` 200, updates on and blocks that end
       exactly at ``T(n) - 300``, with words two cycles apart during the
       previous block's window reads and in consecutive cycles. Every paced
       beat of passes 0 to 3 and the update counter. Then ``start`` is
       cleared before ``T(4)``, so that passes 4 and 5 never run, and set
       again before the next block. Pass 1 of the new start updates from
       the last block recorded before the stop, and every paced beat of
       passes 0 and 1 and the first 128 of pass 2 must match the model.
     - F1, F4
   * - smoothing (block pairs)
     - A last phase with ``chain_first``, taps on every pair, updates off
       and blocks at full rate. Each even block ``n`` sends word 0 at
       ``F(n)`` and words 1 to 127 in the 127 cycles before ``F(n+1)``, and
       each odd block ``n+1`` sends its words in consecutive cycles, the last
       at ``T(n) - 300``. At ``START_DELAY`` 5 the odd block is complete while
       the even block's windows are still read, and after a restart at
       ``START_DELAY`` 65 its window reads begin while the even block's bins
       still leave the FFT. Every paced beat of passes 0 to 3 at each delay
       must match the model. The phase takes 35,744 cycles.
     - F7

Sign-off runs the testbench on RTL and netlists, mutants from the first
landing whose testbench passes, and coverage from RTL freeze on. A mutant that
survives gets a better test. Our own scripts cover the rest:

* a scan shift simulation through all 18 chains on the scanned netlist, with
  the supply sequencer's flops loaded with every value (R14),
* a four-state simulation in Icarus from unknown flops, with ``tck`` stopped,
  in which no control output is unknown after reset (R4, R13),
* flat timing of the top with the partition netlists, in every mode,
* a power-down simulation on the final netlist, in which every partition
  register and output is unknown while ``VDD_SW`` is off, no unknown reaches a
  top flop or output, the chain sums stay exact, and after power-up and reload
  the workload matches the model (R3, R4, R9).

The layout runs that close the remaining findings are the floorplan check and
the global route of each level (R6), the partition IR run (R8) and the top IR
run (R7, R8). The runs that have been made are in ``runs/``; a layout figure
in this plan that names no run is an estimate.

RTL freeze
----------

The RTL is frozen at commit ``b0d4b5f``. That commit made the last changes
that the first full pass of layout and sign-off called for: the partition's
unread ``test_mode`` input went, the link's word counters and the lane
accumulators got resets (review findings V7 and V8), and the lane sums the
high and middle slices of its gradient a stage earlier, with the same
function and latency, for the setup miss on the gradient register (run
``part_signoff_eco``). From the freeze on, CI runs line and branch coverage
with the bench at both levels, and an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Two changes followed the freeze, each with its report named in its commit.
Sign-off's rtl check of the routed partition found registers that synthesis
had merged because their next states were equal (the BIST collars' done
flags on one bus, ``position_bf2ii_3`` into ``_2`` and some sign bits), so
``keep`` attributes now stand on the ``always`` blocks that hold them
(commit ``b8fade2``, ``runs/part_rtl_keep.rst``). The power intent names the
clamps' isolation net, which synthesis had left without a name, so that net
got a ``keep`` attribute in the node (commit ``83c5b68``). Neither change
alters the function, and the bench passes at both levels with them.

Release 1.1 changed the RTL for power, with release 1.0's power report as
the reason (``runs/gating_baseline.rst``): the new clock-gate wrapper
``steq_clock_gate``, and in the three SRAM wrappers a gate on the macro's
clock, enabled by ``macro_ce`` (section Clock gating). The partition's file
list in ``designs/steq_part.json`` names the new file. The locked bench
passes unchanged at both levels. The FFT's datapath gate was written and
taken out again (run ``part_gating3``), and ``steq_fft`` is as it was.

Release 1.2 changed the RTL for six faults that legal input found at the
ports of release 1.1 (Akimiski-STEQ design review, section Faults at the
ports of release 1.1): the sample buffer's write queue and its wait for the
update slot, the combiner's flush and pass opening, the TAP's read address
through ``trst_n``, and ``update_enable`` under the partition reset. Each
fault has a test in the bench that fails on release 1.1.
