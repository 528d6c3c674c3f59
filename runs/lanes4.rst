Four-lane derivative
====================

The derivative ``riverain_ilu_lanes4`` builds the block with four luma
lanes in its own outline. This record follows its first runs, from the first
simulation at four lanes to the routed database. Placement figures rest on
placement estimates of the wires, with ideal clocks before the tree.

Simulation at four lanes
------------------------

The first bench run at four lanes, on the frozen RTL with the lane count set
by the level's define, failed 8 of 11 runs on the row spacing check::

    ERROR stalls: random_0: output row 2 started 24 clk cycles after row 1, expected 18
    ERROR ratio15: crop_15: output row 1 started 22 clk cycles after row 0, expected 18

A row of 16 words takes 18 cycles at four lanes, and the generator needed
22 to 24 cycles between rows. Three limits added up. The row engine began
the next row only when the decisions had taken the current row's record, 22
cycles before its first word. The mode-map fetcher waited for its outstanding
reads before it freed the previous row's map rows and left a bubble between
macroblock columns, about 25 cycles of work a row. The head waited for
``rows_ready``, which came one cycle late. With two lanes a 16-word row
takes 34 cycles, which hid all three.

The fix (commit 793140f) starts each row from a record of its own and lets
the fetcher free map rows when it takes a row and begin the next column
without a bubble. At four lanes the bench then passed 15 of 15 items, and at
two lanes it passed as before.

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - 793140f
   * - bench, four lanes
     - 7 of 15 items
     - 15 of 15 (11 of 11 runs)
   * - bench, two lanes
     - 15 of 15
     - 15 of 15
   * - coverage, mutants, four lanes
     - not run (bench failed)
     - pass; one survivor (``value >= rows`` in ``luma_clamped``)
   * - throughput, four lanes
     - 995 a lane per 1000 cycles
     - 995 (3,983 a kilocycle)
   * - latency, four lanes (``scripts/latency.sh``)
     - 8 cycles
     - 8 cycles

The change left the two-lane netlist different from the released one:
every flop and named wire matched, but ``ilu_position``'s combinational
mapping gave 768 um2 more, because the two-lane code sat in generate scopes.

Placement
---------

The first placement (``build/flow/lanes4``, 100 um channels) left 15 bins
over 70%, the worst at 77.9%, where the window meets the generator and the
lanes. The global placer's log shows why. The blocked half channels left
the free cells a uniform density of 52%, which the placer takes instead of
``PLACE_DENSITY`` of 50%, and the fanout repair of the window's taps, which
reach four lanes, added 13.7% of cell area (11.3% on the released block)::

    Automatically adjusting to uniform density 0.5200.
    [INFO RSZ-0035] Found 1482 fanout violations.
    [INFO RSZ-0038] Inserted 9054 buffers in 1649 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 158613.969 um^2 (+13.72%)
    [INFO GPL-0110] Timing-driven: new target density: 0.59009284

A channel holds only its row buffers' wrapper cells (271 cells and
4,028 um2 for each row buffer), a third of a 20 um half channel, so the
derivative's channels were cut to 60 um. Two bins were then left over 70%,
at the south edge of the macros, where window cells that load the capture
registers in the blocked channels were pressed against the halo. A strip of
one bin outside the row buffers' south and east edges, held to 50% during
global placement, brought the worst bin to 71.5%.

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - edge strip
     - placer's target
     - bins over 70%
     - worst bin
   * - ``lanes4``
     - 100 um
     - none
     - 0.590
     - 15
     - 77.9%
   * - ``lanes4t2``
     - 60 um
     - none
     - 0.569
     - 2
     - 75.6%
   * - ``lanes4t3``
     - 60 um
     - 50%
     - 0.572
     - 2
     - 71.5%

A run with ``PLACE_DENSITY`` at 0.48 changed nothing, because the placer
raised it to the uniform density of 50% again, and it was stopped.

The row-gap change added 6,029 um2 of cells, and the floorplan stage then
drew a die of 2268.00 um by 1512.00 um, over the level's goal of
3,411,956 um2::

    floorplan: cells 1076449 um2, macros 594926 um2
    floorplan: die 2268.00 x 1512.00 um, core 2247.84 x 1489.32 um

The outline of the frozen RTL now stays fixed (``DIE_HEIGHT``, commit
840e534), and the starting utilization became 52.30%. On that RTL the same
settings left 6 bins over 70% (75.3%), all east of the block's south-east
corner. The placer stops at 10% overflow by default, so a tenth of the cell
area may still sit in bins above its target of about 0.58. Four placements
of one database in a clone of 840e534 differed only in the stopping
overflow:

