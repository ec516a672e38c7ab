Release 1.1 (run clean8)
========================

Run ``clean8`` is a fresh clone of the repository with an empty ``build/``,
in which ``make signoff FLOW_CORES=13 SIGNOFF_FLAGS=--record`` ran three
times, each at the commit then checked out. The stage stamps hash each
stage's inputs by content, so a later make rebuilt only the stages whose
inputs had changed.

.. list-table::
   :header-rows: 1

   * - make
     - commit
     - time (UTC)
     - what ran and what it gave
   * - 1
     - ``18b2e69``
     - 16:05 to 18:38
     - Both levels from the sources to GDS, with their ECOs. Both ECOs'
       first closing pass found no violation. The partition's sign-off
       failed routing, DRC and LVS (design review C15: the pass's
       extraction had rewritten the wires). Stopped during the node's
       sign-off.
   * - 2
     - ``a6d9723``
     - 18:50 to 20:03
     - Both ECOs, the partition's views and the node's final stage ran
       again; every earlier stage was up to date. Partition: ``SIGNOFF
       PASS``, 27 passed. Node: every check passed but slack, which failed
       only on its pending row (``nothing fails under the pending row
       steq_node:slack: remove the row``). Stopped after the node's
       sign-off.
   * - 3
     - ``2c9e9cb``
     - from 20:03
     - Every stage up to date; sign-off of both levels, own checks and
       views. The own checks ended at 21:31 UTC with exit status 1 from the
       listed cell count alone; the views passed (``VIEWS PASS: 49 files``),
       and the make ended at 21:36 UTC with exit 2.

ECOs
----

The partition's ECO sized or added 298 cells and routed 622 nets again; the
node's 300 cells and 580 nets, with no access retry and no router marker
left. Both closing passes ended after pass 1 (flow view, with the 10 ps
input hold margin)::

    steq_part  [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup 6.11 ps, hold 29.41 ps
    steq_part  [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 172.37 ps, hold 5.54 ps
    steq_part  [INFO FLW-0972] pass 1: no violation left
    steq_node  [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), slow: setup 5.33 ps, hold 29.94 ps
    steq_node  [INFO FLW-0970] pass 1, flow mode (func, shift and mbist paths), fast: setup 198.49 ps, hold 3.44 ps
    steq_node  [INFO FLW-0972] pass 1: no violation left

The first and second makes gave the same figures in both ECOs.

Sign-off
--------

The third make's sign-off runs::

    SIGNOFF PASS steq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS steq_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release runs, each into a folder of its own under
``build/signoff_release`` of the same clone. The partition's first one ran
at ``a6d9723``; between that commit and ``2c9e9cb`` only the node's pending
row and documents changed, and the partition's ran again at ``2c9e9cb``::

    steq_part at a6d9723, 19:43 to 20:00:   SIGNOFF PASS steq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    steq_node at 2c9e9cb, 20:04 to 20:36:   SIGNOFF PASS steq_node: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    steq_part at 2c9e9cb, 20:43 to 21:01:   SIGNOFF PASS steq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - node
   * - setup (worst, SS)
     - +6.1 ps
     - +45.9 ps
   * - hold (worst, FF)
     - +9.0 ps
     - +9.7 ps
   * - power on the workload (estimate)
     - 34.69 mW
     - 154.16 mW
   * - static drop
     - 0.37% (2.60 mV)
     - ``VDD`` 1.43%, ``VDD_SW`` 1.01%, ``VSS`` 1.16%
   * - line and branch coverage
     - 99.2%, 99.1%
     - 98.3%, 96.4%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - placed cells, cell area
     - 54,097, 7,377.8 um2
     - 23,643, 3,530.5 um2

Setup and hold are the same in ``func`` and ``mbist`` at every corner; in
``shift`` setup is +4.57 ns (partition) and +3.80 ns (node) at SS, and hold
is as in ``func``. Every figure that passes through an SRAM rests on the
fakerams' typical-only views and is an estimate.

Hold buffers
------------

Counted with ``scripts/hold_buffers.tcl`` (cells named ``hold<N>`` by the
repair, all ``BUFx2``) in the databases of runs ``clean7`` (no input hold
margin) and ``clean8`` (10 ps on every data input):

.. list-table::
   :header-rows: 1

   * - database
     - partition clean7
     - partition clean8
     - node clean7
     - node clean8
   * - after the clock tree
     - 1,846
     - 1,963
     - 1,796
     - 1,614
   * - routed, before the ECO
     - 2,021
     - 2,143
     - 2,045
     - 2,625
   * - after the ECO
     - 2,275 (165.8 um2, 2.25% of cell area)
     - 2,395 (174.6 um2, 2.37%)
     - 2,478 (180.6 um2, 5.15%)
     - 2,905 (211.8 um2, 6.00%)

The margin's cost in the partition is 120 buffers and 8.8 um2 (0.12% of its
cell area). At the node the final count is 427 higher (31.2 um2, 0.85
points), but the two runs' trees differ (1,614 against 1,796 after the
tree, 1,011 against 249 added at global routing), so not all of that is the
margin's; the split was not measured. The ECO's own log lines understate
the counts (the node's clock-tree step logs 135 inserted where the database
holds 1,614), so the databases are counted.

