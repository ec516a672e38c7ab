Partition, detailed route to GDS
================================

Detailed routing restarted from the database of ``part_grt_first`` on 10
threads, with the flow's default router settings. It converged in the first
few passes and then sat at two markers until its last pass. The whole step
took 66 minutes, of which the first pass took 16.

::

    Number of violations: 14793 1551 978 14 3 3 2 2 2 ... 2
    Total number of vias = 504467.
    Elapsed time: 1:05:45[h:]min:sec. CPU time: user 30368.59 sys 980.72 (794%).
    violation type: Metal Spacing
        srcs: inst:u_ring.g_ring\[0\].u_ring.u_macro net:u_ring.g_ring\[1\].u_ring.macro_rdata\[0\]
        bbox = (42.4960, 43.1040) - (42.5200, 43.1520) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_front.u_samples.u_buffer.u_macro net:u_norm.power_read\[0\]
        bbox = (9.4160, 43.1040) - (9.4910, 43.1520) on Layer M4

Both markers sit where two SRAMs of a column abut, at y = 43.104 um. The
lowest pin of the upper macro (``rd_out[0]``, 48 nm above its bottom edge)
is closer to the lower macro's obstruction than the M4 spacing rule allows,
so any wire onto that pin breaks the rule. No routing fixes it. The fix is a
gap of one row between the SRAMs of a column in the floorplan script, which
needs the partition to be placed and routed again and is left for the next
full run. Until then the two markers stand in ``signoff/pending``.

Fill, extraction (RCX, one set of rules), the final netlist and the GDS
followed in the flow's finish step. Its own report, which reads the SPEF
once for both corners, gave -15.5 ps of setup. Sign-off, which extracts
afresh and times each corner alone, gave -5.7 ps on three endpoints, all on
the lane's gradient register (``coarse_q_3``) again.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (``part_grt_first``)
     - routed, flow report
     - routed, sign-off
   * - setup, slow
     - -31.2 ps
     - -15.5 ps
     - -5.7 ps (3 endpoints)
   * - setup TNS
     - -365.3 ps
     - -487.1 ps
     - -11.5 ps
   * - router markers
     -
     - 2
     -
   * - vias
     -
     - 504,467
     -

The three setup misses and four unbuffered ``scan_out`` ports are the
target of the partition's ECO step (``make eco-part``). Not checked here:
whether the ECO's incremental routing keeps the marker count at two.
