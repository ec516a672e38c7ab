Node, global route with the error store on the centre line
==========================================================

The node's first full run from its floorplan used the partition views of
the routed partition, the partition branch of the clock tree and the
register tree delayed to it (``node_cts_trial`` has the tree's history).
After the tree, the partitions' registers and the top's registers met their
clock within 8 ps of each other on average:

::

    [INFO FLW-0952] partition branch on clk (arrival 35.6 ps, branch 215.2 ps), insertion 223.8 ps, top registers' mean 374.1 ps over 3880
    [INFO FLW-0955] 3 delay buffers before the register tree: top registers' mean 420.5 ps, partitions' registers 427.9 ps
    [INFO RSZ-0032] Inserted 1735 hold buffers.

Global routing then went into its extra iterations to remove overflow, as it
had in the trial, and was stopped by hand. A separate global route of the
same database with three extra iterations and congestion allowed gave the
map:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              852179        120839           14.18%             5 /  2 / 3588
    M3             1094900        186779           17.06%             2 /  5 / 13553
    M4              826794        104349           12.62%             5 /  1 / 5794
    M5              819417         66326            8.09%             1 /  2 / 4692
    M6              541510         57301           10.58%             4 /  1 / 5228
    M7              562407         24968            4.44%             1 /  2 / 122
    Total          4697207        560562           11.93%            18 / 13 / 32977

The use is low overall, so the overflow is local. Counted in 25 um tiles,
most of the 16,951 congested cells lie between x = 150 and 200 um and
y = 275 and 350 um: the strip's centre and the top of the centre channel.
That is where every bus of the four partitions enters the strip, since the
north partitions' pins stand on their north edges next to the centre line.
The two error-store SRAMs stood on that same centre line, filling 42 um of
the strip's 49 um, and left the pins a slot of about 5 um to escape through.

The fix places the SRAMs on either side of the north partitions' pins, 5 um
clear of them, with their pins facing the centre (west one MY, east one
R0). The floorplan check follows the new orientations. The error broadcast
from the store to the partitions grows by the distance the SRAMs moved,
which the store's register stages absorb. Not yet known: whether global
routing then passes without overflow, which the next run shows.
