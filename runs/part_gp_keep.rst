Partition placement without the timing-driven buffers (run gp_keep)
===================================================================

The partition's routed utilization grew from 57.3% (release 1.1, run
``clean8``) to 58.9% (release 1.2, run ``clean10``), past the 56% target's
two points. We traced the growth stage by stage, and then tried a placement
that keeps none of the timing-driven placement's buffers.

Where the area grew
-------------------

Cell area of the partition's databases, fill and decap left out and taps
included (``openroad`` on each stage's ``.odb``). The release 1.1 column is
run ``trial1``, a make of commit ``4102462`` (release 1.1's RTL) through the
partition's layout, since run ``clean8``'s build is gone.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (``trial1``)
     - release 1.2 (``clean10``)
     - F7 mended (``clean11``)
   * - synthesis
     - 6,850.5 um2
     - 6,950.2 um2
     - not counted
   * - floorplan, with taps
     - 6,953.9 um2
     - 7,053.9 um2
     - not counted
   * - global placement
     - 7,040.0 um2
     - 7,364.2 um2
     - 7,255.1 um2
   * - clock tree and repair
     - 7,408.0 um2
     - 7,775.5 um2
     - 7,672.2 um2

Synthesis grew by 100 um2 with release 1.2's RTL. Global placement grew by
224 um2 more. In timing-driven mode it removes synthesis's buffers, repairs
the design virtually at each timing iteration and keeps the last repair. The
logs give::

    trial1   [INFO RSZ-0034] Found 375 slew violations.
             [INFO GPL-1013] Total timing-driven delta area: 302.22 (+4.18%)
    clean10  [INFO RSZ-0034] Found 460 slew violations.
             [INFO GPL-1013] Total timing-driven delta area: 537.80 (+7.32%)
    clean11  [INFO GPL-1013] Total timing-driven delta area: 451.59 (+6.18%)

We did not trace which nets of release 1.2's RTL brought the 85 further slew
violations.

Trial
-----

Run ``gp_keep`` is a make of commit ``db67180`` (the RTL that mends F7) through
the partition's clock tree at four threads, with ``GPL_KEEP_OVERFLOW = 0``,
which passes ``-keep_resize_below_overflow 0`` to global placement so that
no timing-driven repair is kept. Placement's own ``repair_design`` then
found the slews instead::

    [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
    [INFO RSZ-0034] Found 598 slew violations.
    [INFO RSZ-0038] Inserted 2078 buffers in 598 nets.

.. list-table::
   :header-rows: 1

   * - after the clock tree's repair
     - ``clean11``
     - ``gp_keep``
   * - cell area
     - 7,672.2 um2
     - 7,611.0 um2
   * - setup WNS (estimate)
     - -48.9 ps
     - -56.6 ps
   * - setup TNS, endpoints (estimate)
     - -49.1 ps
     - -11,165.3 ps
   * - failing endpoints
     - 2
     - 622

The trial saves 61 um2, about 0.3 points of utilization, and leaves 622
endpoints failing setup for the closing passes, against 2. Its placement was
not routed. The timing-driven buffers are repairs that the design needs in
either form, so run ``clean11`` keeps the flow's settings, and the
utilization stays an open target. The outline is held by the node's
floorplan and by the die-area goal (at most 23,100 um2 against 22,925 um2
now), which leaves room for about 0.5 points.
