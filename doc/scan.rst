Scan chains
===========

Chains
------

A partition has four chains, ``scan_in[0..3]`` to ``scan_out[0..3]``, and the
node top two of its own, ``scan_in[16..17]`` to ``scan_out[16..17]``. The
node's other 16 bits pass through the partitions and their clamps, so no
chain crosses a supply.

``flow/scan_flops.tcl`` swaps each ``DFFHQN`` for an ``SDFH`` after
synthesis. ``flow/scan_stitch.tcl`` then stitches them after global
placement. It takes as a level's chains the ``scan_out`` bits that the RTL
ties low, and puts the last flop of each chain in place of the tie cell. It
splits the flops on the shift clock into bands of equal count from south to
north, one band a chain. Each chain runs through its band in a serpentine over
stripes of rows, starting on the side of its scan pins. A stripe is about
sqrt(3 A / n) high, and each band has an even number of stripes, so a chain
ends on the side where it starts. A chain never ends on a flop whose data
comes straight from a port or from another clock, such as a synchronizer's
first stage. Flops on another clock, the test access port's, stay off the
chains. The reset synchronizer stays on a chain, as sign-off's crossing
entries for shift mode expect.

At the node, which has ``test_mode``, the last flop of each of the top's
chains drives its ``scan_out`` through an ``AND2`` with ``test_mode``, so the
port reads 0 outside test mode, as the RTL's tie cell did. Without it the
ports followed two error-store registers that have no reset, and the
power-down simulation found both unknown in functional mode (run
``node_grid``). The partition has no ``test_mode``, and its chains reach the
node's ports through the clamps.

``SDFHx1`` has only ``QN``, so every flop inverts. The flop at place p of a
chain (from 0) holds the complement of the bit that entered at ``scan_in``
when p is even, and ``scan_out`` is inverted when the chain's length is odd.
The script writes the order to ``chains.txt`` in the results folder: chain,
place, instance, and whether the flop's output is inverted.

Lengths from the final databases of run ``clean4``. Wire is the Manhattan
distance from pin to pin through the lower left corners of the flops, the
figure that the stitching script logs (message ``FLW-0914``) on the
globally placed database.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - wire (um)
     - ``scan_out``
   * - partition
     - 0
     - 1,703
     - 3,017
     - inverted
   * - partition
     - 1
     - 1,704
     - 3,751
     - true
   * - partition
     - 2
     - 1,703
     - 3,004
     - inverted
   * - partition
     - 3
     - 1,704
     - 3,132
     - true
   * - node
     - 16
     - 1,940
     - 9,998
     - true
   * - node
     - 17
     - 1,941
     - 4,008
     - inverted

The flop counts have been the same since the build from the RTL with the
keep attributes (runs ``part_sram_leaf`` and ``node_closure``). The top's
chains are 13.9% longer than the partitions', against the plan's 10% across
all 18 chains, and set the shift time. Flop counts are balanced to one flop
within each level. Wire is not balanced: the partition's chain 1 has 24%
more than chain 0, and the top's chain 16 runs along the ring. At the node,
34 scan flops on ``tck`` stay off the chains.

The ``scan_out`` column was checked on the final netlists of run ``clean4``
by tracing each chain from its ``scan_in`` port. Apart from the flops the
chains pass only buffers and non-inverting AND gates (the clamps, and the
``test_mode`` gates of chains 16 and 17), so the inversion follows the
length alone.

The top's chains are not rebalanced, for these reasons:

* The plan fixes 18 chains, four in each partition and two in the top, with
  one ``scan_in`` and ``scan_out`` bit each. A third top chain, which would
  bring the top to about 1,294 flops a chain, needs a 19th port pair on the
  node.
* Moving top flops onto the partitions' chains, as a segment ahead of each
  partition's ``scan_in`` at stitching, would balance the counts to within
  a few flops (about 1,730 a chain), but those chains would then run from
  the always-on domain into the switched one, and the specification allows
  no scan chain to cross supplies.
* The cost is shift time only: 1,941 shift cycles a pattern against 1,704,
  14% more tester time for the scan patterns, with no effect on function or
  timing.

The hook
--------

``POST_GLOBAL_PLACE_TCL`` already joins the supplies of new cells, so the
script runs as the first step of the next stage, on the globally placed
database, before the design is repaired:

::

    export PRE_RESIZE_TCL = $(PROJECT)/flow/scan_stitch.tcl

The chains are therefore in ``3_4_place_resized.odb`` and later, not in
``3_3_place_gp.odb``.

Shift simulation
----------------

``scripts/scan_shift.sh NETLIST CHAINS LEVEL`` simulates a netlist written
from the stitched database in Icarus with the platform's cell models,
copies without their specify blocks, and memories that write whole words.
``test_mode`` (at the node) and ``scan_en`` stay high. Each chain takes 256 bits: a walking
one in zeros, a burst of 0011 repeated, ones, and a walking zero in ones. The
bench checks in every cycle that:

- each ``scan_out`` bit shows the bit that entered its chain exactly the
  chain's length earlier, with the chain's inversion;
- each flop that the bits have reached holds the bit that its place in
  ``chains.txt`` gives it, so the file matches the netlist;
- at the node, ``pwr_req`` is high and the clamps are open.

At the node, the supply sequencer's flops are then loaded through the chains
with all 1,024 combinations of their ten flops other than the counter's
(state, isolation, partition reset, pass enable, ``pwr_req`` register and the
two ``pwr_good`` synchronizer stages). The bench checks that each load arrived,
while ``pwr_req`` and the clamps are checked every cycle. The partitions are
there a pass-through from ``scan_in`` to ``scan_out``, so the node's chains 0
to 15 show the clamps directly. The partitions' own chains are checked at
partition level.

The last two rows below, on the final netlists of run ``clean4``, stand
for the current design. The rows above them are kept as history.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - result
     - time
   * - partition, stitched placed database
     - 1,752
     - pass
     - 1 min 1 s to 1 min 30 s
   * - partition, through the flow hook and repair
     - 1,752
     - pass
     - 1 min 19 s
   * - partition, ``chains.txt`` with places 100 and 101 of chain 2 swapped
     - 1,752
     - fail, both flops reported
     - 1 min 2 s
   * - node, rough placement, stub partitions
     - 11,834
     - pass, 1,024 loads
     - 4 min 54 s
   * - partition, routed after its ECO (run ``part_eco``), chains of 1,706
       and 1,707 flops
     - 1,963
     - pass
     - under 2 min, beside other runs
   * - partition from the frozen RTL, after its ECO (run ``part_freeze``),
       chains of 1,694 and 1,695 flops
     - 1,951
     - pass
     - 1 min 57 s
   * - partition, final netlist of run ``clean4``, chains of 1,703 and 1,704
       flops
     - 1,960
     - pass
     - 43 s
   * - node, final netlist of run ``clean4``, chains of 1,940 and 1,941
       flops, stub partitions
     - 11,793
     - pass, 1,024 loads
     - 2 min 13 s

Not covered: capture and at-speed test, timing of the shift paths (sign-off's
shift mode covers that), the counter's flops in every combination (they take
whatever bits the stream has), the partition reset in test mode, and a node
run with the partitions' netlists in place of the pass-through.

Run it from the project's root, for example::

    scripts/scan_shift.sh stitched.v chains.txt part
