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

Both revisions are signed off. The base revision (indoor part) and the
outdoor revision, which is the base with the hold and transition change of
`eco/` (60 ps hold uncertainty, 0.8 ns transition limit) and is judged by
`signoff/riverain_ilu_eco.toml`, were built from synthesis and judged by one
`make signoff` in a clean checkout of a156357: SIGNOFF PASS on both levels,
with every own check passing. `signoff run ... --release` then passed on
each level (run record *Release 1.1*). The block has one level, so its own
timing is the flat timing.

## RTL freeze

The RTL is frozen at commit 7714592. After it, an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The 52%
rule gives a die of 2024.16 um by 1349.46 um (2,731,523 um2), with a core of
2004.00 um by 1326.78 um, which the locked limits now hold as a goal.

## Targets

Figures of the base come from `make signoff` in a clean checkout of
a156357 (the seventh routed run; its DEF is byte-identical to that of the
same flow run in the working folder), unless the last column says otherwise.
The run record is *Closure of the base*, and `runs/signoff.csv` holds
sign-off's figures.

| target | limit | base (indoor) | run, commit |
|---|---|---|---|
| core clock, slow corner, func | 7.142 ns, 0.21 ns setup uncertainty | +0.116 ns worst setup slack (typical +1.861, fast +2.530) | `make signoff`, a156357 |
| shift at 40 ns | no negative slack | +3.050 ns setup, +0.148 ns hold at slow | `make signoff`, a156357 |
| read-address loop (address register to A_ADDR) | kept in the records | +3.969 ns | `make report STAGE=6_final`, a156357 |
| row-buffer read (A_DOUT to capture register) | kept in the records | +1.444 ns | `make report STAGE=6_final`, a156357 |
| hold, 40 ps uncertainty (90 ps between the clocks) | no negative slack | +0.148 ns slow, +0.079 ns typical, +0.017 ns fast | `make signoff`, a156357 |
| port budgets | samples and modes in 3.2 ns, outputs 2.9 ns, AXI4-Lite 7.1 ns | SDC check passes | `make signoff`, a156357 |
| port registers | within 500 ps of the mean clock arrival | 0.489 ns at slow | `make signoff`, a156357 |
| port registers beside their pins | 60 um (the plan's reach) | 24.4 um farthest, 200 registers | `scripts/check_floorplan.py`, a156357 |
| max transition | 1.2 ns, and the Liberty pin limits | no pin over | `make signoff`, a156357 |
| clock-pin slew at typical | 150 ps | 104.39 ps worst, no pin over | `make signoff`, a156357 |
| fanout | 8, clocks too | no pin over | `make signoff`, a156357 |
| antennas | the kit's rules | no net over | `make signoff`, a156357 |
| DRC and LVS | the kit's decks, no waiver | clean (the SRAMs are black boxes to the deck) | `make signoff`, a156357 |
| hold buffers | under 8% of cell area | 0.44% (238 cells) | `scripts/hold_share.py`, a156357 |
| clock skew between `clk` and `clk_ctrl` at transfer registers | 150 ps | 109 ps slow, 80 ps fast | `scripts/clock_skew.tcl`, a156357 |
| static IR drop | 2% a rail | 0.11% (1.29 mV) at 125.6 mW | `make signoff`, a156357 |
| read-to-output latency | at most 10 cycles | 9 cycles, with and without input starvation | `scripts/latency.sh`, a156357 |
| throughput | 975 luma samples a lane per 1000 cycles | 997 (1995 a kilocycle, 2 lanes) | bench `test=workload`, a156357 |
| cells | 64,000, synthesis at most 1.5 times that | 45,350 logic cells (50,211 with buffers and ties), 61,865 placed | `make signoff`, a156357 |
| cell area | | 882,308 um2 of standard cells after routing | `make signoff`, a156357 |
| die | at most 2,731,524 um2 | 2,731,523 um2 (2024.16 x 1349.46 um) | `make signoff`, a156357 |
| starting utilization | 52% of the core less the keep-out | 52.12% | `scripts/check_floorplan.py`, a156357 |
| placement density | under 70% in every 37.8 um bin | 66.7% worst bin | `scripts/check_floorplan.py`, a156357 |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | `make signoff`, a156357 |
| mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 (one survivor, below) | `make signoff`, a156357 |
| scan | eight chains, one clock each | 8 of 8 chains shift a pattern through | `scripts/scan_shift.sh`, a156357 |
| unknown control outputs after reset | none | none in 400 cycles (final netlist) | `scripts/four_state.sh`, a156357 |

The outdoor revision, from the same `make signoff` in the same clean
checkout of a156357, which runs `make signoff-eco` on the base it built (run
record *Outdoor hold and transition ECO*, section *On the signed-off base*):

| target | limit | outdoor | run, commit |
|---|---|---|---|
| instances touched | at most 4% | 0.78% (326 added, 119 resized, 40 moved of 61,865) | `make signoff`, a156357 |
| setup, every corner and mode | no negative slack | +0.150 ns worst (slow, func) | `make signoff`, a156357 |
| hold, 60 ps uncertainty (110 ps between the clocks) | no negative slack | +0.172 ns slow, +0.086 ns typical, +0.033 ns fast | `make signoff`, a156357 |
| max transition | 0.8 ns, and the Liberty pin limits | no pin over, worst 0.771 ns (326 over 0.8 ns on the base, worst 0.993 ns) | `make signoff`, a156357 |
| clock-pin slew at typical | 150 ps | 104.41 ps | `make signoff`, a156357 |
| port registers | within 500 ps of the mean clock arrival | 0.492 ns | `make signoff`, a156357 |
| frozen logic, clock tree, pins, outline | unchanged | sign-off's `frozen` passes; macros and supply shapes unchanged (`scripts/check_frozen_layout.py`) | `make signoff`, a156357 |
| hold buffers | under 8% of cell area | 0.90% (488 cells) | `scripts/hold_share.py`, a156357 |
| clock skew between the domains | 150 ps | 105 ps slow, 78 ps fast | `scripts/clock_skew.tcl`, a156357 |
| DRC, LVS, equivalence | clean | clean | `make signoff`, a156357 |
| stricter antenna deck | ratio 200, up to 220 may stand | 50 markers, worst 206.8, none failing | `scripts/antenna_strict.sh`, a156357 |

## Release

Release 1.1 is tagged `v1.1`. Both levels are signed off: one `make
signoff` in a clean checkout of a156357 built and judged both, and
`signoff run ... --release` passed on each (run record *Release 1.1*).
Commits after a156357 add only records and documents. Release 1.0 (tag
`v1.0`, acd7665) went out with the base not signed off, by one clock pin,
and is replaced by 1.1, whose base layout differs in the clock buffers of
one leaf and the repairs that followed.

| release | level | revision | state | run, commit |
|---|---|---|---|---|
| 1.1 | `riverain_ilu` | base, indoor part | **signed off**: SIGNOFF PASS, `--release` passes, every own check passes | clean checkout, `make signoff`, a156357; `--release` on the same flow |
| 1.1 | `riverain_ilu_eco` | outdoor part | **signed off**: SIGNOFF PASS, `--release` passes, every own check passes | clean checkout, `make signoff`, a156357; `--release` on the same flow |
| 1.0 | `riverain_ilu` | base, indoor part | not signed off: clock-pin slew 150.08 ps against 150 ps on one pin at typical | clean checkout, `make signoff`, 5b017fa |
| 1.0 | `riverain_ilu_eco` | outdoor part | signed off on that base | clean checkout, `make signoff-eco`, f5a2d29 |

The hand-off views of both revisions are built by `make views` (GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF, SDC by mode) and read back
by `scripts/check_views.tcl`; `doc/integration.rst` tells the chip team which
set belongs to which part. For 1.1 both sets were built in the clean
checkout of a156357 and read back with 241 passes and no failure each.
`LUMA_LANES` = 4 was synthesized and placed but not simulated; the released
block has 2 lanes.

## State of the work

Done: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, rows 16 to 22 from the review of the
routed layout), the integration notes (`doc/integration.rst`), the Python
reference model with its stream and window checks, the full RTL (frozen),
the self-checking testbench (11 runs, every output word checked), the
constraints for `func` and `shift`, the flow from synthesis through scan
stitching, clock trees, routing, three rounds of repair on extracted wires
and the GDS, the outdoor change in `eco/`, the hand-off views of both
revisions with their read-back check, and the project's own checks.

