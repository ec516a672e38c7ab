Partition with the merged registers kept apart
===============================================

The partition rebuilt from the RTL with the ``keep`` attributes of
``part_rtl_keep.rst`` (run ``part_keep``), through detailed routing, its
ECO and a full ``signoff run signoff/steq_part.toml``. The build folder of
that run went with the machine it ran on, so only the figures below, taken
from its logs at the time, remain; the tool's lines are not kept.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - detailed route
     - 59 minutes, no marker
   * - ECO
     - 345 cells new or resized, 675 nets routed again, no marker
   * - sign-off
     - 28 checks passed, ``rtl`` among them (7 of 7 items; 740 compare
       points rest on the random runs); failed: ``clocks``
   * - setup and hold, worst of modes and corners
     - +0.7 ps and +9.1 ps
   * - die area (goal at most 23,100 um2)
     - 22,925 um2
   * - power on the workload, TT (SRAM part an estimate)
     - 50.29 mW
   * - cells at synthesis
     - 49,199

The ``clocks`` check failed on the clock slew at TT: 70.2 ps against 60 ps
on 3 of 6,814 clock pins, the worst ``u_front.u_samples.read_pair[42]``, in
every mode.

Cause
-----

The SRAMs' clock pins are taken off the tree before it is built and each is
joined afterwards to the leaf net whose buffer stands nearest. Read from the
clock tree step's log of the rebuild (``FLW-0931``), two SRAMs chose one
leaf, ``clkbuf_leaf_603_clk``: the sample buffer 18.0 um away and the first
ring memory 42.8 um away, both on a leaf that already carried its share of
registers, among them ``u_front.u_samples.read_pair``. The other four
SRAMs were 2.9 to 5.1 um from their leaves.

Fix
---

Each SRAM now gets a leaf buffer of its own (``clkbuf_sram_N``, of the leaf
buffers' type), placed beside the nearest leaf buffer and driven by that
buffer's input net, so that it stands at the leaves' depth and no register
leaf carries an SRAM (``flow/steq_part/cts.tcl``). The result is in the
records of the next partition build.

The first try placed the new buffer beside the nearest leaf buffer, which
left the 42.8 um wire on its output: on global-route estimates at TT
(``flow/steq_part/cts.tcl`` with the clock wires on M5, read by a short
OpenSTA session on ``5_1_grt.odb``) the ring memory's clock pin read
82.9 ps. With the buffer at the SRAM's clock pin and the long wire on its
input (run ``part_sram_leaf``) the six SRAM clock pins read 20.8 to 22.6 ps
and the worst register clock pin 17.8 ps, the same as before. Setup at
global route: -27.3 ps at SS, against -24.0 ps with the buffer beside the
leaf.
