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
