Clock trees of release 1.4
==========================

Release 1.3 left the mean ``clk`` arrival at slow 0.082 ns over the release
target of 2.0 ns (2.082 ns at sign-off). The window domain's 864 registers
ran from the west column to x = 1,638 um behind one gate at the centre of
that span, and release 1.2's trials had changed the tree above and below
that gate but never the gate. Release 1.4 copies the gate by region
(``flow/gate_clones.tcl``) and builds the rest of the tree by region too.
The plan gives the rules (section *Clock trees*).

Every trial below ran ``flow/clock_tree.tcl`` on release 1.3's placed
database (``3_2_detail_place`` of the release 1.3 clone), and was judged by
the stage's own arrival report after legalization and by ``make
tree-report`` (placement estimates, no OCV). The power is an estimate: the
wires are placement estimates and the activity is that of release 1.3's
sign-off run, with each copy given its gate's activity.

Deepest paths of release 1.3
----------------------------

``make tree-report`` now prints the deepest unpadded path: of the registers
whose clock path holds the fewest delay buffers, the one whose clock arrives
last. On release 1.3's tree that path did not run through the window gate.
It ran from the pin 1,500 um to a trunk buffer at x = 294 um, which the
trunk's grouping by count had given roots from both sides of the SRAMs, and
650 um back east to a capture gate:

.. code-block:: text

   tree report: slow deepest clkbuf_clk_pin_0          sg13g2_buf_16  1323 1327 0.169
   tree report: slow deepest clkbuf_repeat_32          sg13g2_buf_16  1066 1202 0.397
   tree report: slow deepest clkbuf_repeat_10          sg13g2_buf_16   807 1130 0.554
   tree report: slow deepest clkbuf_repeat_29          sg13g2_buf_16   667  953 0.709
   tree report: slow deepest clkbuf_trunk_0_0          sg13g2_buf_16   294  828 0.946
   tree report: slow deepest clkbuf_repeat_12          sg13g2_buf_16   667 1002 1.238
   tree report: slow deepest clkbuf_g_luma_4_..._input sg13g2_buf_4    942 1179 1.457
   tree report: slow deepest g_luma\[4\]..._gate/u_cell sg13g2_slgcp_1  944 1187 1.677
   tree report: slow deepest clkbuf_g_luma_4_..._gate  sg13g2_buf_16   947 1179 1.841
   tree report: slow deepest clkbuf_g_luma_4_..._0_3   sg13g2_buf_4   1024 1183 2.046
   tree report: slow deepest g_luma[4].u_luma_buf/read_data[28]$_DFF_P_/CLK      2.050 (0 delay buffers above)

The window domain's own deepest path (``TREE_DOMAIN=u_window/u_window_gate/u_cell``)
ran through the gate at (900, 627) um and out to the west column over a
level, a repeater and another level:

.. code-block:: text

   tree report: slow deepest clkbuf_clk_pin_0                    sg13g2_buf_16  1323 1327 0.169
   tree report: slow deepest delaybuf_391, delaybuf_392          sg13g2_buf_2                0.582
   tree report: slow deepest clkbuf_repeat_9                     sg13g2_buf_16  1115  847 0.710
   tree report: slow deepest u_window/u_window_gate/u_cell       sg13g2_slgcp_1  900  627 0.970
   tree report: slow deepest clkbuf_u_window_..._gate            sg13g2_buf_16   910  627 1.152
   tree report: slow deepest clkbuf_u_window_..._2_0             sg13g2_buf_16   430  597 1.417
   tree report: slow deepest clkbuf_repeat_20                    sg13g2_buf_16   228  798 1.668
   tree report: slow deepest clkbuf_u_window_..._1_2             sg13g2_buf_16    26  998 1.859
   tree report: slow deepest clkbuf_u_window_..._0_32            sg13g2_buf_2     27  737 2.084
   tree report: slow deepest u_window/luma_window[0][79]$_DFF_P_/CLK                           2.085 (2 delay buffers above)

