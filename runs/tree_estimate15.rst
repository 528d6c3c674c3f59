Tree estimate and worst paths of release 1.4
============================================

The clock tree stage of the release 1.4 run of 0d7444c reports a mean ``clk``
arrival at slow of 1.837 ns, and sign-off of the same run reports 1.720 ns
(``clock_arrival_clk_func_slow_1p08V_125C_ns`` in ``report.json``). The
stage's figure rests on placement estimates of the wires, so it is an
estimate. This record traces the 0.117 ns between the two and reads the
worst setup paths at slow from sign-off's reports of both revisions. Every
figure below comes from the release 1.4 run of 0d7444c, read from its clone.

.. code-block:: text

   clock tree: clk reaches 4934 registers at slow from 1.701 to 2.017 ns, mean 1.837 ns
   "clock_arrival_clk_func_slow_1p08V_125C_ns": 1.719988487839481

Method
------

Each saved stage was opened as ``flow/open.tcl`` opens it (both corners,
``flow/repair.sdc``, wire models at the slow scale of 1.12), with every clock
propagated. At the ``CLK`` pin of each ``clk`` register the rising arrival at
slow was read twice, latest and earliest, first without derate and then with
the 0.95 and 1.05 derates of ``flow/func.sdc``. Sign-off's own mean
(``::clock_arrival::measure`` of ``/opt/signoff/sdc.tcl``) was read in the same
session. Sign-off's slow SPEF was read into the slow corner as it stands,
because its ``C_UNIT`` already carries the 1.12 scale. No flow file and no
database changed, and sign-off was not run again.

Mean arrival by stage
---------------------

The stage's set of registers (``all_registers -clock clk``, pins named
``CLK``) and sign-off's set of tree sinks are the same 4,934 pins at every
stage. Neither counts the nine SRAM clock pins, because the stage keeps only
pins named ``CLK`` and sign-off skips macro masters.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - derate
     - ``clk`` mean at slow
     - range
   * - ``4_1_clock_tree``
     - placement estimate
     - none
     - 1.8369 ns
     - 1.701 to 2.017 ns
   * - ``4_2_repair``
     - placement estimate
     - none
     - 1.8277 ns
     - 1.695 to 1.995 ns
   * - ``5_1_global_route`` to ``6_final``
     - placement estimate
     - none
     - 1.8370 ns
     - 1.701 to 2.020 ns
   * - ``5_6_route_repair``
     - the flow's own SPEF at 1.12
     - none
     - 1.7199 ns
     - 1.519 to 1.894 ns
   * - ``6_final``
     - sign-off's slow SPEF
     - none
     - 1.7200 ns
     - 1.519 to 1.894 ns
   * - ``6_final``
     - sign-off's slow SPEF
     - 0.95 and 1.05, midpoint
     - 1.7200 ns
     - 1.519 to 1.894 ns

With the derates, the latest arrivals alone average 1.8060 ns and the
earliest alone 1.6340 ns.

Causes
------

.. list-table::
   :header-rows: 1

   * - cause
     - measured between
     - change of the mean
   * - wire model: placement estimate against extracted wires
     - ``6_final`` estimate and ``6_final`` on sign-off's SPEF
     - -0.1170 ns
   * - later stages changing the tree
     - ``4_1`` and ``6_final``, both on the estimate
     - +0.0001 ns
   * - OCV derate and slew
     - ``6_final`` on sign-off's SPEF, without and with derates
     - 0.0000 ns
   * - register set
     - stage set against sign-off set
     - 0 (same 4,934 pins)
   * - macro clock pins
     - both sets
     - 0 (counted by neither)

The whole difference is the wire model. On the estimate, a register's clock
path averages 1.5837 ns of cell delay and 0.2533 ns of wire delay. On
sign-off's SPEF it averages 1.5589 ns and 0.1611 ns, so the extracted wires
take 0.0922 ns off the wire delay, and their lighter load takes another
0.0248 ns off the cells. The shift is not uniform. Per register it runs from
-0.235 to +0.068 ns (standard deviation 0.055 ns). The lanes move most
(``g_lane[1]`` by -0.197 ns and ``u_cr_lane`` by -0.189 ns on average) and
``u_position`` least (-0.093 ns). The spread of the tree therefore widens
from 0.319 ns on the estimate to 0.374 ns extracted, which is sign-off's
``clock_skew_ns``.