The closure moved the macro block 50 um east to open a column of standard
cells along the west edge, spread the stream and AXI4-Lite pins along their
edges, and held every data port register beside its pin during global
placement. That removed the cause of every miss of the b181793 layout
(setup -1.184 ns, port skew 1.108 ns, 181 slew misses). Route repair times
its first round on global routes, after RSZ-0074 was traced to a global
route run after the clock balance buffers, and it splits far clock leaves
with one buffer for each group of far registers, which took the last
clock-pin slew miss (150.08 ps) to 104.39 ps. The run record *Closure of
the base* gives each run, failed ones too.

Open: nothing. `signoff/pending` was removed with its last row, since
nothing failed under it.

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
  (`scripts/antenna_strict.sh`) passed on the b181793 GDS (20 markers on one
  net at ratio 201.1, within 220), on the fifth run's GDS and its outdoor
  change's GDS (30 markers each), and on the GDS of both revisions at
  a156357 (60 markers on the base, worst ratio 207.4; 50 on the outdoor
  change, worst 206.8), all within 220.
- The DRC run treats the SRAMs as black boxes, so the 20 um seam between rows
  2 and 3 was not checked with the macros' full layout in place.
- Route repair's second and third rounds time the nets they change on
  placement estimates. Each round's reroutes left fewer misses (49, 18 and 0
  at the start of the three rounds of the seventh run), so the third round is
  there to mend the second's.