.. list-table::
   :header-rows: 1

   * - overflow
     - run
     - bins over 70%
     - worst bin
     - wire length after detailed placement
   * - 0.10
     - ``lanes4``
     - 6
     - 75.3%
     - 4.618 m
   * - 0.07
     - ``lanes4t7``
     - 0
     - 69.0%
     - 4.674 m (+1.2%)
   * - 0.06
     - ``lanes4t8``
     - 1
     - 70.1%
     - 4.954 m (+7.3%)
   * - 0.05
     - ``lanes4t6``
     - 0
     - 68.9%
     - 7.331 m (+59%)

The placer's own wire length climbs steeply below 7% (4.39 m at 0.07,
4.88 m at 0.058 and 7.25 m at 0.05 in ``lanes4t6``), so the level stops at
0.07 (``PLACE_OVERFLOW``, commit 4dfc06a). The margin to 70% is one point,
and the run at 0.06 shows that the worst bin moves by about that much
between runs.

Timing at placement
-------------------

``make report-place`` on the first placement, with scan flops, clock gates,
OCV and uncertainty in and ideal clocks, against the released block's
placement rebuilt by the same flow (``build/flow/i19n``):

.. list-table::
   :header-rows: 1

   * - path
     - four lanes
     - released block
   * - worst setup
     - -1.122 ns (window stage 3 row to taps)
     - -1.425 ns (luma lane vertical sum)
   * - read-address loop
     - +5.183 ns
     - +4.960 ns
   * - row-buffer read (A_DOUT)
     - +1.041 ns
     - +1.041 ns
   * - inputs to registers
     - -0.251 ns (``mode_valid`` to ``mode_ready``)
     - +0.065 ns (``base_valid`` to ``base_ready``)
   * - worst hold (fast)
     - -0.146 ns
     - -0.137 ns

Both worst paths run through buffer chains that the placement's design
repair left unsized, so neither figure says much about closure. The released
block signs off at +0.102 ns from -1.425 ns here. Four lanes were therefore
taken through the tree and repair (``build/flow/lanes4t1``): ``4_2_repair``
read -0.169 ns (``mode_valid`` to ``mode_ready``, and -0.161 ns register to
register in a luma lane), against +0.101 ns for the released block, and
hold -0.066 ns. No RTL change was made for timing at this point.

Routing
-------

Two four-lane runs stopped in the router where the released block had not.

The build of 4dfc06a stopped in ``5_1_global_route`` at the first move of
the setup repair on global routes, a buffer removal::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (268, 56) usage=65535 limit=3400

An edge usage that wraps below zero was met in release 1.4's route repair
rounds too, which keep every buffer since (design review, row 60). The
repair on global routes now keeps every buffer at four lanes
(``GLOBAL_ROUTE_BUFFER_REMOVAL``, commit 5650f3e). The released block keeps
its buffer removal, which took out 3 buffers there in release 1.4.

The trial build of 840e534 (RTL of 793140f) stopped in
``5_7_setup_repair``, when the incremental global route of the 1,297 nets
that the resizing changed ended with overflow (``GRT-0116``). With the
overflow passed to the detailed router (``REROUTE_ALLOW_CONGESTION``) the
nets routed to 0 violations, and the antenna loop then stopped, because
``repair_antennas`` rerouted its diode nets without the allowance and the
detailed router refused the flagged guides (``DRT-0352``). It gets the
allowance too since c31d978. Sign-off's ``drc`` judges what the detailed
router leaves.

Worst setup slack at slow on the flow's own timing (placement estimates
before ``5_4``, the previous stage's extraction at the start of each route
repair round):

.. list-table::
   :header-rows: 1

   * - stage
     - trial build (RTL of 793140f)
     - released block, release 1.4
   * - ``4_2_repair``
     - -0.127
     - +0.101
   * - ``5_1_global_route``, on global routes
     - -0.697
     - -0.755
   * - ``5_4_route_repair``, start and end
     - -0.518, +0.095
     - -0.707, -0.006
   * - ``5_7_setup_repair``
     - +0.183
     -

Sign-off of the trial build
---------------------------