Both paths carry wire that runs past its target and back, and halving a
long wire until each half fitted put three repeaters where two serve.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - span
     - gates
     - domain roots
     - ``clk`` mean at slow
   * - release 1.3
     - one gate a domain, trunk by count, repeaters by halving
     -
     - 54
     - 64
     - 2.153 ns
   * - A, B, C
     - copies of groups of equal count, trunk unchanged
     - 1,200, 600, 900 um
     - 115, 318, 205
     - 116, 319, 206 (two trunk levels)
     - 2.607, 2.530, 2.539 ns
   * - D, E
     - copies by region, ungated groups and trunk by region, repeater chains
     - 1,200, 900 um
     - 74, 93
     - 78, 100
     - 2.337, 1.983 ns
   * - F, G, H, I
     - D with a centre on a macro moved to its edge
     - 600, 750, 900, 1,200 um
     - 135, 105, 93, 74
     - 146, 112, 100, 78
     - 1.865, 1.923, 1.974, 2.005 ns
   * - J
     - F with at most eight pin buffers
     - 600 um
     - 135
     - 146
     - 1.837 ns
   * - K
     - J with the keep-out treated as a macro (the release)
     - 600 um
     - 135
     - 146
     - 1.837 ns

Trials A to C cut each gate's registers into groups of equal count. That
gave groups that still spread over the die where a few registers stood
apart, 116 to 319 roots, and a second trunk level, so every path grew. From
trial D the registers are cut at the middle of their box, the ungated
registers and the trunk's roots the same way, and a long wire gets one chain
of evenly spaced repeaters. In trial D with a span of 1,200 um, one copy's
root went to the load nearest its group's centre, which fell on an SRAM,
and that load stood at the west edge, 660 um from the middle of its loads:

.. code-block:: text

   tree report: slow deepest u_window/u_window_gate/u_cell_copy_3         sg13g2_slgcp_1   28 1055 1.161
   tree report: slow deepest clkbuf_u_window_..._copy_3_gate              sg13g2_buf_16    30 1062 1.321
   tree report: slow deepest clkbuf_repeat_20                             sg13g2_buf_16   360 1130 1.502
   tree report: slow deepest clkbuf_u_window_..._copy_3_1_1               sg13g2_buf_16   689 1021 1.697

A centre on a macro now moves to the nearest point beyond its edge (trial
F on). Trial F drove 31 trunk buffers from 11 pin buffers, over the port's
fanout limit of eight, which sign-off's ``electrical`` would fail; trial J
caps them at eight. Trial K keeps tree cells off the southwest keep-out as
off a macro. No centre fell there, and the tree is trial J's.

The span of 600 um is the repeater step (plan, section *Clock trees*). The
number of copies of each gate and the groups follow from it. Trial K's
window domain, with its 16 copies (black squares) and the box of each
group, against the one gate of release 1.3:

.. image:: window_gate_copies.png

.. image:: window_gate_before.png

Deepest paths of the release tree
---------------------------------

Trial K's deepest unpadded path now runs straight from the pin to a copy of
a luma lane's gate, with no wire back:

.. code-block:: text

   tree report: slow deepest clkbuf_clk_pin_0                    sg13g2_buf_16  1323 1327 0.234
   tree report: slow deepest clkbuf_repeat_32                    sg13g2_buf_16  1117 1130 0.444
   tree report: slow deepest clkbuf_repeat_31                    sg13g2_buf_16   916  775 0.675
   tree report: slow deepest clkbuf_repeat_30                    sg13g2_buf_16   708  389 0.918
   tree report: slow deepest clkbuf_trunk_0_0                    sg13g2_buf_2    502   72 1.109
   tree report: slow deepest g_lane\[0\].u_luma_lane/u_stage4_gate/u_cell_copy_1  sg13g2_slgcp_1  498 79 1.273
   tree report: slow deepest clkbuf_g_lane_0_..._copy_1_gate     sg13g2_buf_8    500   76 1.417
   tree report: slow deepest clkbuf_g_lane_0_..._copy_1_1_1      sg13g2_buf_8    593   79 1.559
   tree report: slow deepest clkbuf_g_lane_0_..._copy_1_0_5      sg13g2_buf_4    492   94 1.760
   tree report: slow deepest g_lane[0].u_luma_lane/slope_product[3][2]$_DFF_P_/CLK              1.762 (0 delay buffers above)

