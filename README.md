# Riverain-ILU

Riverain-ILU is the inter-layer upsampler of a four-channel camera encoder's
H.264 SVC spatial enhancement layer. It resamples a base picture of up to 960
samples a row to enhancement resolution at ratios from 1.5 to 2, with the
4-tap texture filter in intra macroblocks and bilinear residual upsampling
elsewhere, constrained-intra and transform-edge substitution, cropping, field
pictures and chroma phases. It is one flat block, `riverain_ilu`, in IHP
SG13G2 at 140 MHz, with eight 256x48 row buffers and one 256x16 mode map. The
block is built with two luma lanes, the count that the first synthesis chose.

![Routed block: row buffers at the north-west, generator (orange), window
(dark blue), luma lanes (teal), chroma lanes (green), output (yellow), control
(light blue); the keep-out is hatched](runs/routed.png)

Release 1.3 brings the outdoor revision, the base with the hold and
transition change of `eco/` (judged by `signoff/riverain_ilu_eco.toml`),
back to sign-off on release 1.2's base. The change now ends with a stage
that mends transitions on its own extracted wires (`eco/slew_repair.tcl`).
Both revisions were built from synthesis and judged by one `make signoff` in
a fresh clone of 2caef5e (run record *Releases*, section *Release 1.3*):
SIGNOFF PASS on both, with every own check passing. The base is release
1.2's, with the same figures, and draws 105.43 mW in the workload at the
typical corner against the goal of 110 mW. The block has one level, so its
own timing is the flat timing.

## RTL freeze

The RTL is frozen at commit 7714592. After it, an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The 52%
rule gives a die of 2024.16 um by 1349.46 um (2,731,523 um2), with a core of
2004.00 um by 1326.78 um, which the locked limits now hold as a goal.

## Targets

Figures of the base come from `make signoff` in a fresh clone of 2caef5e
(release 1.3), unless the last column says otherwise. They are the same as
those of release 1.2 (f37a2ec). The run records are *Clock trees of
release 1.2* and *Releases*, and `runs/signoff.csv` holds sign-off's
figures. Release 1.1's figures are in the run record *Releases*, section *Release 1.1*.