No tree cell was added, removed or resized after ``4_1_clock_tree``. All
1,386 cells of the tree (1,251 buffers and 135 gates) keep their masters.
Five of them were moved in ``4_2_repair`` (-0.009 ns), 11 in
``5_1_global_route`` (+0.009 ns), 7 in ``5_4_route_repair`` and 1 in
``5_7_setup_repair``.

The derate changes nothing, because sign-off takes each register's latency
midway between its earliest and latest arrival, and the flow's derates are
symmetric about 1. Without derate the earliest and latest arrivals are equal,
so slew makes no difference either.

The flow can give sign-off's figure before sign-off. The last route repair
SPEF (``5_6_route_repair.spef``), read at the slow scale on its own database,
gives 1.7199 ns. Until the tree stage reports on extracted wires, you should
read its mean as an estimate that runs about 0.12 ns high.

Worst setup paths at slow
-------------------------

The five worst setup paths of the ``clk`` group in ``func`` mode at slow
(``timing/func/slow_1p08V_125C/setup.rpt``) all run from the window's stage
3 row registers to its tap registers. The launch clock comes through copy 1 of
``u_window/u_stage3_gate`` and the capture clock through a copy of
``u_window/u_output_gate``. Launch and capture are the derated clock arrivals
at the ``CLK`` pins, and skew is capture less launch, where a negative skew
hurts. The data path runs from the launch clock pin to the ``D`` pin. The
budget is the period (7.142 ns) less the uncertainty (0.21 ns) and the
library setup time of the endpoint.

.. list-table:: Base revision (``build/signoff/riverain_ilu``)
   :header-rows: 1

   * - startpoint
     - endpoint
     - capture gate copy
     - launch
     - capture
     - skew
     - data path
     - budget
     - slack
     - slack at zero skew
   * - ``stage3_row[15]``
     - ``luma_taps[47]``
     - 4
     - 1.8513
     - 1.7116
     - -0.1397
     - 6.3640
     - 6.6053
     - 0.1016
     - 0.2413
   * - ``stage3_row[18]``
     - ``luma_taps[11]``
     - 3
     - 1.8521
     - 1.5723
     - -0.2798
     - 6.0987
     - 6.5562
     - 0.1777
     - 0.4575
   * - ``stage3_row[18]``
     - ``luma_taps[83]``
     - 4
     - 1.8521
     - 1.7085
     - -0.1436
     - 6.1994
     - 6.5279
     - 0.1849
     - 0.3285
   * - ``stage3_row[18]``
     - ``luma_taps[137]``
     - 3
     - 1.8521
     - 1.5845
     - -0.2676
     - 6.1270
     - 6.5845
     - 0.1898
     - 0.4574
   * - ``stage3_row[15]``
     - ``luma_taps[98]``
     - 6
     - 1.8513
     - 1.5687
     - -0.2826
     - 6.0527
     - 6.5275
     - 0.1922
     - 0.4748

