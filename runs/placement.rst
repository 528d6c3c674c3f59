Placement at four and two luma lanes
====================================

The flow was run through detailed placement at both lane counts, four as the
first layout target and two because the RTL now keeps two. The figures below
are from the last of five runs, made on the RTL as committed at 06:53 (output
handshake registered before the generator counts it)::

    make place LUMA_LANES=4 THREADS=4      # build/flow/lanes4
    make place LUMA_LANES=2 THREADS=4      # build/flow/lanes2
    make run-tcl LUMA_LANES=4 THREADS=3 SCRIPT=flow/report_place.tcl
    openroad -python -exit scripts/check_floorplan.py build/flow/lanes4

Timing is read at the slow corner in the functional mode (``flow/func.sdc``
with ``scan_en`` and ``test_mode`` held low), with ideal clocks and
placement-estimated wires. No timing repair runs before the clock tree, so the
negative figures are the starting point for that repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 4 lanes
     - 2 lanes
   * - die
     - 2262.24 x 1508.22 um
     - 2024.16 x 1349.46 um
   * - core
     - 2242.08 x 1485.54 um
     - 2004.00 x 1326.78 um
   * - keep-out
     - 378.00 um square
     - 336.42 um square
   * - utilization at the floorplan (cells after scan and macros over core less keep-out)
     - 52.11%
     - 52.14%
   * - utilization after placement
     - 55.43% (90,782 instances)
     - 54.49% (58,840 instances)
   * - worst bin density (37.8 um bins)
     - 76.9%, 6 bins over 70%
     - 72.7%, 2 bins over 70%
   * - worst setup slack, TNS
     - -0.239 ns, -4.323 ns
     - -0.068 ns, -0.128 ns
   * - read-address loop (``u_position/read_address`` to row-buffer ``A_ADDR``)
     - +5.651 ns
     - +5.946 ns
   * - row-buffer read (``A_DOUT`` to capture register)
     - +0.384 ns
     - +0.453 ns
   * - any source to row-buffer ``A_ADDR`` (write select)
     - +5.148 ns
     - +4.458 ns
   * - other macro inputs (``A_MEN``, ``A_REN``)
     - +2.756 ns
     - +2.126 ns
   * - inputs to registers
     - -0.239 ns (``base_valid``)
     - +0.482 ns (``base_valid``)
   * - registers to outputs
     - +2.170 ns
     - +2.189 ns
   * - registers to registers
     - -0.171 ns (window)
     - -0.068 ns (luma lane)
   * - ``clk_ctrl`` to ``clk_ctrl``
     - +4.029 ns
     - +3.360 ns
   * - ``clk`` to ``clk_ctrl``
     - +3.848 ns
     - +2.786 ns
   * - ``clk_ctrl`` to ``clk``
     - +2.155 ns
     - +1.447 ns
   * - ``rst_n`` bound
     - +5.816 ns
     - +5.742 ns
   * - global placer's routability estimate (weighted congestion, overflowed tiles)
     - 1.190, 17.76%
     - 1.191, 22.40%
   * - slew, capacitance and fanout violations
     - 0
     - 0

