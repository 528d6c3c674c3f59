Scan, clock trees and routing
=============================

This run took the two-lane placement through scan stitching, the clock
trees, timing repair, global and detailed routing to a GDS, in the main run
folder ``build/flow/lanes2``::

    make place THREADS=8
    make repair THREADS=8
    make route final THREADS=8
    make clock-skew
    openroad -python -exit scripts/check_floorplan.py build/flow/lanes2

Global-route experiments used their own folders (``grt_a`` to ``grt_f``),
each reading the main run's ``4_2_repair.odb``.

Scan chains
-----------

The chains are stitched in the global placement stage, after spreading and
before port buffering. The seven ``clk`` chains cut the core flops into
strips of equal count from west to east, and the ``clk_ctrl`` flops form
chain 7. Each chain goes down one half of its strip and back up the other,
so it starts and ends at the north edge, where the scan ports are. The
reset synchronizer's two stages stay together in one chain, so the first
stage feeds only the second::

    scan: 4935 flops on clk, 219 on clk_ctrl
    scan: chain 0, 705 flops, ends on g_luma\[0\].u_luma_buf/read_data\[27\]$_DFF_P_
    scan: chain 7, 219 flops, ends on u_endpoint/bus_write_data\[12\]$_DFFE_PP_

The floorplan check now traces every chain from ``scan_in[i]`` through
buffers and hold cells to ``scan_out[i]``. It was seen to fail on a copy of
the placement with one scan input cut::

    FAIL  5129 of 5154 scan flops on a chain, 25 on none [...]
    FAIL  7 of 8 chains run from scan_in to scan_out on one clock, 1 faults ['chain 4 forks or stops after ...']

The extra load on each flop output cost placement repair 4,881 buffers in
644 nets (fanout, slew and the long nets to ``scan_out``), against 44 before.

Clock trees
-----------

With a buffer every 100 um, the first tree put ``clk`` registers at 3.0 to
3.8 ns and ``clk_ctrl`` registers at 0.9 ns. The tree builder had added 13
delay buffers on the ungated branch to match the branches behind the 54
clock gates. A buffer every 200 um brought the registers to 2.3 to 2.8 ns.

``clk_ctrl`` is then delayed at its root by a chain of ``sg13g2_buf_8``
until its mean latency at the registers that transfer between the domains
meets that of ``clk``::

    clock tree: clk_ctrl 1.524 ns ahead of clk at the transfer registers, worst pair 1.560 ns
    clock tree: clk_ctrl 0.024 ns ahead of clk at the transfer registers, worst pair 0.061 ns

The first tree also clocked the SRAMs 100 to 300 ps after their capture
registers, which took that much from the read path. Each SRAM's clock pin is
now taken off the tree before it is built and joined afterwards to the clock
input of its own capture gate. The SRAMs are then clocked 0.22 to 0.87 ns
ahead of their capture registers (``scripts/clock_skew.tcl``). The address
and write data have the slack for it, and the SRAM's 1 ns input hold time
needs fewer hold buffers.

The first gate cluster setting (up to 4 gates within 1193 um) hung the
capture gates of ``g_luma[1]`` and ``g_luma[3]`` on one leaf across two rows
of SRAMs. The gate clusters are now at most 100 um across, and a clock
buffer that the tree builder moved behind a macro, away from its sinks, is
moved back to the middle of its sinks before legalization (35 buffers).