.. list-table:: Outdoor revision (``build/signoff/riverain_ilu_eco``)
   :header-rows: 1

   * - startpoint
     - endpoint
     - capture gate copy
     - launch
     - capture
     - skew
     - data path
     - budget
     - slack
     - slack at zero skew
   * - ``stage3_row[15]``
     - ``luma_taps[47]``
     - 4
     - 1.8603
     - 1.7126
     - -0.1477
     - 6.3212
     - 6.6052
     - 0.1363
     - 0.2840
   * - ``stage3_row[15]``
     - ``luma_taps[98]``
     - 6
     - 1.8603
     - 1.5684
     - -0.2919
     - 6.0687
     - 6.5251
     - 0.1646
     - 0.4565
   * - ``stage3_row[15]``
     - ``luma_taps[50]``
     - 4
     - 1.8603
     - 1.7051
     - -0.1552
     - 6.1649
     - 6.5246
     - 0.2044
     - 0.3596
   * - ``stage3_row[18]``
     - ``luma_taps[56]``
     - 4
     - 1.8612
     - 1.7041
     - -0.1571
     - 6.1751
     - 6.5389
     - 0.2066
     - 0.3637
   * - ``stage3_row[15]``
     - ``luma_taps[11]``
     - 3
     - 1.8603
     - 1.5808
     - -0.2795
     - 6.0664
     - 6.5588
     - 0.2129
     - 0.4924

All times are in ns, and every register is in ``u_window``.

The data path sets the figure. On the worst path it takes 6.364 ns of a
6.605 ns budget, which leaves 0.241 ns at zero skew (0.284 ns in the outdoor
revision, whose data path is 0.043 ns shorter). Skew then takes 0.14 ns, and
on this path it comes from OCV, not from the tree. Without derate the
capture clock arrives 0.039 ns after the launch clock (1.8017 against
1.7631 ns on sign-off's SPEF), which helps. The two clock paths part at the
``clk`` port (launch through ``clkbuf_clk_pin_3``, capture through
``clkbuf_clk_pin_2``), so the 5% derate applies to their whole length and
reconvergence pessimism removal credits nothing:

.. code-block:: text

                              0.0000    8.6436   clock reconvergence pessimism
                                        0.1016   slack (MET)

That costs 0.178 ns on the worst path of the base revision and 0.179 ns in
the outdoor revision. On the paths that
capture through copies 3 and 6, the tree itself adds 0.10 to 0.12 ns of skew
that hurts, on top of about 0.17 ns of OCV.

Not measured
------------

Only the slow corner was measured, in ``func`` mode, and only the setup
reports were read. Hold paths, the typical and fast corners and ``shift`` mode
were not examined. The tree of ``4_1_clock_tree`` alone was never routed, so
the wire model and the later stages are separated only in that order. Because
the later stages move the mean by 0.0001 ns, the order does not matter here.
Why the placement estimate overstates the clock wire delay (layer, length or
resistance per unit length) was not traced net by net.

The four-lane derivative
------------------------

The same measurement was made on the first four-lane build that reached
sign-off (trial build in a clone of c31d978 with the RTL of 793140f, run
record *Four-lane derivative*). The tree stage estimated 1.923 ns and
sign-off gave 1.774 ns, so the estimate reads 0.149 ns high. Again the
register sets are the same (6,632 pins), the later stages move the mean by
0.0003 ns, and the derates cancel. The whole difference is the wire model.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - cell delay
     - wire delay
     - ``clk`` mean at slow
     - range
   * - ``4_1_clock_tree``
     - placement estimate
     - 1.6498 ns
     - 0.2734 ns
     - 1.9232 ns
     - 1.755 to 2.118 ns
   * - ``6_final``
     - placement estimate
     - 1.6500 ns
     - 0.2734 ns
     - 1.9235 ns
     - 1.755 to 2.118 ns
   * - ``6_final``
     - sign-off's slow SPEF
     - 1.6129 ns
     - 0.1610 ns
     - 1.7740 ns
     - 1.505 to 2.083 ns

The five worst setup paths at slow run from the window's stage 3 row
registers to its tap registers, as on the released block, but here the
skew takes more. The worst (``stage3_row[13]`` to ``luma_taps[11]``,
launched through copy 2 of the stage 3 gate and captured through copy 7
of the output gate) launches at 1.9882 ns and captures at 1.6525 ns, a
skew of -0.336 ns, with a data path of 5.994 ns in a budget of 6.448 ns,
so it would keep 0.454 ns at zero skew. The second captures 0.611 ns
early. On the derivative the tree therefore sets the figure as much as
the data path does, since the stage 3 registers sit behind gate copies
far from the tap registers' copies.