The read-address loop is short. In an earlier two-lane run its path was the
address register, three placement buffers (1.56 ns of wire across the block),
the wrapper's two-gate write/read select and the pin, 2.25 ns in all against
the 1.5 ns that the budget expected, which still left more than 5 ns. The
row-buffer read is the tight memory path, as budgeted::

    5.55    5.55 ^ g_chroma[0].u_chroma_buf/u_sram/A_DOUT[31] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.02    6.09 ^ g_chroma[0].u_chroma_buf/read_data[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.38    6.55   library setup time

The scan flop's setup of 0.38 ns takes most of what the wire leaves, so the
capture registers must stay at the pins and the macros' clock must not arrive
late.

Before the output handshake was registered, the worst input path at two lanes
ran from ``out_ready`` through ``u_output`` into the word and row counters of
the generator (15 gates, -0.348 ns). At four lanes ``base_valid`` still runs
through six gates of the row writer behind a long wire (-0.239 ns), which
breaks the rule that an input reaches its first register through a few gates.

Density
-------

The first run (density target 60%, no padding) left 39 bins over 70% at four
lanes, up to 95.8% beside the AXI4-Lite pins::

    FAIL  worst bin density 95.8% at (1333.08, 1485.54) um over 37.80 um bins, 39 bins over 70%

Repair buffers had been placed after the spreading, into the densest places.
One site of padding on each side in global and detailed placement, at a
target of 55%, brought four lanes down to 14 bins. With the padding the placer
raises its own target to 68% at four lanes (minimum feasible density 0.62) and
64% at two, so the clusters at the port registers still pass 70% after
legalization. Ungrouping the output pins did not change that.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - 4 lanes
     - 2 lanes
   * - 1
     - density 0.60, no padding
     - 39 bins, worst 95.8%
     - 0 bins, worst 66.4%
   * - 2
     - density 0.55, padding 1 site
     - 14 bins, worst 77.0%
     - 0 bins, worst 65.9%
   * - 3
     - output pins ungrouped
     - 14 bins, worst 81.7%
     - 0 bins, worst 66.0%
   * - 4
     - new RTL, TopMetal1 pitch 37.8 um
     - 10 bins, worst 76.3%
     - 0 bins, worst 69.0%
   * - 5
     - new RTL, keep-out blockage one row higher
     - 6 bins, worst 76.9%
     - 2 bins, worst 72.7%

Run 6 (commit a9a4ffb, two lanes) moved the padding from global to detailed
placement, set the target to 50% and spread the output pins over 1000 um of
the east edge. Without padding the placer keeps its target near the setting
(0.538 after its timing-driven step), and the detailed placer's padding still
leaves a site beside every cell. The worst bin fell to 67.8%, with none over
70%::

    [INFO GPL-0110] Timing-driven: new target density: 0.5382584
    pass  worst bin density 67.8% at (1295.3, 1296.5) um over 37.80 um bins, 0 bins over 70%

Its timing at placement, which the README quotes, is this::

    worst setup                 -0.150 ns  g_lane[1].u_luma_lane/row_sum[1][0] -> g_lane[1].u_luma_lane/slope_weighted[18]
    read-address loop            5.631 ns  u_position/read_address[6] -> g_luma[3].u_luma_buf/u_sram/A_ADDR[6]
    row-buffer read (A_DOUT)     0.637 ns  g_chroma[2].u_chroma_buf/u_sram/A_DOUT[24] -> g_chroma[2].u_chroma_buf/read_data[24]
    inputs to registers          0.115 ns  base_valid -> u_row_writer/luma_slot[3]
    registers to outputs         2.288 ns  u_map/mode_ready -> mode_ready
    clk_ctrl to clk              1.417 ns  u_regfile/registers[72] -> u_position/state[1]
    tns max -0.159

The worst path is the vertical slope product of a luma lane, 37 gates deep,
which timing repair after the clock tree is expected to recover.

Power grid
----------

Sign-off's grid check on the third two-lane placement found 14,432 supply
pins of placement buffers on no net, and 1,315 ``VDD`` pins cut off::

    fail pins: 14432 supply pins are on no net of their kind (global_connect ties cells that were added late)
    fail connected/VDD: 1315 pins and shapes are cut off

The placement stages now run ``global_connect`` before they save. The cut-off
rails lay in the 40 um of rows in the spine, which one TopMetal1 strap of a
single supply crossed at the 75.6 um pitch. A pitch of 37.8 um (2.2 um wide)
puts a strap of each supply across every such row. That left 220 ``VDD`` pins
in the row on the keep-out's edge, whose rail had been dropped because it
straddled the blockage, and the placement blockage now reaches one row
higher. On the last two-lane placement ``signoff run --only
macros,grid,crossings`` (with ``files.odb`` pointed at the placed database)
passes, and ``signoff run --early`` passes lock, constrained, exceptions and
sdc.

Open and not run
----------------

* Four lanes fail the 70% bin rule in run 5 (6 bins) and were not rerun.
* Congestion is given by the global placer's estimate only. A trial global
  route of the first two-lane placement, which was not kept, reported
  1,168 congested gcells, 1,040 of them with no capacity at macro edges where
  pins meet the macros' obstructions, and finished with congestion.
* No clock tree, timing repair, hold repair or routing was run, and the scan
  chains are not stitched, so ``scan_in`` drives nothing yet.
* The figures rest on the SRAMs' Liberty views at each corner, with no
  extracted parasitics.
