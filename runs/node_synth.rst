Node synthesis and early sign-off
=================================

The node was synthesized with the partitions as black boxes, at the slow
corner, LVT first, with an empty adder map and ``-noabc``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (two SRAMs and four partitions included)
     - 16,093
   * - area without the partitions
     - 3,674 um2
   * - LVT, RVT, SLVT
     - 25%, 59%, 15.7%

The first early sign-off run could not read the netlist, because nothing said
that the partitions are hardened blocks:

::

    error run: openroad exited with 1: [ERROR ORD-2013] instance u_part0 LEF master steq_part not found.

With the partition listed as a ``[[macro]]`` of the node (no views yet), the
second run failed the ``sdc`` check in shift mode only:

::

    fail input_delay/shift: err_in_data[0], ... [0, 0.423] ns as written at SS (min at most 0, max at least 4)

The locked link budgets apply to the functional and BIST modes. In shift mode
every port falls under the 40% rule, which is 4 ns at the 10 ns shift clock.
The node's constraints now take the link budgets from the mode. The third
run gave SIGNOFF PARTIAL with ``sdc``, ``constrained`` and ``exceptions``
passed. Paths into and out of the partitions were not judged, because the
partition has no Liberty view yet.
