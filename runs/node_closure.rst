Closure build of both levels
============================

Both levels built again with ``make signoff`` at 8 threads on one machine
(run ``node_closure``; the partition's build is ``part_closure``), from the
scripts of this commit. The partition's stages up to global route
came from ``make grt-part`` with the same inputs, and its ECO was written
again from its own ``6_1_fill.odb`` after a stopped restart (the final
report only, which gave the same -1.54 ps). ``make signoff`` itself stopped
at ``make power-sources``: the committed node sources were 80 nm off the
straps, which had moved with the pin-exit clearance. They were written
again, and both ``signoff run``\ s were started by hand. No layout picture
was made of this build.

Partition
---------

Detailed routing took 19 minutes and left no marker. The final report read
-1.53 ps before the ECO. The ECO resized or added 390 cells (383 hold
buffers, pin swaps on 4 cells), routed 756 nets again and left no marker;
after it, -1.54 ps. Sign-off::

    FAIL  slack  setup/func/SS: -0.001545 ns, u_front.u_fft.u_rotate_2.sixteenth$_DFF_P_/QN
                 to u_front.u_fft.u_rotate_2.first_positive[31]$_DFF_P_/D; 1 of 14158 endpoints miss
    SIGNOFF FAIL steq_part (not signed off): 28 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - ``part_keep``
     - ``part_closure``
   * - clock slew at TT (limit 60 ps)
     - 70.2 ps, fails
     - passes
   * - drop, VDD and VSS (limit 0.5%)
     - not recorded
     - 0.33% and 0.37% (2.33 and 2.60 mV)
   * - setup and hold, worst of modes and corners
     - +0.7 ps and +9.1 ps
     - -1.5 ps and +8.3 ps
   * - power on the workload, TT (SRAM part an estimate)
     - 50.29 mW
     - 50.31 mW

Node
----

Global routing, with M7 closed within 1 um of the partitions' east and west
edges, ended with no overflow. Detailed routing stopped after its six
passes with no marker (6,873, 718, 461, 12, 1, 1, 0) in 19 minutes; a trial
of the same floorplan without the M7 closure had left 33 shorts at
``u_part2``'s east edge. The ECO read -6.5 ps of setup and -13.8 ps of hold
on the flow's extraction before it, found no marked net, resized or added
322 cells (179 hold buffers), routed 596 nets again and left no marker.

::

    PASS  routing  (fail pending/*: nothing fails under the pending row steq_node:routing)
    PASS  slack    (fail pending/*: nothing fails under the pending row steq_node:slack)
    FAIL  clocks   port_skew/func/SS/clk: 0.061916 ns (at most 0.04705), 45 of 273 port registers over
                   slew/func/TT: 101.97 ps (at most 60), sample_data_late[4]$_DFF_P_/CLK
    OPEN  electrical  slew/func/SS: 2 pins over; worst u_part1/tap_wr_antenna[1] 0.1921 ns (at most 0.15)
                      port_buffers: scan_out[16], scan_out[17]
    OPEN  ir       drop/VDD: 2.1406 % (at most 1.9), 15 mV at clkbuf_5_8_0_clk (178.632, 96.39)
    FAIL  levels   steq_part: no run of its own has judged this GDS
    FAIL  record   power_mw: 20.795, recorded as 221.24 (and three more)
    SIGNOFF FAIL steq_node (not signed off): 23 passed; failed: routing, slack, clocks, levels, record; open: ir, electrical

Routing and slack pass, and their pending rows went. The ``levels`` check
fails because the partition's own run failed on its setup miss, and
``record`` because the recorded figures come from an older run; a run with
``--record`` follows once the rest passes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``node_grid`` (no ECO)
     - ``node_closure``
   * - router markers
     - 11
     - 0
   * - setup, hold
     - -6.5 ps, -3.9 ps
     - +2.4 ps, +0.9 ps
   * - pins over their slew limit at SS
     - 84
     - 2
   * - drop VDD, VSS, VDD_SW (top's share 1.9%)
     - 1.64%, 3.16%, 2.56%
     - 2.14%, 1.20%, 0.00%
   * - clocks check
     - passes
     - fails (port skew 62 ps, one clock pin at 102 ps)

The VDD miss lies in the centre channel, as before. Why it rose from 1.64%
was not analysed. The ``VDD_SW`` figure of 0.00% at ``u_part3`` is read as sign-off
gave it.

Own checks on the final netlists
--------------------------------

::

    UPF CHECK PASS: 21 commands; ... 4 domain instances, 1 isolation signal,
      32 isolation instances, 32 partition pins (32 on their clamp's nets), ...
    POWER-DOWN PASS: sums exact and no unknown at the top through 4 rail-off periods
    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded

The UPF check now finds the isolation signal, which the ``keep`` wire holds,
and power-down passes with ``scan_out[17:16]`` gated by ``test_mode``
(2,838 errors before). Flat timing and the node's scan shift ran after the
sign-off runs::

    FLAT func SS setup -43.7 ps tns -60.0 ps hold 27.4 ps tns 0.0 ps
    FLAT func FF setup 149.4 ps tns 0.0 ps hold -10.0 ps tns -31.4 ps
    flat_timing: FAIL, 5 of 6 sessions
    scan_shift: node PASS, 2 chains, 1940 to 1941 flops, 11832 cycles, ...

Both flat misses start at ``scan_in[0]`` and end at ``u_part0``'s first
chain flop (``sample_data_q[7]``). The flat sessions don't read
``flow/sdc/node_scan_ports.sdc``, which takes the scan ports out of func
and mbist in sign-off, so the setup figure is on a path that sign-off does
not time. The hold miss shows in shift mode too. Then::

    scan_shift: part PASS, 4 chains, 1703 to 1704 flops, 1960 cycles
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios

The targets (``scripts/check_targets.sh``), the top drop
(``scripts/top_drop.sh``) and ``make views`` were not run on this build.