Own checks
----------

From the third make, unless a line says otherwise::

    ok   SLVT share of steq_part: 7323 of 54097 cells, 13.5% (at most 35%)
    ok   SLVT share of steq_node: 4221 of 23643 cells, 17.9% (at most 35%)
    ok   SRAMs: 2 in the top and 6 in each of 4 partitions, 26 (26)
    FAIL cells as placed: 23643 in the top and 54097 in each partition, 240031 (132,000 within 10%)
    ok   drop along the channel straps: 1.412% of 0.7 V (at most 1.9%)
    check_targets: FAIL, 1 targets missed
    FLAT func SS setup 6.1 ps tns 0.0 ps hold 29.4 ps tns 0.0 ps
    FLAT func FF setup 211.7 ps tns 0.0 ps hold 9.0 ps tns 0.0 ps
    FLAT shift SS setup 3804.5 ps tns 0.0 ps hold 29.4 ps tns 0.0 ps
    FLAT shift FF setup 3891.0 ps tns 0.0 ps hold 9.7 ps tns 0.0 ps
    FLAT mbist SS setup 6.1 ps tns 0.0 ps hold 29.4 ps tns 0.0 ps
    FLAT mbist FF setup 211.7 ps tns 0.0 ps hold 9.0 ps tns 0.0 ps
    flat_timing: PASS, 3 modes at SS and FF
    scan_shift: part PASS, 4 chains, 1703 to 1704 flops, 1960 cycles
    scan_shift: node PASS, 2 chains, 1940 to 1941 flops, 11883 cycles, 1024 sequencer loads, pwr_req high and clamps open throughout
    four_state: PASS, control outputs known after reset in 5 of 5 scenarios
    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    UPF CHECK PASS: 21 commands; 3 supply ports, 3 supply nets, 2 supply sets, 2 domains (UPF only); 4 domain instances, 1 isolation signal, 32 isolation instances, 32 partition pins (32 on their clamp's nets), 8 ports of the partition module; 2 supply states
    TOP DROP VDD     10.00 mV  1.43% (within 1.9%) at (178.605, 188.190) um, FILLER_692_3287, current 22.0 mA
    TOP DROP VDD_SW   6.29 mV  0.90% (within 1.9%) at (11.744, 298.209) um, landing 16 of u_part2 (VDD, VDD_SW), current 198.2 mA
    TOP DROP VSS      7.86 mV  1.12% (within 1.9%) at (178.497, 120.960) um, FILLER_443_3285, current 220.2 mA
    TOP DROP PASS
    (lumped, each partition's current at the middle of its pins: VDD 1.43%, VDD_SW 1.01%, VSS 1.16%, TOP DROP PASS)

The cell count is the listed miss (``signoff/pending``, row
``cells_node_total``, whose text still quotes run ``clean4``'s 238,553).
Scan shift, four-state and power-down ran on the final netlists with the
memory models that hold their inputs 1 ps past the clock edge (design
review C13).

While the third make ran its sign-off, the same scan-shift, four-state and
power-down scripts ran on the same final netlists in folders of their own
(``build/early_own``), started at 20:45 UTC: both scan shifts and
four-state passed with the lines above, and power-down passed::

    power_down: PASS, 4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    power_down: ran 1208 s in all
