Partition, first full sign-off run
==================================

``signoff run signoff/steq_part.toml`` in full, on the routed partition of
``part_route`` (base flow variant, before the ECO). It took 32 minutes. 22
checks pass, six fail.

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack        fail setup/func/SS: -0.005655 ns (at least 0), g_lane[0].u_lane.gradient_q_low_2[12]$_DFF_P_/QN to g_lane[0].u_lane.coarse_q_3[3]$_DFF_P_/D; 3 of 14184 endpoints miss, by 0.0115 ns in all
    FAIL  routing      fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt
    FAIL  rtl          fail outputs: 3 of 63 outputs differ from the RTL: bist_done[1], bist_done[3], bist_done[4]
                       fail registers: 597 of 6854 registers' next states differ from the RTL: u_front.u_fft.position_bf2ii_2, ...
    ERROR record       error run: runs/signoff.csv has no row for steq_part: run once with --record, and commit it
    PASS  drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, ir, clocks, sdc, constrained, exceptions, corners, parasitics, placement, grid, macros, size, lock, design

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - -5.7 / +109.8 / +158.3 ps
   * - hold slack, SS / TT / FF
     - +20.0 / +11.8 / +3.7 ps
   * - clock latency and skew, SS
     - 235 ps, 30 ps
   * - power on the workload (SRAMs at the specification's figures)
     - 50.3 mW, of which 26.4 mW in the six SRAMs
   * - static drop, fed at the node's M7 landings
     - 0.35% (2.48 mV), limit 0.8%
   * - utilization
     - 56.9%
   * - lines and branches covered
     - 99.0% and 98.9%
   * - mutants caught at this level
     - 86.7%

Diagnosis. The setup misses are the lane's gradient register again, 5.7 ps
short, and the ``scan_out`` ports are driven straight by the chains' last
flops, since the chains are stitched after the flow buffers the ports. Both
go to the ECO. ``test_mode`` reaches the partition but nothing in it reads
it, so the port goes at the next partition build. The routing markers are
those of ``part_route``. The ``rtl`` check compares the routed netlist with
the RTL by proof and random cycles. It proved most registers, left 692
undecided (the multipliers), found 596 netlist registers without a partner
and 49 RTL registers without one (bits of the fixed rotator that synthesis
dropped or merged), and reports three ``bist_done`` outputs and the FFT's
``position_bf2ii_2`` register as differing. The equivalence of the routed
and the synthesized netlist passes, and so does the bench on both
netlists from random and all-ones starts, so the difference lies between
the RTL and synthesis. Its cause is not analysed yet. Figures that pass
through an SRAM rest on the fakerams' typical-only views and are estimates.
