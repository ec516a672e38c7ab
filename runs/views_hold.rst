Partition views and hold at the partition inputs
================================================

Flat timing on the routed node of run ``node_grid`` missed hold by 11.2 ps
at FF from the node's sample boundary registers into the partitions' sample
registers, while the node's own sign-off, which times each partition by its
view, met those paths. We took one of them apart,
``edge_sample_data[84]`` to ``u_part3/sample_data_q[12]``.

Where the two differ
--------------------

Flat timing (``scripts/flat_timing.sh``, func, FF)::

   46.0  152.2 ^ clkbuf_partitions_north/Y (BUFx12_ASAP7_75t_L)
   56.6  208.8 ^ u_part3/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   ...
    1.1  319.0 ^ u_part3/sample_data_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  10.0  329.0   clock uncertainty
   4.8  333.9   library hold time
        -11.2   slack (VIOLATED)

The node against the FF view of the partition (``sta``, same netlist and
parasitics)::

  165.2  165.2   clock network delay (propagated)
   10.0  175.2   clock uncertainty
        175.2 ^ u_part3/clk (steq_part)
   92.6  267.8   library hold time
          3.7   slack (MET)

The view's hold requirement of 92.6 ps is exactly what the partition's own
session gives with the derates taken out: capture clock 141.6 ps, data
53.8 ps and a hold time of 4.8 ps. With the 5% derates the same session
reads 148.7 and 51.1 ps, 10.6 ps more. Writing the view with and without
``set_timing_derate`` gave identical files, so ``write_timing_model`` leaves
the derates out. The rest comes from the clock port, which the views script
leaves undriven so that no driver's delay enters the arcs
(``signoff help levels``). Its slew is then zero, where the node's branch
gives the partitions' clock pins about 50 ps at FF. A view written with
40 ps on the port read 96.9 ps in place of 92.6. Sign-off's extraction was
not a cause: its three corner SPEF files of the partition equal the flow's
own 6_final.spef but for the date line, and a view from either is the
same.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - FF view of ``part_freeze``, ``sample_data[12]``
     - hold (fall)
     - clock-tree arcs (min, max)
   * - as written for ``node_grid``
     - 92.6 ps
     - 129.0, 185.2 ps
   * - without the derates in the session
     - 92.6 ps
     - 129.0, 185.2 ps
   * - 40 ps of slew on ``clk``
     - 96.9 ps
     - 133.3, 189.5 ps

Fix
---

- The views script gives the clock port the slew that the node's partition
  branch gives each clock pin in ``node_grid``: 70 ps at SS, 56 ps at TT
  and 50 ps at FF (the sign-off reports read 69.5 to 71.2, 55.4 to 57.5 and
  48.4 to 50.6 ps, and ``u_part2`` 86.8 and 68.0 ps, review finding L14).
- The node's implementation SDC gives the partitions' clock pins 25 ps of
  hold uncertainty, the clock's 10 ps and 15 ps for the derates that the
  views lack and the 4 to 6 ps that flat timing reads a block's own hold
  worse. A test on the ``node_grid`` netlist showed that a pin's uncertainty
  replaces the clock's at checks captured behind that pin and leaves paths
  launched from it alone (``u_part3/sample_data[12]``: +3.7 ps, then
  -1.3 ps with 15 ps on the pin; the worst hold launched from ``u_part3``
  stayed at 36.4 ps). It replaces the setup uncertainty too, so the same
  line keeps 30 ps for setup (finding L7). Sign-off's modes do not read
  this SDC.

The result on the rebuilt node is in ``node_closure.rst``.

XOR and XNOR arcs at FF
-----------------------

With the slow and the fast Liberty loaded in one session, OpenSTA had
reported the fast corner's XOR and XNOR arcs missing from the slow views
(``STA-1111``), so fast hold through those cells was in doubt. Sign-off
loads one corner a session. A session that does the same (``openroad``, the
FF Liberty files only, the routed ``part_freeze`` database, its FF
extraction and the func constraints) found 6,529 XOR and XNOR cells, every
output with a minimum arrival, and printed no ``STA-1111``. No sign-off
timing log of either level at FF, in any mode, holds that message (run
``part_signoff_freeze`` and ``node_grid``). The probe was a dozen lines of
Tcl run by hand and is not kept.