Timing repair after the tree ran setup and then hold repair at both corners
on placement-estimated wires::

    worst slack max -2.176    (before repair, test_mode into the clock gates' SCE)
    [INFO RSZ-0032] Inserted 86 hold buffers.
    worst slack max 0.012
    worst slack min 0.030

A fresh session on ``4_2_repair.odb`` (``make report STAGE=4_2_repair``)
reads +0.030 ns setup and +0.024 ns hold. The repair stage's own last lines
read -0.267 and -0.418 ns after legalization in the same session, which a
fresh session does not repeat. That difference was not explained.

Global routing
--------------

With the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
global routing stopped with congestion::

    Metal2          165481         94828           57.30%             1 /  2 / 882
    Metal3          313153        190002           60.67%             3 /  1 / 278
    Metal4          424003         85173           20.09%             1 /  2 / 300
    Metal5          520000        124012           23.85%             4 /  0 / 138
    Total          1422637        494015           34.73%             9 /  5 / 1598
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,489 overflowed gcells, 1,322 had no capacity at all. They lie over
the SRAM rows, where the SRAMs block Metal2 and Metal3 entirely and Metal5 is
the only horizontal layer, and where the router had put horizontal segments
on the blocked Metal3. The rest sat at the macro edges and at the mouth of
channel S beside the spine. Lower reserves were then tried on the same
database.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2, Metal3, Metal4, Metal5 adjustment
     - overflow
   * - ``lanes2`` (first)
     - 0.65, 0.5, 0.15, 0.15
     - 1,598
   * - ``grt_a``
     - 0.5, 0.35, 0.1, 0.1
     - stopped with congestion
   * - ``grt_b``
     - 0.4, 0.3, 0.05, 0.05
     - 30, all at the mouth of channel S (x 583 to 598 um, y 756 to 886 um)
   * - ``grt_c``
     - 0.4, 0.3, 0.05, 0.05, no reserve on Metal3 and Metal5 at that mouth
     - 4,163 (the region adjustment broke the capacity model)
   * - ``grt_e``
     - 0.35, 0.2, 0.05, 0.05
     - 0
   * - ``grt_f``
     - 0.4, 0.25, 0, 0
     - 0

The flow keeps the ``grt_f`` setting, which leaves Metal2 the larger reserve.
Metal4 carries only 7% of its capacity, because the vertical wiring stays on
Metal2. On the final placement the route had no overflow::

    Total          1933582        474342           24.53%             0 /  0 /  0

Timing on the global-route wires read -3.27 ns setup and -1.53 ns hold. The
setup misses were slew on nets that the router took around the channel
mouth (one ``o21ai_1`` gave 3.87 ns) and were repaired to -0.197 ns by
``repair_design`` and setup repair. The hold misses (127 endpoints, worst
-0.815 ns after that repair) were left, because hold repair on global-route
wires reroutes after every step and ran for more than 15 minutes twice. Half
of the 72 capture registers of ``g_luma[3]`` are placed south of the SRAM
and half in channel S, so the capture tree crosses the SRAM row and its
root net takes a long detour. The worst hold paths end there.

Detailed routing
----------------

Filler cells without decap went in before detailed routing. The router
(8 threads) finished in 11 minutes with no violation left::

    [INFO DRT-0199]   Number of violations = 20758.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 51.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
    Total wire length = 3496461 um.
    Total number of vias = 403273.

The final database, DEF, netlist and GDS were written by ``make final``. The
GDS is streamed by KLayout with a ``.lyt`` that is written next to the DEF.

Results
-------

The sign-off run (``signoff run signoff/riverain_ilu.toml -j 8 --out
build/flow/signoff_full``) extracts its own parasitics and governs. The
flow's own figures (``make report STAGE=...``, ``scripts/clock_skew.tcl``)
are given beside it. On the routed database the flow's extraction gives
clock latencies about 1 ns shorter than sign-off's (``clk`` registers at 1.7
to 1.9 ns against 2.7 ns at the slow corner), and its setup figure is 2 ns
better. That difference was not explained, so the flow's routed figures in
the last column are not to be trusted.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - after tree and repair
     - global route (after repair)
     - routed, sign-off
     - routed, flow's extraction
   * - worst setup, slow, func (ns)
     - -0.150
     - +0.030
     - -0.197
     - -1.060 (199 endpoints)
     - +0.970
   * - TNS (ns)
     - -0.159
     - 0
     - -1.659
     - -51.3
     - 0
   * - worst hold (ns)
     - not timed
     - +0.024
     - -0.815
     - -0.841 slow, -0.331 fast
     - -0.353
   * - read-address loop (ns)
     - +5.631
     - +5.277
     -
     -
     - +5.555
   * - row-buffer read, ``A_DOUT`` to capture (ns)
     - +0.637
     - +1.152
     -
     -
     - +0.970
   * - skew between ``clk`` and ``clk_ctrl``, slow and fast (ns)
     -
     - 0.137, 0.100
     -
     -
     - 0.414, 0.171
   * - overflow
     - 21.7% of tiles (placer's estimate)
     -
     - 0
     -
     -
   * - router violations
     -
     -
     -
     - 0 (sign-off's router check passes)
     - 0
   * - standard-cell area (um2)
     - 788,199
     -
     -
     -
     - 864,139 (60,507 cells)
   * - hold buffers
     -
     - 84, 0.16% of cell area
     -
     -
     - 84, 0.16% of cell area

Sign-off's own lines for the misses::

    fail setup/func/slow_1p08V_125C: -1.0595 ns (at least 0), u_window/stage3_chroma[14]$_DFF_P_/Q to u_window/cb_taps[34]$_DFF_P_/D; 199 of 10759 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.84093 ns (at least 0), g_chroma[2].u_chroma_buf/read_data[21]$_DFF_P_/Q to g_luma[3].u_luma_buf/read_data[25]$_DFF_P_/SCD
    fail slew/func/slow_1p08V_125C: 364 pins over; worst u_window/place21392/A 2.413 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 36 pins over; worst g_luma[3].u_luma_buf/u_sram/A_DOUT[18] 138.8 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_position/quotient_clk/X 32 (at most 8)
    fail slew/func/typ_1p20V_25C: 324.32 ps (at most 150), u_map/sram_write_data[9]$_DFF_PN_/CLK; 4 of 5154 pins over
    fail nets: 19 nets break an antenna rule

The worst setup path runs through one ``nand2_1`` that drives 260 fF
(1.98 ns), a net that detailed routing made longer than global routing had.
The slew and capacitance misses are of the same kind, and the ``A_DOUT``
capacitance misses are the ``g_luma[3]`` capture registers south of their
SRAM. LVS and the router check pass, apart from the stale pending row.

Open
----

* No repair runs after detailed routing, so slew, capacitance and setup on
  the routed wires are not mended. A repair on extracted wires with an
  incremental detailed route is the next stage to add.
* Hold misses on the routed layout were not repaired, since hold repair was
  dropped from the global-route stage.
* Three clock buffers drive 16 to 32 loads (``clkbuf_0_u_position/quotient_clk``
  and two more), over the kit's fanout of 8. The tree builder does not hold
  its H-tree levels to the cluster size.
* The ``clk_ctrl`` root chain was sized on placement-estimated wires. The
  flow's extraction then reads ``clk_ctrl`` 0.414 ns late at the slow corner,
  but that extraction disagrees with sign-off's, so the skew on the routed
  layout is not known for certain.
* Half of the capture registers of ``g_luma[3]`` lie south of their SRAM.
  A placement region per capture group in its channel would keep them at the
  pins.
* ``check_antennas`` after detailed routing reports 19 nets and 22 pins over
  the ratio. The detailed-route stage has no antenna repair loop yet.
* No clock-slew check of the project's own is run, because the SDC sets no
  clock-path transition limit.