| target | limit | base (indoor) | run, commit |
|---|---|---|---|
| power in the workload, typical corner | at most 110 mW | 105.43 mW (clock tree buffers 15.92 mW) | `make signoff`, 2caef5e |
| core clock, slow corner, func | 7.142 ns, 0.21 ns setup uncertainty | +0.204 ns worst setup slack (typical +1.857, fast +2.475) | `make signoff`, 2caef5e |
| shift at 40 ns | no negative slack | +26.496 ns setup, +0.144 ns hold at slow | `make signoff`, 2caef5e |
| read-address loop (address register to A_ADDR) | kept in the records | +3.956 ns | `make report STAGE=6_final`, f37a2ec |
| row-buffer read (A_DOUT to capture register) | kept in the records | +1.464 ns | `make report STAGE=6_final`, f37a2ec |
| hold, 40 ps uncertainty (90 ps between the clocks) | no negative slack | +0.120 ns slow, +0.074 ns typical, +0.033 ns fast | `make signoff`, 2caef5e |
| port budgets | samples and modes in 3.2 ns, outputs 2.9 ns, AXI4-Lite 7.1 ns | SDC check passes | `make signoff`, 2caef5e |
| mean register arrival of `clk` at slow | release target 2.0 ns | 2.082 ns (typical 1.319, fast 0.887) | `make signoff`, 2caef5e |
| port registers | within 500 ps of the mean clock arrival (release target 400 ps) | 0.212 ns slow, 0.127 ns typical, 0.105 ns fast | `make signoff`, 2caef5e |
| port registers beside their pins | 60 um (the plan's reach) | 24.4 um farthest, 200 registers | `scripts/check_floorplan.py`, 2caef5e |
| max transition | 1.2 ns, and the Liberty pin limits | no pin over | `make signoff`, 2caef5e |
| clock-pin slew at typical | 150 ps | 131.34 ps worst, no pin over (198 ps at slow) | `make signoff`, 2caef5e; slow from `make tree-report` on sign-off's wires at f37a2ec |
| fanout | 8, clocks too | no pin over | `make signoff`, 2caef5e |
| antennas | the kit's rules | no net over | `make signoff`, 2caef5e |
| DRC and LVS | the kit's decks, no waiver | clean (the SRAMs are black boxes to the deck) | `make signoff`, 2caef5e |
| hold buffers | under 8% of cell area | 0.36% (183 cells) | `scripts/hold_share.py`, 2caef5e |
| clock skew between `clk` and `clk_ctrl` at transfer registers | 150 ps | 127 ps slow, 45 ps fast | `scripts/clock_skew.tcl`, 2caef5e |
| static IR drop | 2% a rail | 0.09% (1.09 mV) at 105.43 mW | `make signoff`, 2caef5e |
| read-to-output latency | at most 10 cycles | 9 cycles, with and without input starvation | `scripts/latency.sh`, 2caef5e |
| throughput | 975 luma samples a lane per 1000 cycles | 997 (1995 a kilocycle, 2 lanes) | bench `test=workload`, 2caef5e |
| cells | 64,000, synthesis at most 1.5 times that | 45,350 logic cells (50,211 with buffers and ties), 61,324 placed | `make signoff`, 2caef5e |
| cell area | | 833,911 um2 of standard cells after routing | `make signoff`, 2caef5e |
| die | at most 2,731,524 um2 | 2,731,523 um2 (2024.16 x 1349.46 um) | `make signoff`, 2caef5e |
| starting utilization | 52% of the core less the keep-out | 52.12% | `scripts/check_floorplan.py`, 2caef5e |
| placement density | under 70% in every 37.8 um bin | 67.0% worst bin | `scripts/check_floorplan.py`, 2caef5e |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | `make signoff`, 2caef5e |
| mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 (one survivor, below) | `make signoff`, 2caef5e |
| scan | eight chains, one clock each | 8 of 8 chains shift a pattern through | `scripts/scan_shift.sh`, 2caef5e |
| unknown control outputs after reset | none | none in 400 cycles (final netlist) | `scripts/four_state.sh`, 2caef5e |

The outdoor revision, from the same `make signoff` in the same fresh clone
of 2caef5e, which runs `make signoff-eco` on the base it built (run record
*Releases*, section *Release 1.3*).

| target | limit | outdoor | run, commit |
|---|---|---|---|
| power in the workload, typical corner | at most 110 mW | 105.50 mW | `make signoff`, 2caef5e |
| instances touched | at most 4% | 0.71% (260 added, 137 resized, 40 moved, of 61,324, in two rounds and one pass of the last stage) | `make signoff`, 2caef5e |
| setup, every corner and mode | no negative slack | +0.208 ns worst (slow, func) | `make signoff`, 2caef5e |
| hold, 60 ps uncertainty (110 ps between the clocks) | no negative slack | +0.178 ns slow, +0.100 ns typical, +0.034 ns fast | `make signoff`, 2caef5e |
| max transition | 0.8 ns, and the Liberty pin limits | no pin over: 0.7309 ns worst at slow; SRAM inputs 0.3036 ns at typical (limit 0.476) and 0.1838 ns at fast (limit 0.38) | `make signoff`, 2caef5e |
| clock-pin slew at typical | 150 ps | 131.34 ps | `make signoff`, 2caef5e |
| port registers | within 500 ps of the mean clock arrival (release target 400 ps) | 0.218 ns slow, 0.123 ns typical, 0.102 ns fast | `make signoff`, 2caef5e |
| frozen logic, clock tree, pins, outline | unchanged | sign-off's `frozen` passes; macros and supply shapes unchanged (`scripts/check_frozen_layout.py`) | `make signoff`, 2caef5e |
| hold buffers | under 8% of cell area | 0.65% (338 cells) | `scripts/hold_share.py`, 2caef5e |
| clock skew between the domains | 150 ps | 127 ps slow, 46 ps fast | `scripts/clock_skew.tcl`, 2caef5e |
| scan, four-state, latency | as the base | 8 of 8 chains, no unknown control output, 9 cycles | `make signoff`, 2caef5e |
| DRC, LVS, equivalence | clean | clean | `make signoff`, 2caef5e |
| stricter antenna deck | ratio 200, up to 220 may stand | 36 markers, worst ratio 201.7, all within 220 | `scripts/antenna_strict.sh`, 2caef5e |

## Release

Release 1.3 is built from commit 2caef5e. Both revisions are signed off:
one `make signoff` in a fresh clone of that commit, left untouched while it
ran, gave SIGNOFF PASS on both levels with every own check passing, `make
views` built both view sets and passed their read-back and timing at every
corner and mode, and `signoff run ... --release` passed on each level. Later
commits change records and documents only. Release 1.2 stays buildable from
f37a2ec, release 1.1 from a156357 (its records are at acdf994), and release
1.0 from acd7665. A checkout of this repository holds no release tags, so
the table names commits.

| release | commit | level | revision | state | run |
|---|---|---|---|---|---|
| 1.3 | 2caef5e | `riverain_ilu` | base, indoor part | **signed off**: SIGNOFF PASS (29 passed, `lock` passed), `--release` passes (30 passed), every own check passes, views pass, 105.43 mW | fresh clone, `make signoff`, `make views`; `--release` on its databases |
| 1.3 | 2caef5e | `riverain_ilu_eco` | outdoor part | **signed off**: SIGNOFF PASS (30 passed), `--release` passes (31 passed), every own check passes, views pass, 105.50 mW | fresh clone, `make signoff`, `make views`; `--release` on its databases |
| 1.2 | f37a2ec | `riverain_ilu` | base, indoor part | **signed off**: SIGNOFF PASS (29 passed, `lock` passed), `--release` passes (30 passed), every own check passes, 105.43 mW | clean checkout, `make signoff`; `--release` on its databases |
| 1.2 | f37a2ec | `riverain_ilu_eco` | outdoor part | **not signed off**: two pins at 0.8079 and 0.8051 ns against 0.8 ns at slow, the best of three passes; no `--release` run | clean checkout, `make signoff`; `--release` on its databases |
| 1.1 | a156357 (records acdf994) | `riverain_ilu` | base, indoor part | signed off: SIGNOFF PASS, `--release` passes, every own check passes, 125.56 mW | clean checkout, `make signoff` |
| 1.1 | a156357 (records acdf994) | `riverain_ilu_eco` | outdoor part | signed off: SIGNOFF PASS, `--release` passes, every own check passes | clean checkout, `make signoff` |
| 1.0 | acd7665 | `riverain_ilu` | base, indoor part | not signed off: clock-pin slew 150.08 ps against 150 ps on one pin at typical | clean checkout, `make signoff`, 5b017fa |
| 1.0 | acd7665 | `riverain_ilu_eco` | outdoor part | signed off on that base | clean checkout, `make signoff-eco`, f5a2d29 |

Release 1.1 does not meet release 1.2's power goal (110 mW), which the
locked limits now hold, so a checkout of a156357 judged by the current
limits would not pass `power_mw`.

The hand-off views of both revisions are built by `make views` (GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF, and an SDC for each mode
and corner), read back by `scripts/check_views.tcl` and timed by
`scripts/time_views.tcl` against the sign-off run of the same revision;
`doc/integration.rst` tells the chip team which set belongs to which part.
For release 1.3 both sets were built in the fresh clone, read back without a
failure (247 passes each), and timed within 5 ps of sign-off in all nine
sessions of each set (`func`, `shift` and the port arcs at slow, typical
and fast).
`LUMA_LANES` = 4 was synthesized and placed but not simulated; the released
block has 2 lanes.

## State of the work

Done: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, rows 23 to 41 from the reviews of the
clock-tree plan and of releases 1.1 and 1.2), the integration notes
(`doc/integration.rst`), the Python reference model with its stream and
window checks, the full RTL (frozen), the self-checking testbench (11 runs,
every output word checked), the constraints for `func` and `shift`, the flow
from synthesis through scan stitching, the project's own clock trees,
routing, three rounds of repair on extracted wires, a last setup repair by
resizing, and the GDS, the outdoor change in `eco/` with its last stage on
extracted wires, the hand-off views of
both revisions with their read-back and timing checks, and the project's own
checks.

