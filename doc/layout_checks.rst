Akimiski-STEQ layout checks of our own
======================================

Sign-off judges each level on its own. Scripts of our own cover what it
leaves out: the targets of the specification that no check measures, timing
across the hierarchy, the top's drop to the partition landings, the UPF's
names and the supply sources for the drop analysis. The
floorplan and placed-design checks that CI runs at placement are described
with the floorplan in the plan.

Targets
-------

``scripts/check_targets.sh`` takes the final databases of both levels and
the node's sign-off folder. It runs the floorplan check
(``scripts/check_floorplan.tcl``) on each level again, now with fill and decap
left out of the utilization, and then counts the cells of each level with
``scripts/level_figures.tcl`` (fill, decap and taps left out).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - how it is judged
   * - partition utilization, outline, SRAM columns, pin edges, chains, layers
     - the floorplan check, as in CI, on the routed partition
   * - channels and ring, outline, pin edges, chains, layers of the node
     - the floorplan check on the routed node
   * - SLVT share
     - SLVT cells at most 35% of each level's cells
   * - SRAMs
     - the node's two and six in each of four partitions, 26 in all
   * - cells as placed
     - the node's cells and four times the partition's, within 10% of 132,000
   * - drop along the channel straps
     - the worst ``VDD`` drop at a point of sign-off's voltage file that lies
       in a channel or in the ring, at most 1.9%, the top's share of the
       drop (``scripts/channel_drop.tcl``)

The script exits non-zero when any target is missed or any figure is
missing, and prints one line for each target.

Flat timing
-----------

``scripts/flat_timing.sh`` times the node flat with its four partitions, in
every mode at SS and FF, one session each, three at a time. Each session
(``scripts/flat_timing.tcl``) reads the kit's Liberty of its corner, the
final netlists that sign-off wrote for both levels, the node's parasitics
and, for every partition copy, the partition's parasitics under its
instance name, and then the constraints of the mode and corner as the
node's sign-off resolved and wrote them (``timing/MODE/CORNER/effective.sdc``
of its run, in ns). Read from the project's SDC, the port budgets would
count from the register nearest the mean clock arrival of all registers,
the partitions' included, which lies about 30 ps earlier than the node's
own reference (run ``node_closure4``: -0.9 ps of hold from that alone). It
prints the worst setup and hold slack, and the run fails on a negative
slack, a session without a result, or a warning that a name was not found.

Top drop to the partition landings
----------------------------------

Sign-off's drop analysis of the node draws each partition's current from
one point in the middle of its M6 pins, so its figure for the top also
holds the partition's own M6 from that point to the nearest landing
(``runs/ir_layers.rst``). ``scripts/top_drop.sh`` runs OpenROAD's drop
analysis on the node's final database with each partition's power, from
the partition's sign-off run, spread evenly over its landings of each net
(``signoff/steq_part_sources.toml``) by a one-pin load cell at each, and
the bumps of ``signoff/steq_node_sources.toml`` as sources. M1 to M7 and the
vias take the platform's resistances, and M8 and M9 take 0.401 ohm a square,
as sign-off does, so the two differ only in how the partition current is
spread. It reports the worst drop of ``VDD``, ``VSS`` and ``VDD_SW`` against
the top's 1.9% and fails on a higher drop, on a landing that misses every
strap of its net, on a missing file, an unparsed line, an empty rail, a
solver error or a time-out. ``--lumped`` puts each partition's current at
one point, as sign-off does. ``make own-checks`` runs it both ways, and
both must pass.

UPF names
---------

``scripts/check_upf.sh`` reads ``flow/steq_node.upf`` and looks up every
instance, port, pin and signal that it names in the final netlists of both
levels. How it maps each name is described with the UPF in the
integration notes.

Supply sources
--------------

