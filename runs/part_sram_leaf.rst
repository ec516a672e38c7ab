Partition with a leaf buffer for each SRAM
===========================================

The partition built again from the RTL with the keep attributes, with each
SRAM clocked by a leaf buffer of its own placed at its clock pin
(``flow/steq_part/cts.tcl`` as described in ``part_keep.rst``), 8 threads.
Detailed routing took 18.8 minutes and left no marker; the ECO resized or
added 357 cells, routed 695 nets again and left no marker. The full
``signoff run signoff/steq_part.toml`` on the result (12 minutes):

::

    PASS  clocks       15 of 15 items passed, 539 s
    FAIL  slack        52 of 54 items passed, 322 s
    FAIL  ir           0 of 2 items passed, 702 s
    FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL steq_part (not signed off): 26 passed; failed: ir, slack, record; ...

The clock slew that failed in ``part_keep`` now passes. Two faults are new,
and ``record`` fails only on the setup figure.

Setup after the ECO
-------------------

::

    setup/func/SS  -0.027372 ns (at least 0), u_front.u_fft.u_rotate_2.sixteenth$_DFF_P_/QN
                   to u_front.u_fft.u_rotate_2.first_positive[31]$_DFF_P_/D; 2 of 14158 endpoints miss

The flow's final report of the routed partition read -3.35 ps on that path
before the ECO, and -27.37 ps after it, the same as sign-off. The ECO's
setup repair had cloned the buffer behind the select register
(``clone15882``, BUFx4). With every other cell locked, legalization put
the clone where a site was free, and after routing it took 57.7 ps on the
path. The ECO's setup repair now sizes, swaps thresholds and swaps pins,
and adds no clone or buffer (``flow/steq_part/eco.tcl``, and the same in
the node's ECO).

Drop at an SRAM's clock buffer
------------------------------

::

    drop/VSS  0.52014 % (at most 0.5), 3.64 mV at clkbuf_sram_0 (19.386, 42.66)
    drop/VDD  0.55229 % (at most 0.5), 3.87 mV at clkbuf_sram_0 (19.386, 42.93)

The buffer of the sample memory stood at its clock pin, at the west end of
a row between two SRAM columns (x 17.8 to 25.8 um). sign-off's voltage
file shows the row's ``VDD`` rail falling from 0.86 mV at x 24.7 um to
3.84 mV at x 18.9 um: the only M5 strap that crosses that row runs at
x 22.98 um, and the rail west of it is fed from that end alone. The
partition's worst drop before the leaf buffers was 2.7 mV
(``part_signoff_freeze``). Each SRAM buffer now stands on its pin's row,
on the nearest ``VDD`` M5 strap that crosses rows there, not an SRAM or
its 1 um halo; for the sample memory that is x 23.17 um, 5.4 um from
the pin.
