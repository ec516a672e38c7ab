Release 1.0 (run clean6)
========================

``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record`` ran in a fresh clone
at commit ``d5426e7`` with an empty ``build/``, in one go, from 18:37:23 to
21:43:43 UTC on 2026-12-23, 3 h 06 min wall clock. It built both levels from
the sources to GDS with their ECOs, signed both off, and ran the project's
own checks and the views. make exited with 2, from the targets script's cell
count. A first clean run at ``d2de6ef`` (``clean5``) had reached the
partition's ``SIGNOFF PASS`` when the machine stopped, and nothing of it was
kept. The commits between ``d2de6ef`` and ``d5426e7`` change documents and
run records only.

The node's global route matched run ``trial18`` (``runs/node_pair.rst``): no
overflow, M7 at 22,797 of 1,408,062 tracks (1.62%). Its ECO began with no
net in violation, sized or added 415 cells (387 of them hold buffers),
routed 751 nets again and ended with no marker after seven passes. The
partition's ECO buffered its four scan outputs, sized or added 391 cells and
routed 755 nets again, also to no marker.

Sign-off
--------

::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS steq_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  ir           3 of 3 items passed, 793 s
            drop/VDD: 1.6133 % (at most 1.9), 11.3 mV at clkbuf_2_2_0_clk (178.47, 248.13)
            drop/VSS: 1.686 % (at most 1.9), 11.8 mV at u_part1 (262.071, 78.837)
            drop/VDD_SW: 1.4587 % (at most 1.9), 10.2 mV at u_part0 (90.609, 79.221)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - partition
     - node
   * - setup, worst mode and corner
     - +15.0 ps (func, SS)
     - +43.2 ps (func, SS)
   * - hold, worst mode and corner
     - +8.3 ps (FF)
     - +6.3 ps (FF)
   * - static drop
     - ``VSS`` 0.37%, ``VDD`` 0.33%
     - ``VDD`` 1.61%, ``VDD_SW`` 1.46%, ``VSS`` 1.69%
   * - power on the workload (estimate)
     - 50.31 mW
     - 222.0 mW
   * - die area
     - 22,925 um2
     - 124,341 um2
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The clone has no lock folder next to it, so both runs list lock as not
applicable. ``signoff lock`` in the working checkout gave ``LOCK PASS`` on
the same limits files. Against run ``clean4`` only the node's grid changed
(the M7 pair at each partition's middle and the MY copies' M9 offset), and
the node's hold moved from +6.7 to +6.3 ps.

Release runs
------------

Once both levels had passed, ``signoff run --release`` ran at each level in
the same clone, each into a folder of its own under
``build/signoff_release``. The partition's ran from 20:37 to 20:55 UTC while
the node's sign-off was still running, and the node's from 21:08 to 21:30
UTC::

    SIGNOFF PASS steq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS steq_node: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks
----------

::

    ok   SLVT share of steq_part: 7620 of 53921 cells, 14.1% (at most 35%)
    ok   SLVT share of steq_node: 3862 of 22869 cells, 16.9% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 22869 in the top and 53921 in each partition, 238553 (132,000 within 10%)
    ok   drop along the channel straps: 1.587% of 0.7 V (at most 1.9%)
    check_targets: FAIL, 1 targets missed
    flat_timing: PASS, 3 modes at SS and FF
    scan_shift: part PASS, 4 chains, 1703 to 1704 flops, 1960 cycles
    scan_shift: node PASS, 2 chains, 1940 to 1941 flops, 11793 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios
    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    UPF CHECK PASS: 21 commands; 3 supply ports, 3 supply nets, 2 supply sets, 2 domains (UPF only); ...
    VIEWS PASS: 49 files

The top drop ran twice, with each partition's current spread over its 442
landings of each net and, with ``--lumped``, drawn at the middle of its M6
pins as sign-off draws it:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - rail
     - sign-off
     - own check, lumped
     - own check, spread
   * - ``VDD``
     - 1.61%
     - 1.61% (11.29 mV)
     - 1.61% (11.29 mV)
   * - ``VDD_SW``
     - 1.46%
     - 1.46% (10.21 mV)
     - 1.30% (9.13 mV)
   * - ``VSS``
     - 1.69%
     - 1.69% (11.80 mV)
     - 1.17% (8.20 mV)

The node's SS Liberty view now gives a ``max_clock_tree_path`` on ``clk`` of
461.43 ps above its 343.69 ps minimum, and ``check_clock_tree_arcs.py``
passed on all four views (16 pairs). The routed pictures
(``steq_node_routed.png``, ``steq_part_routed.png``) are of this run's
final databases, written by ``scripts/placement_picture.tcl`` with
``QT_QPA_PLATFORM=offscreen``, since the headless viewer aborted without a
display.

Surviving mutants
-----------------

Sign-off's mutation check passed at both levels and left these mutants
alive (``mutants/mutants.csv`` of each level's run):

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - level
     - number
     - change
   * - node
     - 4
     - ``rtl/steq_bist_ctrl.v:143``, reset value of ``u_bist.last_reg``
       inverted
   * - node
     - 11
     - ``rtl/steq_sram_256x64.v:124``, ``group_compare`` inverted in the
       ring memory's fail logic (``u_part2``)
   * - node
     - 21
     - ``rtl/steq_part_sequence.v:33``, ``phase_count[1]`` inverted in the
       read sequence (``u_part0``)
   * - node
     - 26
     - ``rtl/steq_part.v:103``, ``err_ok_q`` stuck at 1 (``u_part3``)
   * - node
     - 98
     - ``rtl/steq_part.v:417``, ``sum_valid`` inverted in the output
       parity (``u_part0``)
   * - node
     - 100
     - ``rtl/steq_part_ctrl.v:113``, ``read_start`` inverted in the pass
       parity read (``u_part3``)
   * - partition
     - 6
     - ``rtl/steq_part.v:77``, ``bist_last_q`` stuck at 1
   * - partition
     - 11
     - ``rtl/steq_sram_256x64.v:112``, ``group_mismatch[1]`` stuck at 0
   * - partition
     - 16
     - ``rtl/steq_sram_256x32.v:124``, ``done`` stuck at 1 after a
       compare
   * - partition
     - 28
     - ``rtl/steq_part.v:103``, ``pwr_shift_q[3]`` stuck at 0
   * - partition
     - 91
     - ``rtl/steq_sram_256x128.v:77``, ``~bist_we`` stuck at 1 in the tap
       memory's read compare
   * - partition
     - 107
     - ``rtl/steq_part_sequence.v:28``, ``start`` stuck at 0 in the read
       sequence

Partition mutant 106 was proved equivalent.

After this run, two bench runs were added for these survivors: the ``bist``
run now cuts a BIST with a supply trip and runs a clean one after it, which
catches node mutant 11, and ``smoothing`` sets a power shift of 8, which
catches partition mutant 28 (``mutants_survivors.rst``,
``mutants_partition.rst``). Both levels then catch 27 of 30.
