Clock trees of release 1.2
==========================

Release 1.1 used the tree builder's own tree: 1,478 ``sg13g2_buf_16`` and 49
``sg13g2_buf_8``, binary under every gate, up to 15 levels from the ``clk``
pin. Sign-off's power table of a156357 put it at a quarter of the block:

.. list-table:: Power by class, typical corner, workload activity (sign-off of a156357)
   :header-rows: 1

   * - class
     - instances
     - power
   * - row buffers and mode map
     - 9
     - 41.74 mW
   * - clock tree buffers
     - 1,456 ``_16``, 31 ``_8``
     - 35.15 mW (22.60 internal, 12.55 switching)
   * - registers
     - 5,153
     - 27.97 mW
   * - clock gates
     - 54
     - 0.37 mW
   * - other logic, fill and ties
     - 180,228
     - 20.33 mW
   * - total
     -
     - 125.56 mW

A ``sg13g2_buf_16`` has 17 fF of input and about 15 uW of internal power at
140 MHz, against 2.6 fF for a ``sg13g2_buf_2``. The tree is now built by
``flow/clock_tree.tcl`` as the plan describes (section *Clock trees*), and
every trial below was judged on the tree database alone. The stage prints
the mean arrival at slow on placement estimates without OCV, and
``make tree-report`` gives arrival, slew, buffers and power per corner, the
power with the activity of the workload from a156357's sign-off run (tree
buffers that a156357 did not have take the activity of their gate's output).

Trials
------

Trials 1 to 6 ran on a156357's placement, with the clock pins above the
spine (x = 705 um). Trials 7 to 11 ran on a placement of the same netlist
with the pins moved east (x = 1,323 um) in a group of 20 um, and trials 12
and 13 on the placement with the pins in 4 um, which the floorplan check
passes (the 20 um group left the AXI4-Lite pins 11 tracks apart and a bin
at 74.1%).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` mean at slow
     - spread at slow
     - clock-pin slew, typ
     - power, typ
   * - 1
     - the plan as reviewed: domain trees, chains at the domain roots
     - 6.3 ns
     -
     -
     -
   * - 2
     - buffers sized from the pins down, gate buffers, 400 um repeaters
     - 3.84 ns
     -
     -
     -
   * - 3
     - upper buffers for 0.08 ns, 900 um repeaters
     - 2.23 to 2.33 ns
     - 0.70 ns
     -
     -
   * - 4
     - balanced at every node from the registers up
     - 2.71 ns
     - 0.70 ns
     - 192 ps
     - 102.12 mW
   * - 5
     - balanced on legal positions, buffers at the centre of the box
     - 2.82 ns
     - 0.30 ns
     - 192 ps
     - 101.68 mW
   * - 6
     - trial 3 with the clock pins moved to x = 1,360 um
     - 2.11 to 2.21 ns
     -
     -
     -
   * - 7
     - pins at 1,323 um, leaves within 250 um, 600 um repeaters, ten ungated groups
     - 2.48 ns
     - 0.32 ns
     - 94 ps
     - 104.53 mW
   * - 8
     - one trunk level
     - 2.32 ns
     - 0.30 ns
     - 94 ps
     - 104.59 mW
   * - 9
     - repeaters only on the far loads
     - 2.27 ns
     - 0.29 ns
     - 94 ps
     - 104.22 mW
   * - 10
     - three pin buffers, not balanced against each other
     - 2.07 ns
     - 0.53 ns
     - 94 ps
     - 104.22 mW
   * - 11
     - three pin buffers, balanced
     - 2.13 ns
     - 0.28 ns
     - 94 ps
     - 104.25 mW
   * - 12
     - trial 11 on the placement with the clock pins in 4 um
     - 2.670 ns
     - 0.28 ns
     -
     -
   * - 13
     - the window gate on the pin buffers, off the trunk
     - 2.151 ns
     - 0.33 ns
     - 96 ps
     - 103.21 mW

Trial 1 sized every buffer on estimates that were no longer there. A new
cell on a load drops the estimate of the net at its input, so a parent sized
after its loads saw only pin capacitance and stayed ``sg13g2_buf_2`` (0.61 ns
of slew on an eight-load trunk net). Buffers are now sized from the pins
down, twice, with the estimate made again before each pass. Trial 2 carried
a repeater on every load of a long net, near ones too, which put up to four
stages between the pin and the trunk. Trials 3 and 4 balanced on positions
that legalization then moved by up to 137 um, which tripled the spread.
Trial 5 had a leaf of eight registers over 480 um by 560 um in
``u_window/stage3_clk`` (192 ps at typical), which the 250 um leaf span
cured. Moving the pins east of the macros took about 0.33 ns off every
path from the trunk (trial 6 against trial 3, trial 7 against trial 5).

The deepest path of trial 11, as ``report_checks`` gives it at slow on
placement estimates:

.. code-block:: text

   clkbuf_clk_pin_0                           sg13g2_buf_16   0.220
   clkbuf_trunk_0_1                           sg13g2_buf_16   0.584
   u_window/u_window_gate/u_cell              sg13g2_slgcp_1  0.836
   clkbuf_u_window_u_window_gate_u_cell_gate  sg13g2_buf_16   1.003
   clkbuf_repeat_21                           sg13g2_buf_16   1.230
   clkbuf_u_window_u_window_gate_u_cell_2_0   sg13g2_buf_16   1.461
   clkbuf_repeat_20                           sg13g2_buf_16   1.689
   clkbuf_u_window_u_window_gate_u_cell_1_4   sg13g2_buf_16   1.885
   clkbuf_u_window_u_window_gate_u_cell_0_42  sg13g2_buf_2    2.109

The window domain sets it. Its 864 registers run from the west column
(x = 24 um) to x = 1,608 um behind one gate, which stands at the centre of
that span, so the path from the pin runs about 2,400 um through nine stages.
Every other domain is padded up to it.

On the placement of trial 12 the trunk grouped the window gate with the
western domains, under a buffer at (293, 827) um, 600 um west of the gate,
and the deepest path took three repeaters to reach that buffer and one more
back east (2.670 ns). Trial 13 hangs the roots of the deepest domains on the
pin buffers directly, which gave 2.151 ns.

Figures of trial 13
-------------------

Trial 13 is the tree of release 1.2, on the placement that its clean run
builds.

.. list-table:: Tree buffers by size
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_buf_2``
     - 739 (400 of them delay buffers, the rest leaves)
   * - ``sg13g2_buf_4``
     - 493
   * - ``sg13g2_buf_8``
     - 81
   * - ``sg13g2_buf_16``
     - 140

.. list-table:: Register arrival on placement estimates, no OCV
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` range
     - ``clk_ctrl`` mean
     - worst clock-pin slew
     - worst slew at a tree input
   * - slow
     - 2.151 ns
     - 1.999 to 2.330 ns
     - 2.262 ns
     - 151 ps
     - 351 ps
   * - typical
     - 1.418 ns
     - 1.309 to 1.521 ns
     - 1.407 ns
     - 96 ps
     - 294 ps
   * - fast
     - 0.994 ns
     - 0.915 to 1.087 ns
     - 0.943 ns
     - 62 ps
     - 252 ps