- The clock buffers that route repair adds after the tree (split leaves, one
  early transfer register) are made in the database, because insert_buffer
  found no pins by name for registers whose names hold brackets.

## Building and testing

The test command, also run by `.ci/run`, is

    make ci

It regenerates the shared cases and runs the model's checks, runs
`signoff run signoff/riverain_ilu.toml --only lock,design,bench,coverage,mutants`,
runs the flow through detailed placement (`make place`), the early sign-off
run on the placed database, the floorplan and chain check
(`scripts/check_floorplan.py`), the latency check and the four-state check.
It took 9 minutes on 15 cores at a156357. `make signoff` rebuilds everything
from synthesis to the GDS, runs the whole sign-off with `--record`, and then
runs the project's own checks on the routed database: the floorplan and
chain check, the clock skew between `clk` and `clk_ctrl` at both corners
(`scripts/clock_skew.tcl`), the hold-buffer share (`scripts/hold_share.py`),
the scan shift simulation through every chain (`scripts/scan_shift.sh`), the
four-state check on the final netlist, the latency check and the kit's
stricter antenna deck (`scripts/antenna_strict.sh`). It then builds the
outdoor change on the base (`make eco`) and runs `make signoff-eco`: the
sign-off of `signoff/riverain_ilu_eco.toml` and the same own checks on the
change's database, with the frozen macro and grid check
(`scripts/check_frozen_layout.py`). In a clean checkout of a156357 the
whole command took 138 minutes on 15 cores, shared with other runs.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/lanes2/1_synth.v` |
| `make place` | scan replacement, floorplan, macros, pins, power grid, global placement with scan stitching, detailed placement |
| `make repair`, `make route`, `make final` | clock trees and timing repair; global and detailed routing with three rounds of repair on extracted wires (`flow/route_repair.tcl`); the final database and GDS |
| `make eco` | the outdoor hold and transition change on the base's final database (`eco/`) |
| `make room` | what the outdoor change will face on the base: slews between 0.8 and 1.2 ns, hold slack under 20 ps, bin density |
| `make signoff` | both revisions: the whole sign-off run with `--record` and the project's own checks on each |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF, SDC), read back by `scripts/check_views.tcl` |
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
