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

Second run, SRAMs moved aside
-----------------------------

With the SRAMs at 89.5 and 247.2 um, 5 um clear of the north partitions'
pins (111.2 to 242.2 um), placement, the tree and its repair ran again.
The tree came out with the partitions' registers 12.6 ps before the top's
(427.7 against 440.3 ps), with one delay buffer. Global routing again went
into its extra iterations, and the same probe gave:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              851753        119255           14.00%             0 /  0 /  0
    M3             1094152        179632           16.42%             0 /  2 / 11999
    M4              826130        100882           12.21%             0 /  0 /  0
    M5              819043         57428            7.01%             0 /  1 / 4250
    M6              541510         46751            8.63%             0 /  0 /  0
    M7              562407         20455            3.64%             0 /  0 /  0
    Total          4694995        524403           11.17%             0 /  3 / 16249

The horizontal overflow in the strip is gone. What is left is vertical, on M3
and M5, in columns over the north partitions, most of it between x = 100 and
125 um and between 150 and 175 um. Every one of the 2,436 cells counted in the
first of those columns reports a capacity of 0, and the nets in them are
repair nets. M3 and M5 are blocked over a partition by its abstract, and M7,
the only vertical layer left there, is 3.6% used, with its straps (a
``VDD_SW`` and ``VSS`` pair every 10 um) covering about a tenth of its
width. So the router puts wires on blocked layers while M7 has room. The overflowed
cells are not the columns under the straps: they fill whole columns from
x = 97 to 171 um over ``u_part2``, about 150 cells high each. A third probe
with the 66 M7 strap pieces over the north partitions taken out gave the
same overflow to the unit (M3 11999, M5 4250), so the straps are not the
cause. The router's own resource table points elsewhere: M7's 562,407 is
about what M7 offers outside the partitions alone (the partitions cover
74% of the die), as M3's is. So global routing takes M7 as closed over the
partitions although their abstract blocks only M1 to M6 and the database
holds no obstruction on M7. The cause of that is not found yet, and it is
the first thing to look at in the next run. The next things to
look at are the layer assignment of nets whose pins are on M5 at a
partition edge, and whether the repair of the tree's stage placed buffers
whose nets must cross a partition north to south.

Third run: the cause, and global routing with M8 as its top layer
-------------------------------------------------------------------

The router's resource table does not show macro blockages: its figures
follow the layers' pitches alone (M3's original 1,474,304 and M7's 830,408
stand as 64 to 36 nm, the pitches of M7 and M3), so the second section's
reading of M7's 562,407 as the area outside the partitions was wrong. The guides show what
happened. Of the 59 M7 guides of the probe (no extra iterations), none lay
over ``u_part2``, and the net ``net4145`` (a buffer in the strip to
``tap_wr_index[8]`` of all four partitions) went down over ``u_part2`` on
M5 from y = 151.6 to 304.4 um, where M5 has no capacity. Three probes
changed one thing each on the same database, with the same overflow
pattern every time: the M7 pieces of the supply nets taken out (M3 28,148,
M5 5,357), every supply wire taken out (M3 27,875, M5 5,561), and the
partition master's obstructions taken out (figures unchanged to the unit).

OpenROAD's global router extends a hardened block's obstructions
(``GlobalRouter::extendObstructions``): when they end one layer below the
top routing layer, that top layer is blocked over the block too. The
partition's abstract blocks M1 to M6 and the node routes up to M7, so M7
counted as closed over all four partitions, and every net from the strip
to a south partition had to cross a north one on a blocked layer.

The fix (``flow/steq_node/grt_pre.tcl``) gives global routing M8 as its
top layer with its capacity set to zero, so that M7 keeps its tracks over
the partitions and no signal is given M8, which stays for power;
``grt.tcl`` sets M7 back as the top layer for detailed routing. The probe
with that setting:

::

    M7         Vertical      1759558       1255762          28.63%
    M8         Horizontal    1848689             0          100.00%

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              851753        124842           14.66%             0 /  0 /  0
    M3             1094152        166892           15.25%             0 /  0 /  0
    M4              826130         99407           12.03%             0 /  0 /  0
    M5              819043         54560            6.66%             0 /  0 /  0
    M6              541510         43826            8.09%             0 /  0 /  0
    M7             1255762         36217            2.88%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          5388350        525744            9.76%             0 /  0 /  0

No guide used M8, and 47 M7 guides crossed ``u_part2``. The flow's own
global route of the same database with the hook (stage ``5_1_grt``, views
of the partition before its RTL change) then also ended without overflow:

::

    Total          5388350        526346            9.77%             0 /  0 /  0

Fourth run: the node from the frozen RTL
----------------------------------------

The node built again from its synthesis on the views of ``part_freeze``.
The tree left the partitions' registers and the top's within a picosecond:

::

    [INFO FLW-0952] partition branch on clk (arrival 35.8 ps, branch 218.3 ps), insertion 236.5 ps, top registers' mean 444.8 ps over 3880
    [INFO FLW-0955] 1 delay buffers before the register tree: top registers' mean 444.4 ps, partitions' registers 443.7 ps

Global routing, with M8 as its top layer, ended its 30 extra iterations
with 17 overflows, all on M6 and horizontal, and the stage stopped:

::

    M6              539169         43185            8.01%             1 /  0 / 17
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every overflowed cell had no capacity: short horizontal steps from the
centre channel into ``u_part3`` (x = 180.7 to 187 um, y = 188 and 204 um)
and into ``u_part2``, on nets from buffers in the strip to the pins of both
south partitions (``bist_last``, ``bist_data``, ``tap_wr_index[3]``,
``cfg_pwr_floor[9]``). Those pins stand beside the centre line on the south
partitions' north edges, so each net runs down over a north partition on
M7 or down the centre channel, and crosses to the other partition's pin
in the middle channel. A probe with 100 extra iterations went down only
slowly (32, 30 and 28 overflowed cells after 10, 20 and 30). With the
layer adjustment on M2 to M7 at 0.15 in place of 0.25 (and 0.10), a probe
ended without overflow after two extra iterations, using at most 12.8% of
any layer:

::

    M2              984025        115175           11.70%             0 /  0 /  0
    M3             1192517        152789           12.81%             0 /  0 /  0
    M4              923965         98070           10.61%             0 /  0 /  0
    M5              912853         52348            5.73%             0 /  0 /  0
    M6              610710         40018            6.55%             0 /  0 /  0
    M7             1334232         38255            2.87%             0 /  0 /  0
    Total          5958302        496655            8.34%             0 /  0 /  0

``grt_pre.tcl`` now sets 0.15. The narrow middle and centre channels carry
every bus of the south partitions, which is the floorplan's weak point: the
pins of all four partitions are on their north edges beside the centre.

With 0.15 the flow's global route of the node ended without overflow
(8.41% used, M3 the fullest at 13.2%). Repair on its parasitics took 67
setup endpoints to positive slack and put in 415 hold buffers; the flow's
report after it gave setup +14.9 ps (the ``path delay`` group of the TAP
read copy) and +53.7 ps on ``clk`` at the slow corner, and hold +10.0 ps at
the fast one.

Detailed routing on 12 threads brought the markers down in four passes
and then held one to the end of its 64:

::

    [INFO DRT-0199]   Number of violations = 6666.
    [INFO DRT-0199]   Number of violations = 790.
    [INFO DRT-0199]   Number of violations = 423.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.

    violation type: Short
        srcs: net:edge_err_valid\[0\] inst:u_part2
        bbox = (171.0610, 195.0720) - (171.3120, 195.1040) on Layer M6

The last marker is an M6 wire of the net ``edge_err_valid[0]`` that
reaches 0.25 um into ``u_part2``'s obstruction at its east edge, beside
the centre channel. Its fix is an ECO on the routed database (the net's
wire destroyed and routed again with the partition's edge kept clear), not
done in this run.