.. list-table:: Power at typical on placement estimates, workload activity
   :header-rows: 1

   * - class
     - a156357 (sign-off)
     - trial 13 (estimate)
   * - row buffers and mode map
     - 41.74 mW
     - 41.70 mW
   * - clock tree buffers
     - 35.15 mW
     - 15.13 mW
   * - registers
     - 27.97 mW
     - 27.70 mW
   * - other logic
     - 20.70 mW
     - 18.67 mW
   * - total
     - 125.56 mW
     - 103.21 mW

The power of trial 13 is an estimate: placement wires, and a156357's
activity with the new buffers given their gate's activity. The slowest tree
input is a delay buffer's. The registers' clock pins reach 151 ps at slow
and 96 ps at typical, where sign-off's limit of 150 ps applies.

Routed runs
-----------

The first routed run of trial 11 (``build/flow/ct2``, six threads) passed
every sign-off check but two pins of clock slew and the record. Its
``clk_ctrl`` tree came out 0.21 ns later than ``clk`` at the transfer
registers on the routed wires, although the tree stage had left the two
0.03 ns apart on placement estimates. The first repair round can only
lengthen the ``clk_ctrl`` chain, so it gave 102 ``clk`` transfer registers
a ``sg13g2_buf_8`` of their own. Seven of them landed on one leaf of
``sg13g2_buf_2``, and its last register read 159 ps at typical:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 159 ps (at most 150), u_position/head_word[6]$_SDFFE_PP0P_/CLK; 1 of 5153 pins over

The tree stage now stops the ``clk_ctrl`` chain 0.2 ns short of ``clk``
(9bc3001). In the next clean run the first repair round read the two trees
0.000 ns apart and clocked no register early.

That run ended its third repair round at +0.092 ns on estimates and missed
setup at sign-off:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/slow_1p08V_125C: -0.10643 ns (at least 0), u_window/stage3_row[15]$_DFF_P_/Q to u_window/luma_taps[7]$_DFF_P_/D; 6 of 10757 endpoints miss, by 0.39 ns in all

A ``sg13g2_nand3_1`` on that path drove 57 fF after the last reroute (0.68 ns
at slow). The new last stage (``flow/setup_repair.tcl``) was tried on a copy
of that run's third round: it resized 28 cells, swapped pins on 16 and
rerouted 139 nets, and ``signoff run ... --only slack,clocks,electrical`` on
the result gave +0.233 ns setup and +0.036 ns hold, with every clock and
electrical item passing.

.. list-table:: Sign-off figures of the routed runs
   :header-rows: 1

   * - figure
     - a156357 (release 1.1)
     - first routed run of trial 11
   * - ``clk`` mean arrival, slow
     - 2.641 ns
     - 2.031 ns
   * - ``clk`` mean arrival, typical
     - 1.672 ns
     - 1.279 ns
   * - ``clk`` mean arrival, fast
     - 1.131 ns
     - 0.855 ns
   * - port registers from the mean
     - 0.489 ns
     - 0.320 ns
   * - clock-pin slew, typical
     - 104.39 ps
     - 159 ps (the early-register buffers above)
   * - setup, slow
     - +0.116 ns
     - +0.113 ns
   * - hold, fast
     - +0.017 ns
     - +0.039 ns
   * - power, typical
     - 125.56 mW
     - 106.12 mW
   * - clock tree buffers (sign-off's instance table)
     - 35.15 mW
     - 16.61 mW
   * - cell area
     - 882,308 um2
     - 837,857 um2
   * - excepted endpoints
     - 1,012
     - 4
