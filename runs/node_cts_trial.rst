Node, legalization and clock tree on early views
================================================

The node's stages after placement were first run on the placed database of
``node_resize`` with partition views written from the partition's placed
database. Those views carry an ideal clock, so their timing is not final, but
they let the hooks and settings be tried before the routed partition exists.

Legalization
------------

Detailed placement stopped with DPL-0036 after almost 12 minutes:

::

    Diamond Move Failure:            985
    Rip-up and replace Failure:      985
    [ERROR DPL-0036] Detailed placement failed.

The failed cells were 780 repair buffers (``wire*``), 104 input buffers, 32
placement buffers and 56 sample registers. Two causes added up. The
exclusive region that keeps the channels for the clamps and boundary
registers also keeps out every cell that repair adds, since such a cell joins
no group. And ``repair_design`` puts its buffers on the straight line between
the pins, so 1,101 cells stood over the partitions, up to 40 um from an edge.
The region now serves global placement only and is removed before detailed
placement, and a hook moves each cell that stands over a partition to the
nearest place outside it. Detailed placement then passed in seconds. The same
move runs before legalization after the tree and after global routing, where
the node now repairs in its own hook (``SKIP_INCREMENTAL_REPAIR``).

Clock tree
----------

With the partitions' clock pins on the tree, the builder put them on a
macro tree and balanced it against the registers with 515 delay buffers. The
top's registers then saw 6.7 to 12.7 ns of latency. The partitions' pins now
come off the tree with the SRAMs' and get a branch of their own, one BUFx12 on
the root net at the channel crossing. The view's clock pin of 3.3 pF (the
placed partition has no tree yet) was set to 5 fF in the trial's copy only.

The register tree was then built four ways, each legalized and timed on
placement parasitics at SS. Latency of the ``clk`` registers, in ps:

.. list-table::
   :header-rows: 1

   * - tree builder settings
     - strip, 3,487 registers: min / median / p95 / max
     - channels and ring, 387: min / median / max
   * - stock (obstruction-aware)
     - 352 / 381 / 491 / 513 (with 60 um buffer distance, balanced levels)
     - 330 / 410 / 513
   * - clustering of 16 within 40 um
     - 164 / 426 / - / 532 (tck registers included)
     - 377 / 462 / 532
   * - ``-no_obstruction_aware``
     - 368 / 382 / 412 / 414
     - 360 / 430 / 492
   * - ``-no_obstruction_aware``, 60 um, balanced levels
     - 347 / 367 / 398 / 404
     - 345 / 416 / 482

Routed round the partitions, the tree's branches to the ring took detours of
their own, and the strip spread over 160 ps. Built straight across them, the
strip spreads over 57 ps. The last row's settings are kept (``CTS_ARGS`` in
the node's configuration). The ring's registers remain up to 80 ps later than
the strip's median, which the port-register skew check will judge.

Not checked here: the partition branch's latency against the routed
partition's insertion delay, and timing after the tree, both of which need
the routed views.