The trial build ran ``make signoff-level`` to the end in its clone. Its
placement (stopped at 10% overflow) had 6 bins over 70%, and its RTL is
793140f's, whose two-lane netlist differs from the release. Sign-off gave
SIGNOFF PASS on ``riverain_ilu_lanes4`` (29 passed)::

    figures: ... synth_cells=81153 die_area_um2=3.412e+06 cell_area_um2=1.2428e+06 power_mw=147.71
      setup_slack_ns=0.11821 hold_slack_ns=0.030538 luma_per_lane_kcycle=995.75
    SIGNOFF PASS riverain_ilu_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its mean ``clk`` arrival at slow was 1.774 ns, the clock-pin slew 121.4 ps
at typical, the port registers 0.227 ns from the mean arrival at slow, the
skew between ``clk`` and ``clk_ctrl`` 0.111 ns at slow and 0.068 ns at
fast, and the static IR drop 0.134%. Every own check but the bin density
passed.

The 3babe30 build
-----------------

The build with the final RTL (ee53750) ran in a clone with ``make
signoff-level LEVEL=riverain_ilu_lanes4 THREADS=7``. It placed with one bin
at 70.1% (the same placement as CI's), stopped in ``5_1_global_route`` on
``GRT-0228``, and was restarted there with 5650f3e and before
``5_4_route_repair`` with c31d978. Its ``5_7_setup_repair`` rerouted 797
nets without overflow. Sign-off then failed one endpoint::

    fail setup/func/slow_1p08V_125C: -0.002417 ns (at least 0), u_window/stage3_row[12]$_DFF_P_/Q
      to u_window/luma_taps[551]$_DFF_P_/D; 1 of 14243 endpoints miss, by 0.002417 ns in all

``5_7_setup_repair`` had ended at +0.251 ns, with the nets that it resized
estimated on placement. On its own extraction the same database read
-0.002 ns, which agrees with sign-off. A second pass of the stage on that
extraction (``5_8_setup_repair``, commit 3babe30) ended at +0.300 ns on
estimates and rerouted 179 nets. The first sign-off was stopped, the final
database and GDS were written from ``5_8``, and sign-off and the own checks
ran on them:

.. code-block:: text

    figures: ... synth_cells=81147 die_area_um2=3.412e+06 cell_area_um2=1.2509e+06 power_mw=149.16
      setup_slack_ns=0.13253 hold_slack_ns=0.033222 luma_per_lane_kcycle=995.75
    SIGNOFF PASS riverain_ilu_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    open  worst bin density 70.1% at (1484.3, 729.5) um over 37.80 um bins, 1 bins over 70%, listed in signoff/pending as lanes4_bin_density
    FAIL  clock_skew: -0.176 ns between clk and clk_ctrl at slow, over 0.150 ns
    pass  clock_skew: 0.066 ns between clk and clk_ctrl at fast, limit 0.150 ns
    gate enable: PASS, every copy on its gate's enable sources, sign-off timed every gate's enable at every corner and mode
    stale spef: 6 warned nets judged, 0 below their margin
    scan_shift: 8 of 8 chains pass
    four_state: PASS
    latency: PASS, 8 cycles
    antenna: 8 markers, 8 within the allowance, 0 failing

The own checks were run by hand beside sign-off, in the order of ``make
signoff-level``, because the first sign-off had been stopped. The skew
miss is at one pair, ``u_regfile/control_in_reset`` (``clk_ctrl``) to
``u_position/picture[46]`` (``clk``). Route repair gave 23 transfer
registers a clock buffer of their own in ``5_4`` and found none early in
``5_5`` and ``5_6``, and neither setup repair touched the tree, so the
rounds' reading and the check's disagree on this pair. That was not traced.
The trial build read 0.111 ns on the same check.

.. list-table::
   :header-rows: 1

   * - figure
     - trial build
     - 3babe30 build
   * - setup at slow, sign-off
     - +0.118 ns
     - +0.133 ns
   * - hold at fast, sign-off
     - +0.031 ns
     - +0.033 ns
   * - mean ``clk`` arrival at slow (tree stage estimate)
     - 1.774 ns (1.923)
     - 1.787 ns (1.932)
   * - clock-pin slew at typical
     - 121.4 ps
     - 100.9 ps
   * - power in the workload at typical
     - 147.71 mW
     - 149.16 mW
   * - static IR drop
     - 0.134%
     - 0.135%
   * - worst bin
     - 75.3% (6 bins)
     - 70.1% (1 bin)
   * - ``clk``/``clk_ctrl`` skew, slow and fast
     - 0.111 and 0.068 ns
     - 0.176 and 0.066 ns

Not run: a release run from a fresh clone, ``signoff run --release``, and
the worst-path and tree-estimate traces on the 3babe30 build (they were made
on the trial build, run record *Tree estimate and worst paths of release
1.4*).
