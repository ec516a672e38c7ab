Partition rtl check: merged registers kept apart
================================================

Sign-off's rtl check of the routed partition (run ``part_signoff_freeze``)
failed: three outputs differed (``bist_done[1]``, ``[3]`` and ``[4]``), 596
netlist registers were unmatched, 695 undecided, and 49 register bits of the
RTL had no partner in the netlist.

Cause
-----

Synthesis merges registers whose next state is the same (``opt_merge``).
Every BIST collar on one BIST bus loads its read, compare and last-word
registers from the same bus, so the collars of the two tap memories shared
one set, as did the three 256x64 memories, and with them their ``done``
flags: ``bist_done[1]`` was a buffer of ``bist_done[0]``. The same happened
to ``position_bf2ii_3`` and ``position_bf2ii_2`` in the FFT, to sign bits of
the rotator's and the power normalization's sums and products, and to the
tap store's read registers and the ring's half select. The registers that
depend on the merged ones (the collars' mismatch flags and sticky results,
the FFT's output registers and butterflies, the tap store's read words,
the lane's filter terms) then had no matching start states, so the check
left them unmatched. The points were read from the check's
``rtl/points.txt``::

   differs outputs bist_done[1]
   only in the RTL: u_front.u_fft.position_bf2ii_3[0]
   only in the RTL: u_ring.g_ring[0].u_ring.expected
   unmatched registers u_taps.read_tap[0][0]

Fix
---

A ``keep`` attribute on the ``always`` blocks that hold those registers
stops the merge (a small Yosys case showed that ``keep`` on the ``reg`` has
no effect and on the ``always`` block keeps every register in it). The
blocks are the collars' read, compare, last-word and sticky registers in
the three SRAM wrappers, the FFT's stage positions, the fixed rotator's
sums, the tap store's read registers, the ring's half select and the
normalization's products. Function is unchanged.

The rtl check alone (``signoff run --only rtl``) on the synthesized
partition with the attributes, placed as far as its floorplan::

   PASS  rtl          7 of 7 items passed, 299 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 748 of 21115 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - rtl check
     - ``part_signoff_freeze``
     - keep attributes
   * - outputs that differ
     - 3
     - 0
   * - unmatched registers
     - 596
     - 0
   * - undecided, on random runs
     - 695
     - 748
   * - RTL bits without a partner
     - 49
     - 8

The eight bits left are constant low bits of the fixed rotator's sums,
which synthesis removes whatever the attribute says. The undecided points
are the lane's sliced products and the normalization's difference, which
the proof leaves to the random runs, as its help describes for a
restructured multiplier. The partition was then built again from the RTL
with the attributes (run ``part_keep``); its sign-off is in
``node_closure.rst``.