Release 1.2 replaced the tree builder's clock tree (1,478 `sg13g2_buf_16`,
35.15 mW) with the project's own (run record *Clock trees of release 1.2*),
moved the clock pins to the west end of the east region, held `rst_n` at 1
in the shift constraints in place of excepting it, and fixed the Liberty
views, whose clock-to-output arcs counted the SDC's 20 fF output load twice
(79 to 92 ps at slow).

Release 1.3 traced the outdoor change's transition misses of release 1.2 to
nets routed two to five times their pin span around the SRAMs, which the
placement estimate misses, and gave the change a last stage on its own
extracted wires (run record *Releases*, section *Release 1.3*). The view
SDCs now come one per mode and corner with the budgets counted from the
mean arrival, a report shows that the stale parasitics of the first routed
repair round cannot hide a miss (run record *Stale parasitics in the first
repair round*), and the repair stages share their reroute steps
(`flow/reroute.tcl`).

Open:

- The release target of 2.0 ns for the mean `clk` register arrival at slow
  is missed: 2.082 ns. It stands in `signoff/pending` with its cause (the
  window gate's domain spans the die behind one gate).

Known weaknesses:

- One mutant survives: the clamp of the luma reference row at the bottom of
  the picture (`rtl/ilu_position.sv`, `value >= rows` in `clamp_row`). A scan
  of every legal height, ratio and field parity with the plan's formulas shows
  that the reference row stays inside the picture within the scaled region,
  and samples outside it are forced to zero, so no test at the ports can see
  it. The mutant proof did not decide it in its time.
- `LUMA_LANES` = 4 was synthesized and placed but not simulated by the bench,
  which cannot override parameters. The released block has 2 lanes.
- The four-state check runs on netlists, because Icarus 13 cannot read the
  RTL (a part select of a function result in `rtl/ilu_position.sv`).
- The SRAMs' abstracts carry no antenna values, so sign-off's antenna check
  cannot see nets into the macros' pins. The kit's stricter antenna deck
  (`scripts/antenna_strict.sh`) is run on both GDS by `make signoff` (at
  2caef5e 26 markers on the base and 36 on the outdoor change, worst ratio
  201.7 on both, within 220).
  The rise from 30 to 60 markers at release 1.1 was not traced.
- The DRC run treats the SRAMs as black boxes, so the 20 um seam between rows
  2 and 3 was not checked with the macros' full layout in place.
- The release run printed under drc that the kit's extra rules were not run
  on a release of over 10,000 cells. drc passed.
- The tree is balanced on placement estimates. On the routed wires of the
  first routed run its `clk` arrivals at slow spread 0.70 ns against 0.28 ns
  estimated, and `clk_ctrl` came out 0.21 ns later than estimated, which the
  0.2 ns lead of `CTS_CTRL_LEAD` was meant to absorb. In the release run
  `clk_ctrl` still came out 0.116 ns late on routed wires, and route repair
  gave 32 early `clk` transfer registers a `sg13g2_buf_8` of their own.
  The last setup repair steps up a leaf that those buffers overload (one in
  the release run).
- Route repair's rounds time the nets they change on estimates and lost
  about 0.2 ns each on the nets they rerouted. The last setup repair keeps
  0.3 ns of margin for that.
- The first repair round still reads the SPEF over the nets that it changes
  (in the release run 32 early transfer registers, one clock gate and two
  SRAM outputs put under buffers of their own), which gives 140 `STA-1651`
  warnings. `scripts/stale_spef_report.tcl` times every warned net stale,
  fresh and at sign-off: the stale values made the round under-repair one
  hold path by 29 ps, which the second round mended, and at sign-off the
  warned nets keep 0.035 ns of hold slack or more (run record *Stale
  parasitics in the first repair round*, the same on the builds of
  releases 1.2 and 1.3). The warnings stand.
- Reading a SPEF drops the estimates that a corner holds, so in the repair
  rounds a net that a move changed before the SPEF was read carries no wire
  until repair changes it again, despite the estimate that each round makes
  first (found by the same report). In the outdoor change's last stage the
  nets that it changed are likewise timed with no wire until the next
  extraction, which decides.
- In release 1.3's last stage, the `repair_design` that follows hold repair
  resized one register (`u_window/luma_window[1][81]`, to
  `sg13g2_sdfrbpq_2`). Why was not traced.
- The outdoor change's rounds still time the nets that they change on
  placement estimates. Timing them on global routes stopped on saved routes
  that miss moved pins (`RSZ-0074`), so the last stage mends what the
  estimate misses.

## Building and testing

The test command, also run by `.ci/run`, is

    make ci

It regenerates the shared cases and runs the model's checks, runs
`signoff run signoff/riverain_ilu.toml --only lock,design,bench,coverage,mutants`,
runs the flow through detailed placement (`make place`), the early sign-off
run on the placed database, the floorplan and chain check
(`scripts/check_floorplan.py`), the latency check and the four-state check.
It took 9.8 minutes on 15 cores at 2caef5e. `make signoff` rebuilds everything
from synthesis to the GDS, runs the whole sign-off with `--record`, and then
runs the project's own checks on the routed database: the floorplan and
chain check, the clock skew between `clk` and `clk_ctrl` at both corners
(`scripts/clock_skew.tcl`), the hold-buffer share (`scripts/hold_share.py`),
the scan shift simulation through every chain (`scripts/scan_shift.sh`), the
four-state check on the final netlist, the latency check and the kit's
stricter antenna deck (`scripts/antenna_strict.sh`), the last beside the
outdoor change. It builds that change on the base (`make eco`) and runs
`make signoff-eco`: the sign-off of `signoff/riverain_ilu_eco.toml` and the
same own checks on the change's database, with the frozen macro and grid
check (`scripts/check_frozen_layout.py`). In a fresh clone of 2caef5e the
command took 53 minutes from synthesis to the base's GDS, 81 minutes to the
end of the base's sign-off, 109 minutes to the outdoor change's GDS and 152
minutes in all, on 15 cores shared with other runs.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/lanes2/1_synth.v` |
| `make place` | scan replacement, floorplan, macros, pins, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make repair`, `make route`, `make final` | the clock trees (`flow/clock_tree.tcl`); timing repair; global and detailed routing with three rounds of repair on extracted wires (`flow/route_repair.tcl`) and a last setup repair by resizing (`flow/setup_repair.tcl`); the final database and GDS |
| `make tree-report` | arrival, slew, buffers by size and power of a clock tree per corner, on placement estimates or on a sign-off run's wires (`TREE_SPEF_DIR`) |
| `make eco` | the outdoor hold and transition change on the base's final database (`eco/`): two repair rounds, then the last stage on extracted wires, which fails with the pins if any is over its limit |
| `make eco-diagnosis` | a table of every pin within 5% of the 0.8 ns limit on each extraction of the outdoor change, with its driver, wire and the step that made it (`scripts/slew_diagnosis.tcl`) |
| `make room` | what the outdoor change will face on the base: slews between 0.8 and 1.2 ns, hold slack under 20 ps, bin density |
| `make signoff` | both revisions: the whole sign-off run with `--record` and the project's own checks on each |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner), read back by `scripts/check_views.tcl` and timed against sign-off by `scripts/time_views.tcl`; `make views-timing-wrong-spef` shows the timing check refusing a wrong SPEF |
| `make report-place` | timing and congestion of the placed database |
| `make model-check` | the model's case, window and stream checks |
| `make ci` | all of the above that CI runs |

`build/` holds every result. Make it a link to a folder outside the checkout
if you want results to survive a new clone.

## Tools

The project needs these installed tools, and no others:

- `signoff` 1.6d, the sign-off command, configured in `signoff/`;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`);
- Yosys 0.69 with its built-in `read_slang`;
- Verilator 5.046 and Icarus Verilog 13;
- KLayout with its Python module (`$PYTHON_EXE`);
- Python 3 (standard library only);
- the IHP SG13G2 kit (`$PDK_ROOT`), with its standard cells and SRAM macros.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the stream check |
| `eco/` | the outdoor hold and transition change: its script, make rules and constraint patches |
| `tests/cases/` | cases generated by `tests/cases/make_cases.py` |
| `flow/` | constraints and the flow's Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits; open items go in `signoff/pending`, absent while none stands |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |
