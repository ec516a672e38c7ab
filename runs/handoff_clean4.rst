Hand-off reports of run clean4
==============================

``make views`` ran as the last step of ``make signoff`` in run ``clean4``
(commit ``790a750``) and wrote the 49 hand-off files with ``VIEWS PASS``
between 10:57 and 11:03 UTC. This record covers the reports it left in
``build/handoff/reports``. They are made from the final databases of both
levels after their ECOs, with sign-off's parasitics and the constraints as
sign-off read them. The partition's three views (``steq_part.lef``,
``steq_part_ss.lib`` and ``steq_part_ff.lib``) equal the ones in
``build/flow/views`` that the node was built on. In ``run_times.txt`` flat
timing is the longest step at 145 s, and no other step took more than 27 s.

Timing
------

Each level is timed alone in every mode at SS and FF, the node against the
partition's view of the same corner (``summary.txt``)::

    level      mode   corner     setup      hold
    steq_node  func   FF         245.9       6.7
    steq_node  func   SS          43.2       7.0
    steq_node  mbist  FF         245.9       6.7
    steq_node  mbist  SS          43.2       7.0
    steq_node  shift  FF        3898.8       6.7
    steq_node  shift  SS        3820.5       7.0
    steq_part  func   FF         163.7       8.3
    steq_part  func   SS          15.0      23.8
    steq_part  mbist  FF         163.7       8.3
    steq_part  mbist  SS          15.0      23.8
    steq_part  shift  FF        4693.2       8.3
    steq_part  shift  SS        4552.0      23.8

Total negative slack is 0.0 ps in all twelve sessions, and func and mbist
read the same at both levels. Every figure equals sign-off's for the same
level, mode and corner in ``report.json`` of the same run.

The node's worst setup path at SS runs from a sample boundary register to
the sequencer's period counter. It crosses three wire buffers (236 ps), and
the launching register's clock network delay is 98 ps longer than the
capturing register's (``steq_node_func_SS.rpt``)::

    Startpoint: sample_first_q[0]$_DFF_P_
    Endpoint: u_seq.period[5]$_SDFFE_PP0P_
     455.30  455.30   clock network delay (propagated)
      38.03  642.11 v wire6348/Y (BUFx16f_ASAP7_75t_R)
     119.36  761.47 v wire6347/Y (BUFx16f_ASAP7_75t_R)
      78.97  840.44 v wire6346/Y (BUFx16f_ASAP7_75t_R)
            1231.05   data arrival time
     357.32 1298.32   clock network delay (propagated)
              43.19   slack (MET)

The partition's worst setup path at SS is 26 cells of a lane's update logic
(``steq_part_func_SS.rpt``)::

    Startpoint: g_lane[0].u_lane.ei_0[13]$_DFF_P_
    Endpoint: g_lane[0].u_lane.update_b_high_1[24]$_DFF_P_
     250.50  250.50   clock network delay (propagated)
      82.77  333.27 v g_lane[0].u_lane.ei_0[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            1104.76   data arrival time
     224.16 1165.16   clock network delay (propagated)
              15.03   slack (MET)

At FF the worst hold of both levels is an input port to its first register,
with the minimum input delay of 0 ps (``steq_node_func_FF.rpt`` and
``steq_part_func_FF.rpt``)::

    Startpoint: err_in_data[4] (input port clocked by clk)
    Endpoint: u_link.in_data[4]$_DFF_P_
      17.54  277.14 v wire3875/Y (BUFx12f_ASAP7_75t_R)
      25.05  302.19 v u_link.in_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
               6.65   slack (MET)

    Startpoint: cfg_pwr_shift[3] (input port clocked by clk)
    Endpoint: pwr_shift_q[3]$_DFF_P_
      20.02  174.15 v input81/Y (BUFx2_ASAP7_75t_L)
       0.11  174.27 v pwr_shift_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
               8.29   slack (MET)

The reports give the port budgets as applied. Each port's delay counts from
the clock at a reference register of the layout, a different one at each
corner::

    direction port                   bits  clock      max      min  reference
    input     err_in_data              32  clk      423.0      0.0  u_comb.g_entry[26].entry_data_q[37]$_DFFE_PP_/CLK
    input     psum_in_data             48  clk      471.0      0.0  u_comb.g_entry[26].entry_data_q[37]$_DFFE_PP_/CLK
    input     sample_data              96  clk      376.0      0.0  u_comb.g_entry[26].entry_data_q[37]$_DFFE_PP_/CLK
    input     scan_in                  18  clk      376.4      0.0  u_comb.g_entry[26].entry_data_q[37]$_DFFE_PP_/CLK

.. list-table:: Port budgets (ps), minimum 0 on every port
   :header-rows: 1

   * - level and modes
     - ports
     - max
   * - ``steq_node``, func and mbist
     - ``err_in_*``, ``err_out_*``
     - 423.0
   * -
     - ``psum_in_*``, ``psum_out_*``
     - 471.0
   * -
     - ``sample_*``
     - 376.0
   * -
     - ``scan_en``, ``scan_in``, ``test_mode``, ``pwr_req``, ``scan_out``
     - 376.4
   * - ``steq_node``, shift
     - every ``clk`` port
     - 4,000.0
   * - ``steq_node``, every mode
     - ``tdi``, ``tms``, ``tdo`` (``tck``)
     - 16,000.0
   * - ``steq_part``, func and mbist
     - every port
     - 470.5
   * - ``steq_part``, shift
     - every port
     - 5,000.0

.. list-table:: Reference registers, late arrival of the rising clock (ps)
   :header-rows: 1

   * - level and clock
     - SS
     - FF
   * - ``steq_node``, ``clk``
     - 420.7 (``u_comb.g_entry[26].entry_data_q[37]``)
     - 286.2 (``u_comb.mid_data[42]``)
   * - ``steq_node``, ``tck``
     - 75.5 (``u_tap.read_copy[31]``)
     - 44.4 (``u_tap.state[8]``)
   * - ``steq_part``, ``clk``
     - 251.4 (``u_front.u_fft.u_bf2i_1.line_im[0][0]``)
     - 150.7 (``u_front.u_fft.u_bf2i_1.line_im[20][5]``)

Every report lists the drivers that carry no parasitics. Besides the
clock-tree dummy loads (338 in the node, 525 in the partition) these are
one ``TIELOx1`` in the node and ten in the partition (pin ``L``).

Flat timing
-----------

``flat_timing.txt`` times the node with the partitions' netlists and
parasitics in place of their views::

    FLAT func SS setup 15.0 ps tns 0.0 ps hold 7.0 ps tns 0.0 ps
    FLAT func FF setup 226.5 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    FLAT shift SS setup 3820.5 ps tns 0.0 ps hold 7.0 ps tns 0.0 ps
    FLAT shift FF setup 3898.8 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    FLAT mbist SS setup 15.0 ps tns 0.0 ps hold 7.0 ps tns 0.0 ps
    FLAT mbist FF setup 226.5 ps tns 0.0 ps hold 6.7 ps tns 0.0 ps
    flat_timing: PASS, 3 modes at SS and FF

Setup at SS equals the partition's own worst (15.0 ps), and hold at both
corners equals the node's (7.0 and 6.7 ps).

Static drop
-----------

``ir_drop.txt`` takes each level's worst drop from its sign-off analysis,
adds the partition's to the top's at the partition instances, and scales
the sum to 1.25 times the workload's power against the specification's
3.0% (2.4% at the workload's power). The partition's ``VDD`` is the node's
``VDD_SW``, so the partition adds nothing to the top's ``VDD``::

    Each level alone
      level      rail     power mW  worst mV      %  worst instance
      steq_node  VDD          20.7     11.29   1.61  clkbuf_2_2_0_clk
      steq_node  VDD_SW      201.0     12.63   1.80  u_part0
      steq_node  VSS         222.0     17.95   2.56  u_part1
      steq_part  VDD          50.3      2.33   0.33  u_norm.u_power.u_macro
      steq_part  VSS          50.3      2.60   0.37  clkbuf_leaf_470_clk

    Top and partitions added
      rail     top mV  part mV  total mV      %  % x1.25  verdict  worst instance
      VDD       11.29     0.00     11.29   1.61     2.02  within   clkbuf_2_2_0_clk
      VDD_SW    12.63     2.33     14.96   2.14     2.67  within   u_part0/u_norm.u_power.u_macro
      VSS       17.95     2.60     20.55   2.94     3.67  over     u_part1/clkbuf_leaf_470_clk

The ``VSS`` line reads "over" because its top share is sign-off's figure of
2.56%, which holds the analysis's single load point at the middle of each
partition (the ``steq_node:ir`` row of ``signoff/pending`` and
``runs/ir_layers.rst``). The project's own check of the top,
``scripts/top_drop.sh``, spreads each partition's current over its 416
landings and read this in the same run::

    TOP DROP VDD     10.67 mV  1.52% (within 1.9%) at (178.470, 248.130) um, clkbuf_2_2_0_clk, current 29.6 mA
    TOP DROP VDD_SW   8.44 mV  1.21% (within 1.9%) at (11.744, 298.209) um, landing 15 of u_part2 (VDD, VDD_SW), current 287.5 mA
    TOP DROP VSS      7.83 mV  1.12% (within 1.9%) at (178.632, 199.260) um, clkbuf_3_3_0_clk, current 317.1 mA

With those top figures in place of sign-off's, the sums come out as below.
They were computed by hand from the lines above and not run. The ``VSS``
sum adds the partition's worst to a top worst at a clock buffer outside the
partitions, so it is on the safe side.

.. list-table:: Computed from ``scripts/top_drop.sh`` and the partition's sign-off, run ``clean4``
   :header-rows: 1

   * - rail
     - top
     - partition
     - total
     - at the workload
     - at 1.25 times
   * - ``VDD``
     - 10.67 mV
     - 0
     - 10.67 mV
     - 1.52%
     - 1.91%
   * - ``VDD_SW``
     - 8.44 mV
     - 2.33 mV
     - 10.77 mV
     - 1.54%
     - 1.92%
   * - ``VSS``
     - 7.83 mV
     - 2.60 mV
     - 10.43 mV
     - 1.49%
     - 1.86%

Power (222.0 mW for the node, 50.3 mW for each partition) and every drop
figure here rest on the fakerams' typical-only views, so they are
estimates. The report says so in its own words::

    The SRAMs' power rests on the fakerams' typical-only views, so every figure is an estimate.

Left open: the node's ``VSS`` drop in sign-off, which stays a ``tool:`` row
in ``signoff/pending``.