The window domain's deepest path is three repeaters on the trunk, a copy
beside its registers and one level:

.. code-block:: text

   tree report: slow deepest clkbuf_clk_pin_0                    sg13g2_buf_16  1323 1327 0.234
   tree report: slow deepest delaybuf_195                        sg13g2_buf_2   1064 1142 0.467
   tree report: slow deepest clkbuf_repeat_27                    sg13g2_buf_16  1054 1138 0.599
   tree report: slow deepest clkbuf_repeat_26                    sg13g2_buf_16   695  930 0.828
   tree report: slow deepest clkbuf_repeat_25                    sg13g2_buf_16   518  775 0.988
   tree report: slow deepest clkbuf_trunk_0_1                    sg13g2_buf_16   249  544 1.210
   tree report: slow deepest u_window/u_window_gate/u_cell_copy_2  sg13g2_slgcp_1  335  480 1.442
   tree report: slow deepest clkbuf_u_window_..._copy_2_gate     sg13g2_buf_16   337  484 1.609
   tree report: slow deepest clkbuf_u_window_..._copy_2_0_5      sg13g2_buf_4    347  544 1.814
   tree report: slow deepest u_window/luma_window[0][2]$_DFF_P_/CLK                           1.816 (1 delay buffers above)

Figures before and after
------------------------

``make tree-report`` on release 1.3's tree database and on trial K's, both
on release 1.3's placement:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - trial K
   * - ``clk`` mean arrival, slow
     - 2.151 ns (1.999 to 2.330)
     - 1.836 ns (1.700 to 2.016)
   * - ``clk`` mean arrival, typical
     - 1.418 ns
     - 1.214 ns
   * - ``clk`` mean arrival, fast
     - 0.994 ns
     - 0.851 ns
   * - worst clock-pin slew, typical and slow
     - 96 and 151 ps
     - 95 and 149 ps
   * - worst slew at a tree input, slow
     - 351 ps (a delay buffer)
     - 281 ps (a repeater)
   * - clock gates
     - 54
     - 135
   * - tree buffers
     - 1,453
     - 1,251
   * - delay buffers among them
     - 400
     - 213

.. list-table:: Tree power at typical by buffer size (estimate)
   :header-rows: 1

   * - cell
     - release 1.3
     - trial K
   * - ``sg13g2_buf_16``
     - 140 cells, 5.03 mW
     - 111 cells, 3.85 mW
   * - ``sg13g2_buf_8``
     - 81 cells, 1.36 mW
     - 149 cells, 2.54 mW
   * - ``sg13g2_buf_4``
     - 493 cells, 5.31 mW
     - 512 cells, 5.67 mW
   * - ``sg13g2_buf_2``
     - 739 cells, 3.43 mW
     - 479 cells, 2.44 mW
   * - tree buffers
     - 15.13 mW
     - 14.50 mW
   * - clock gates
     - 0.34 mW
     - 0.80 mW
   * - block
     - 103.52 mW
     - 103.38 mW

The shorter deepest path needs half the delay buffers, and the trunk's
upper levels need fewer ``sg13g2_buf_16``. The 81 new gates cost 0.46 mW,
so the tree and gates together save 0.17 mW on this estimate.

At sign-off of the release run (0d7444c, run record *Releases*, section
*Release 1.4*) the mean ``clk`` arrival at slow was 1.720 ns, 0.117 ns under
trial K's estimate, against 2.082 ns for release 1.3. The tree buffers drew
14.90 mW and the gates 0.78 mW in sign-off's instance table, against 15.92
and 0.34 mW.