``scripts/power_sources.tcl`` writes ``signoff/steq_node_sources.toml`` (the
bump landings) and ``signoff/steq_part_sources.toml`` (the landings of the
node's M7 straps on the partition) from the node's floorplan. The bump array
is described in the plan under the power grid. ``make power-sources`` writes
them again and compares them with the committed copies.

What was run
------------

In run ``clean6`` (release 1.0), inside ``make signoff`` on the final
databases of both levels after their ECOs (``runs/clean6.rst``):

::

    ok   floorplan of steq_part
    ok   floorplan of steq_node
    ok   SLVT share of steq_part: 7620 of 53921 cells, 14.1% (at most 35%)
    ok   SLVT share of steq_node: 3862 of 22869 cells, 16.9% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 22869 in the top and 53921 in each partition, 238553 (132,000 within 10%)
    ok   drop along the channel straps: 1.587% of 0.7 V (at most 1.9%)
    check_targets: FAIL, 1 targets missed

    FLAT func SS setup 15.0 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    FLAT func FF setup 226.5 ps tns 0.0 ps hold 6.3 ps tns 0.0 ps
    FLAT shift SS setup 3820.5 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    FLAT shift FF setup 3898.8 ps tns 0.0 ps hold 6.3 ps tns 0.0 ps
    FLAT mbist SS setup 15.0 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    FLAT mbist FF setup 226.5 ps tns 0.0 ps hold 6.3 ps tns 0.0 ps
    flat_timing: PASS, 3 modes at SS and FF

The top drop with each partition's current spread over its landings::

    TOP DROP VDD     11.29 mV  1.61% (within 1.9%) at (178.470, 248.130) um, clkbuf_2_2_0_clk, current 29.6 mA
    TOP DROP VDD_SW   9.13 mV  1.30% (within 1.9%) at (11.744, 298.209) um, landing 16 of u_part2 (VDD, VDD_SW), current 287.5 mA
    TOP DROP VSS      8.20 mV  1.17% (within 1.9%) at (16.744, 11.337) um, landing 441 of u_part0 (VSS, VSS), current 317.1 mA
    TOP DROP PASS

and with ``--lumped``, each partition's current drawn at the middle of its
M6 pins as sign-off draws it, which gave sign-off's own figures of the same
run (1.61%, 1.46% and 1.69%)::

    TOP DROP VDD     11.29 mV  1.61% (within 1.9%) at (178.470, 248.130) um, clkbuf_2_2_0_clk, current 29.6 mA
    TOP DROP VDD_SW  10.21 mV  1.46% (within 1.9%) at (90.609, 79.221) um, u_part0, current 287.5 mA
    TOP DROP VSS     11.80 mV  1.69% (within 1.9%) at (262.071, 78.837) um, u_part1, current 317.1 mA
    TOP DROP PASS

In run ``clean4``, on the grid without the M7 pair, the spread figures were
1.52%, 1.21% and 1.12%, with the extraction rules' M8 and M9 resistances in
place of sign-off's 0.401 ohm a square.

The cell count is the one target missed, and the README lists it as open. In run
``clean2``, before the node's flow constraints gave the partition clock pins
45 ps of setup margin, flat timing missed setup by 3.5 ps from ``scan_in[4]``
to the SI pin of ``u_part1/sample_data_q[7]`` through three of the
partition's own hold buffers (``runs/node_margin45.rst``).

Earlier, both scripts ran on the final databases of run ``node_grid`` (the node
without its ECO) and of the partition after its ECO, with the two sign-off
folders of ``node_grid`` and ``part_signoff_freeze``:

::

    ok   floorplan of steq_part
    ok   floorplan of steq_node
    ok   SLVT share of steq_part: 7292 of 53940 cells, 13.5% (at most 35%)
    ok   SLVT share of steq_node: 3746 of 22334 cells, 16.8% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 22334 in the top and 53940 in each partition, 238094 (132,000 within 10%)
    FAIL drop along the channel straps: 1.601% of 0.7 V (at most 1.6%)
    check_targets: FAIL, 2 targets missed

    FLAT func SS setup -6.5 ps tns -34.3 ps hold 17.0 ps tns 0.0 ps
    FLAT func FF setup 198.6 ps tns 0.0 ps hold -11.2 ps tns -105.0 ps
    FLAT shift SS setup 3820.1 ps tns 0.0 ps hold 17.0 ps tns 0.0 ps
    FLAT shift FF setup 3899.3 ps tns 0.0 ps hold -11.2 ps tns -105.0 ps
    FLAT mbist SS setup -6.5 ps tns -34.3 ps hold 17.0 ps tns 0.0 ps
    FLAT mbist FF setup 198.6 ps tns 0.0 ps hold -11.2 ps tns -105.0 ps
    flat_timing: FAIL, 5 of 6 sessions

The six flat sessions took 10.5 minutes side by side. The hold misses at FF
run from the node's sample boundary registers into the partitions' sample
registers (``edge_sample_data[95]`` to ``u_part3/sample_data_q[23]``), which
the node's timing views see as met, and from ``tms`` into the TAP.

Earlier, before the node was routed, ``scripts/check_targets.sh`` ran on the
partition after its ECO and on the node after its clock tree (run
``node_route``, second run), with no sign-off folder for the node:

::

    ok   floorplan of steq_part
    ok   floorplan of steq_node
    ok   SLVT share of steq_part: 6556 of 54063 cells, 12.1% (at most 35%)
    ok   SLVT share of steq_node: 3784 of 22711 cells, 16.7% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 22711 in the top and 54063 in each partition, 238963 (132,000 within 10%)
    FAIL no drop figures: .../signoff/steq_node/ir/VDD.voltage.csv is missing
    check_targets: FAIL, 2 targets missed

The first try of it failed on two faults of its own, which were mended: the
node's floorplan check still required the channel region and a ``VDD_SW``
grid that stops at every partition edge, and an unbracketed conditional in
``awk`` was read as a redirection. The node's floorplan check also counted
filler and decap cells in the top's utilization, and read 90.4% on the
routed node of ``node_signoff_freeze``. It now leaves them out, as the
partition's check does, and its supply rule allows ``VDD`` on M9 across the
partitions with no via over them (``runs/checks_bad_inputs.rst``).
