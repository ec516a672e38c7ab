Project checks on bad inputs
============================

Each of the two placement checks was run once on inputs made bad on purpose,
from a copy of the first placed partition: one SRAM turned to R0, unfixed and
moved onto its neighbour, one cell taken off VDD, and two constraint files,
one naming a port that does not exist and one without the port budgets.

Placed-design check (``scripts/check_placed.tcl``), exit status 1 each time:

::

    FAIL constraint: [WARNING STA-0366] port 'sample_dta*' not found.
    FAIL macro u_front.u_samples.u_buffer.u_macro is PLACED, not fixed
    FAIL macros u_front.u_samples.u_buffer.u_macro and u_norm.u_power.u_macro overlap
    FAIL supply pin place14417/VDD is on no POWER net
    CHECK FAILED: 4 faults in build/flow/bad/bad.odb

    FAIL timing setup: Warning: There are 6865 unconstrained endpoints.

Floorplan check (``scripts/check_floorplan.tcl``) on the bad database written
as DEF, exit status 1:

::

    FAIL utilization 58.4%, target 56% within 2 points
    FAIL SRAM u_front.u_samples.u_buffer.u_macro is R0, not MY with its pins to the east
    FAIL row ROW_160_2 runs within 1 um of u_front.u_samples.u_buffer.u_macro
    FLOORPLAN CHECK FAILED: 157 faults in build/flow/bad/bad.def

Before the bad runs, the floorplan check also failed on the good database for
reasons of its own, now mended: it counted the supply straps as pins, it
expected scan_en by name on every scan enable although placement buffers that
port, and it held unlegalized cells to the SRAM halos.

Node supply split (``scripts/check_floorplan_node.tcl``, run ``node_grid``)
---------------------------------------------------------------------------

With ``VDD`` carried across the partitions on M9, the rule became: no
``VDD`` strap below M9 over a partition, and no ``VDD`` via over one. On the
routed node it passes (68 M9 shapes across the partitions). A copy of that
database with one ``VDD`` via added at the centre of ``u_part0`` fails:

::

    FAIL a VDD via at (90.47, 80.60) stands over u_part0
    FLOORPLAN CHECK FAILED: 1 faults in build/bad/node_vdd_via.odb

The node's utilization check now leaves filler and decap cells out, as the
partition's does. Counting them, it read 90.4% on the routed node of
``node_signoff_freeze``; without them, 11.9% there and 12.5% on this run's.

UPF names (``scripts/check_upf.sh``, run ``clean4``)
----------------------------------------------------

The UPF check ran on the final netlists of ``clean4``, first with
``flow/steq_node.upf`` as committed, then with two copies of it that each
misspell one name, and then with the UPF as committed against a copy of the
node netlist in which the clamp net ``u_clamp_1_ready.d[0]`` is renamed
``net_ready1`` (its declaration and both pins). With
``N=build/flow/steq_node/results/asap7/steq_node/eco/6_final.v`` and
``P=build/flow/steq_part/results/asap7/steq_part/eco/6_final.v``, the
committed UPF passes with exit status 0:

::

    $ scripts/check_upf.sh flow/steq_node.upf $N $P
    UPF CHECK PASS: 21 commands; 3 supply ports, 3 supply nets, 2 supply sets, 2 domains (UPF only); 4 domain instances, 1 isolation signal, 32 isolation instances, 32 partition pins (32 on their clamp's nets), 8 ports of the partition module; 2 supply states

The isolation instance ``u_clamp_2_idle`` spelt ``u_clamp_2_idel``, exit
status 1:

::

    $ scripts/check_upf.sh bad/steq_node_instance.upf $N $P
    FAIL line 44: isolation instance u_clamp_2_idel: no cell or net u_clamp_2_idel or under u_clamp_2_idel. in build/flow/steq_node/results/asap7/steq_node/eco/6_final.v
    UPF CHECK FAILED: 1 faults in bad/steq_node_instance.upf

The domain element ``u_part3`` spelt ``u_prat3``, exit status 1. The
isolation pairs of ``u_part3`` then fail as well, because the partition is no
longer in the domain:

::

    $ scripts/check_upf.sh bad/steq_node_element.upf $N $P
    FAIL line 33: domain PARTITIONS element u_prat3 is no instance of steq_node in build/flow/steq_node/results/asap7/steq_node/eco/6_final.v
    FAIL line 44: u_part3/psum_valid: u_part3 is not in domain PARTITIONS
    ...
    FAIL line 44: u_part3/scan_out: u_part3 is not in domain PARTITIONS
    UPF CHECK FAILED: 9 faults in bad/steq_node_element.upf

The node netlist without the name ``u_clamp_1_ready``, exit status 1:

::

    $ scripts/check_upf.sh flow/steq_node.upf bad/steq_node_no_clamp.v $P
    FAIL line 44: isolation instance u_clamp_1_ready: no cell or net u_clamp_1_ready or under u_clamp_1_ready. in bad/steq_node_no_clamp.v
    UPF CHECK FAILED: 1 faults in flow/steq_node.upf

The wrapper also fails when ``scripts/check_upf.py`` gives no verdict. A
copy of the wrapper beside a ``check_upf.py`` that raises an exception, and
beside one that prints a single line and exits 0, ends with exit status 1
in both cases:

::

    UPF CHECK FAILED: check_upf.py exited with status 1
    UPF CHECK FAILED: no verdict from check_upf.py

Clock-tree arcs (``scripts/check_clock_tree_arcs.py``, run ``libfix`` on ``clean4``'s database)
-----------------------------------------------------------------------------------------------

On the SS node view handed off by ``clean4``, exit status 1:

::

    FAIL build/handoff/lib/steq_node_ss.lib pin clk positive_unate cell_fall: max_clock_tree_path 218.16405 below min_clock_tree_path 373.82819
    FAIL build/handoff/lib/steq_node_ss.lib pin clk positive_unate cell_rise: max_clock_tree_path 204.89836 below min_clock_tree_path 343.68741
    CLOCK TREE ARCS FAILED: 2 faults in 1 files
