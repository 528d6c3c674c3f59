Second routed run
=================

The second run (``build/flow/lanes2``, flow and RTL as committed in da5d258,
with the sign-off call of 962d8ad) is the first one with the row buffers'
cells held in their channels, rows 2 and 3 apart, the SRAM clock buffers,
the clock fanout split, the repair on extracted wires and the scan-out gates.
``make final`` built it and ``make signoff`` judged it. A first sign-off
call from make was stopped: make exports the flow's ``SCAN_FREE=1``, so the
func SDC lost its case analysis and the reset crossing saw ``rst_n`` reach
504 registers through the test bypass. Since 962d8ad the call sets
``SCAN_FREE=0``.

What it fixed
-------------

The kit's DRC deck finds no marker: with rows 2 and 3 apart, the M2.b and
NW.b1 markers of the first GDS are gone. The RTL comparison, the reset
crossing and the antenna check pass, and no clock buffer is over fanout 8. The flow's own extraction now reads the same
figures as sign-off (-2.362 ns of setup and -0.582 ns of hold at slow, TNS
-24.73 ns, from both). The repair on extracted wires set the ``clk_ctrl``
chain from 0.145 ns to -0.040 ns ahead of ``clk`` at the transfer registers
(two buffers), rerouted 1,691 nets and removed two antenna violations, with
zero router violations::

    eco: routed database
    worst slack max -0.951
    worst slack min -0.179
    eco: 317 slew, capacitance and fanout misses
    eco: clk_ctrl 0.145 ns ahead of clk at the transfer registers, adding 2 balance buffers
    eco: after repair, changed nets estimated
    worst slack max 0.102
    worst slack min 0.030
    eco: 27 slew, capacitance and fanout misses
    eco: rerouting 1691 nets

What it broke
-------------

Sign-off found::

    fail setup/func/slow_1p08V_125C: -2.3625 ns (at least 0), u_row_writer/write_data[10]$_DFF_P_/Q to g_luma[1].u_luma_buf/u_sram/A_DIN[10]; 73 of 10757 endpoints miss, by 24.73 ns in all
    fail hold/func/slow_1p08V_125C: -0.58151 ns (at least 0), mode_data[10] to u_map/sram_write_data[10]$_DFFE_PN_/D; 46 of 10755 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.49159 ns (at least 0), mode_data[10] to u_map/sram_write_data[10]$_DFFE_PN_/D; 98 of 10755 endpoints miss
    fail slew/func/slow_1p08V_125C: 167 pins over; worst g_luma[0].u_luma_buf/u_sram/A_DIN[10] 4.633 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst g_luma[3].u_luma_buf/read_data[21]$_DFF_P_/Q 500 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 1.1062 ns (at most 0.5), u_map/sram_write_data[14]$_DFFE_PN_/CLK at 3.752, mean 2.646; 22 of 172 port registers over
    fail slew/func/typ_1p20V_25C: 466.56 ps (at most 150), u_row_writer/write_data[3]$_DFF_P_/CLK; 5 of 5153 pins over

Diagnosis
---------

The channels were blocked for every other cell during global placement, and
the sample and mode ports enter at the west edge level with the channels.
Their input buffers and the registers behind them (``u_row_writer``'s
``write_data``, ``u_map``'s ``sram_write_data``) were pushed away from the
pins and scattered, some to the south edge of the die
(``write_data[0]`` at 407, 11 um). The worst net, ``net25463``, runs from a
``sg13g2_buf_4`` at (55, 630) um to ``A_DIN[10]`` of four row buffers in
both channels of the west column through the spine: 1.06 pF of wire, so
4.6 ns of slew and a setup time of 3.19 ns at the SRAM pin. The repair on
extracted wires estimated the nets it changed on straight lines through the
macros, so it saw them met and the router then took them around.

The scattered port registers also sit at the ends of long clock leaves,
which gives the port skew (1.1 ns late against the mean) and the input hold
misses, and the clock-pin slew at typical.

Next
----

* Give the sample and mode port logic room at the channels' west ends, or
  take the write data and mode ports to the spine, and hold the mode map's
  own cells under it as the row buffers' are held in their channels.
* Give the repair on extracted wires a model of the detour for nets into a
  channel. A trial that routed the whole design globally in the repair
  session, to time the changed nets on global routes, stopped on RSZ-0074
  (no global route to one pin of ``u_position/window_start[4]``).

Second repair round
-------------------

A second round of the same repair on the extraction of the first
(``5_5_eco``, commit b181793) rerouted 1,069 nets and ended with zero router
and antenna violations. ``make signoff`` on the result::

    fail setup/func/slow_1p08V_125C: -1.1842 ns (at least 0), u_row_writer/write_data[10]$_DFF_P_/Q to g_luma[1].u_luma_buf/u_sram/A_DIN[10]; 15 of 10757 endpoints miss, by 4.367 ns in all
    fail hold/func/typ_1p20V_25C: -0.000736 ns (at least 0), base_data[20] to u_row_writer/write_data[20]$_DFF_P_/D; 1 of 10755 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.10087 ns (at least 0), u_window/luma_window[3][36]$_DFF_P_/Q to u_map/sram_write_data[14]$_DFFE_PN_/SCD; 14 of 10755 endpoints miss
    fail slew/func/slow_1p08V_125C: 181 pins over; worst g_luma[0].u_luma_buf/u_sram/A_DIN[10] 3.93 ns (at most 0.5952)
    fail port_skew/func/slow_1p08V_125C/clk: 1.1076 ns (at most 0.5), u_map/sram_write_data[14]$_DFFE_PN_/CLK at 3.725, mean 2.617; 22 of 172 port registers over

The second round halves the setup miss and clears hold at slow, but the
write-data nets and the port registers stay where placement put them, so
the slew, capacitance and port-skew misses remain. Those need the placement
change above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run (c43474d)
     - second run, one round (da5d258)
     - second run, two rounds (b181793)
   * - setup, slow, func
     - -1.060 ns, 199 endpoints, TNS -51.3 ns
     - -2.362 ns, 73 endpoints, TNS -24.7 ns
     - -1.184 ns, 15 endpoints, TNS -4.37 ns
   * - hold, slow and fast
     - -0.841 ns, -0.331 ns
     - -0.582 ns, -0.492 ns
     - met, -0.101 ns
   * - slew and capacitance misses, slow
     - 364 and 36 pins
     - 167 and 10 pins
     - 181 and 9 pins
   * - port skew, slow
     - passed
     - 1.106 ns
     - 1.108 ns
   * - clock buffers over fanout 8
     - 3
     - 0
     - 0
   * - antenna nets
     - 19
     - 0
     - 0
   * - DRC markers (kit's deck)
     - 1,937 M2.b, 388 NW.b1
     - 0
     - 0
   * - RTL comparison
     - 52 registers differ
     - passes
     - passes
   * - global route overflow
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
