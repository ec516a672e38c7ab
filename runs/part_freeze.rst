Partition from the frozen RTL, to GDS
=====================================

The partition built again from synthesis on the RTL of commit ``b0d4b5f``
(``test_mode`` input gone, accumulator resets, the gradient's high and
middle slices summed a stage earlier) with the SRAM spacing of finding L3,
on 10 threads (``make eco-part FLOW_CORES=10``, build folder
``build/flow/steq_part``). Stage times: synthesis 4 min, global placement
7 min, clock tree 9 min, global route with repair 27 min, detailed route
53 min, final report 7 min.

After the tree, setup repair at the slow corner ended at -12.4 ps on two
endpoints of the lane's update products, and 1,856 hold buffers went in.
The gradient register, the worst path of the first pass, no longer leads:

::

    70* | ... |  -24.092 | ... | g_lane\[0\].u_lane.gradient_i_upper_2\[32\]$_DFF_P_/D
    final | 5 | 412 | 248 | 4 | 80 | +0.2% | -12.403 | -37.2 | -14.9 | 2 | g_lane\[0\].u_lane.update_a_high_1\[25\]$_DFF_P_/D

Global routing left no overflow (M2 32.5%, M3 28.9% used). Repair on its
parasitics took 924 endpoints from -41.4 ps (many of them ``scan_en``
paths, which the flow's SDC leaves free) to -16.2 ps on 6 endpoints
(``term_q_2[33]``, the filter term), with 186 hold buffers; the first pass
had ended its global route at -31.2 ps.

Detailed routing converged without a marker, where the first pass kept
two at the abutted SRAMs:

::

    [INFO DRT-0199]   Number of violations = 14415.
    [INFO DRT-0199]   Number of violations = 1563.
    [INFO DRT-0199]   Number of violations = 954.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report (one SPEF read for both corners) gave setup
+3.5 ps, no hold miss, and five slew misses of up to 2.5 ps over the
320 ps limit.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``part_route``)
     - frozen RTL
   * - setup at global route
     - -31.2 ps
     - -16.2 ps
   * - setup after detailed route (flow report)
     - -15.5 ps
     - +3.5 ps
   * - router markers
     - 2
     - 0

ECO
---

``make eco-part`` on the routed partition (``flow/steq_part/eco.tcl``,
flow variant ``eco``), with extracted parasitics at both corners:

::

    [INFO FLW-0992] scan_out[0] buffered by scan_out_buffer_0 (and 1 to 3)
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
        final | 0 | 0 | 0 | 0 | 1 | +0.0% | 5.968 | 0.0 | 0.0 | 0 | g_lane\[0\].u_lane.term_q_2\[33\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 197 hold buffers.
    [INFO FLW-0990] 203 cells new or resized
    [INFO FLW-0991] 400 nets routed again
    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 0.

The incremental route ended clean in four passes (the first pass's ECO ran
all 64 against its two fixed markers). The flow's final report after the
ECO: setup +2.6 ps, no hold, slew, capacitance or fanout miss. These are
the flow's figures; sign-off's own are in ``part_signoff_freeze``.
