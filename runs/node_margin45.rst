Setup margin at the partition inputs (run t1)
=============================================

Run ``clean2`` left flat timing (``scripts/flat_timing.sh``) 3.5 ps short
of setup at SS in func and mbist, on one path that the node's sign-off met
against the partition's view. Run ``t1`` rebuilt the node from synthesis
with a larger setup margin at the partition clock pins in the node's flow
constraints, on ``clean2``'s partition, at 5 threads beside a clean run.

The path, two ways
------------------

Flat timing of ``clean2`` (func, SS), from the port to the partition's
scan register, through three of the partition's own hold buffers::

   45.3  950.9 v wire6249/Y (BUFx16f_ASAP7_75t_R)
  133.1 1084.0 v wire6248/Y (BUFx16f_ASAP7_75t_R)
   90.1 1174.1 v u_part1/hold16071/Y (BUFx2_ASAP7_75t_R)
   41.1 1215.2 v u_part1/hold15061/Y (BUFx2_ASAP7_75t_R)
   48.1 1263.3 v u_part1/hold13728/Y (BUFx2_ASAP7_75t_R)
    4.5 1267.9 v u_part1/sample_data_q[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         -3.5   slack (VIOLATED)

The node against the partition's SS view, in a session with sign-off's
netlist, parasitics and constraints of the same run::

   Cap   Slew  Delay   Time   Description
  17.3   24.6  133.1 1084.0 v wire6248/Y (BUFx16f_ASAP7_75t_R)
         97.3   30.7 1114.7 v u_part1/scan_in[0] (steq_part)
         67.7   14.5 1114.2 ^ u_part1/clk (steq_part)
                69.1 1153.3   library setup time
                       38.6   slack (MET)

The two differ by 42 ps. The view gives ``scan_in[0]`` one setup value
(-69.1 ps falling, a scalar), written in a session where a BUFx4 drives the
pin with no wire. Here the pin sees 97 ps of slew at the end of 93 um of
channel wire from ``wire6248``, and the first hold buffer behind it takes
90 ps. The 5% derates that the view leaves out (``runs/views_hold.rst``)
add about 18 ps more on the partition's 154 ps from the pin to the register
and its 199 ps of clock tree. The node's flow gave the views 25 ps
(``flow/sdc/steq_node_flow.sdc``), which covered the derates but not the
slew.

The 672 data inputs of the four partitions in that session, by slew at SS:

.. list-table::
   :header-rows: 1

   * - slew at the pin
     - pins
     - least setup slack against the view
   * - under 50 ps
     - 440
     - 70.8 ps
   * - 50 to 80 ps
     - 114
     - 35.5 ps (``u_part1/cfg_pwr_floor[21]``)
   * - 80 to 100 ps
     - 85
     - 38.6 ps (``u_part1/scan_in[0]``)
   * - 100 to 120 ps
     - 28
     - 57.5 ps
   * - 120 to 150 ps
     - 5
     - 200.5 ps

Change
------

The node's flow constraints give the partition clock pins 75 ps of setup
uncertainty in place of 55: the clock's 30 ps and 45 ps for the views
(derates and slew). Sign-off's constraints are unchanged, and the hand-off
view of the node removes those pin margins as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean2`` (55 ps)
     - ``t1`` (75 ps)
   * - worst setup under the flow constraints before the ECO
     - -11.9 ps, 8 endpoints
     - -51.6 ps (``scan_out[7]``), 7 endpoints
   * - ECO
     - 5 cells sized, 347 hold buffers
     - 30 cells sized (22 threshold swaps, 8 up), 387 hold buffers;
       0 markers after routing
   * - node sign-off setup, SS
     - +19.7 ps
     - +43.2 ps
   * - node sign-off hold, FF
     - +0.3 ps
     - +6.7 ps
   * - flat setup, SS (func, mbist)
     - -3.5 ps
     - +15.0 ps, the partition's own worst path
   * - flat hold, SS and FF
     - +0.3 ps
     - +7.0 and +6.7 ps

The figures for ``t1`` come from ``signoff run --only
slack,electrical,clocks,routing`` (19 electrical items, 63 slack items, 24
clock items and 6 routing items pass) and ``scripts/flat_timing.sh`` on that
run's netlist and parasitics with ``clean2``'s partition. A second run,
``--only drc,lvs,power,ir``, passed drc (260 of 1,296 windows) and lvs. Its
power (20.7 mW) and drop figures do not count: that folder held no sign-off
run of the partition, so sign-off took the partitions' power from the view's
Liberty alone, as its note says, and ``VDD_SW`` read 0.00%. The change went
into the flow at commit ``790a750``, ahead of the clean run that the README
reports.
