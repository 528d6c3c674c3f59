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

The base revision (indoor part) is routed and **not signed off**, by one
clock pin: a clean checkout's `make signoff` (commit 5b017fa) passes every
sign-off check but `clocks`, where one clock pin reads 150.08 ps of slew at
the typical corner against 150 ps, and every own check passes. The class
stays open after three attempts (`signoff/pending`, run record *Closure of
the base*). The outdoor revision is the base with the hold and transition
change of `eco/` (60 ps hold uncertainty, 0.8 ns transition limit), judged
by `signoff/riverain_ilu_eco.toml`, and it is signed off: SIGNOFF PASS with
every own check passing. The block has one level, so its own timing is the
flat timing.

## RTL freeze

The RTL is frozen at commit 7714592. After it, an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The 52%
rule gives a die of 2024.16 um by 1349.46 um (2,731,523 um2), with a core of
2004.00 um by 1326.78 um, which the locked limits now hold as a goal.

## Targets

Figures of the base come from `make signoff` in a clean checkout of
5b017fa (the fifth routed run; its DEF is byte-identical to that of the same
flow run in the working folder), unless the last column says otherwise.
f5a2d29 has the same flow. The run record is *Closure of the base*, and
`runs/signoff.csv` holds sign-off's figures.

| target | limit | base (indoor) | run, commit |
|---|---|---|---|
| core clock, slow corner, func | 7.142 ns, 0.21 ns setup uncertainty | +0.102 ns worst setup slack (typical +1.863, fast +2.531) | `make signoff`, 5b017fa |
| shift at 40 ns | no negative slack | +3.050 ns setup, +0.149 ns hold at slow | `make signoff`, 5b017fa |
| read-address loop (address register to A_ADDR) | kept in the records | +3.968 ns | `make report STAGE=6_final`, 5b017fa |
| row-buffer read (A_DOUT to capture register) | kept in the records | +1.444 ns | `make report STAGE=6_final`, 5b017fa |
| hold, 40 ps uncertainty (90 ps between the clocks) | no negative slack | +0.149 ns slow, +0.079 ns typical, +0.015 ns fast | `make signoff`, 5b017fa |
| port budgets | samples and modes in 3.2 ns, outputs 2.9 ns, AXI4-Lite 7.1 ns | SDC check passes | `make signoff`, 5b017fa |
| port registers | within 500 ps of the mean clock arrival | 0.489 ns at slow | `make signoff`, 5b017fa |
| port registers beside their pins | 60 um (the plan's reach) | 24.4 um farthest, 200 registers | `scripts/check_floorplan.py`, 5b017fa |
| max transition | 1.2 ns, and the Liberty pin limits | no pin over | `make signoff`, 5b017fa |
| clock-pin slew at typical | 150 ps | **150.08 ps on 1 of 5153 pins (open)** | `make signoff`, 5b017fa |
| fanout | 8, clocks too | no pin over | `make signoff`, 5b017fa |
| antennas | the kit's rules | no net over | `make signoff`, 5b017fa |
| DRC and LVS | the kit's decks, no waiver | clean (the SRAMs are black boxes to the deck) | `make signoff`, 5b017fa |
| hold buffers | under 8% of cell area | 0.46% (248 cells) | `scripts/hold_share.py`, 5b017fa |
| clock skew between `clk` and `clk_ctrl` at transfer registers | 150 ps | 107 ps slow, 79 ps fast | `scripts/clock_skew.tcl`, 5b017fa |
| static IR drop | 2% a rail | 0.11% (1.29 mV) at 125.6 mW | `make signoff`, 5b017fa |
| read-to-output latency | at most 10 cycles | 9 cycles, with and without input starvation | `scripts/latency.sh`, 5b017fa |
| throughput | 975 luma samples a lane per 1000 cycles | 997 (1995 a kilocycle, 2 lanes) | bench `test=workload`, 5b017fa |
| cells | 64,000, synthesis at most 1.5 times that | 45,350 logic cells (50,211 with buffers and ties), 61,865 placed | `make signoff`, 5b017fa |
| cell area | | 882,437 um2 of standard cells after routing | `make signoff`, 5b017fa |
| die | at most 2,731,524 um2 | 2,731,523 um2 (2024.16 x 1349.46 um) | `make signoff`, 5b017fa |
| starting utilization | 52% of the core less the keep-out | 52.12% | `scripts/check_floorplan.py`, 5b017fa |
| placement density | under 70% in every 37.8 um bin | 66.7% worst bin | `scripts/check_floorplan.py`, 5b017fa |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | `make signoff`, 5b017fa |
| mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 (one survivor, below) | `make signoff`, 5b017fa |
| scan | eight chains, one clock each | 8 of 8 chains shift a pattern through | `scripts/scan_shift.sh`, 5b017fa |
| unknown control outputs after reset | none | none in 400 cycles (final netlist) | `scripts/four_state.sh`, 5b017fa |

The outdoor revision, from `make signoff-eco` in the same clean checkout at
f5a2d29 on that base (run record *Outdoor hold and transition ECO*):

| target | limit | outdoor | run, commit |
|---|---|---|---|
| instances touched | at most 4% | 0.77% (316 added, 121 resized, 40 moved of 61,865) | `make signoff-eco`, f5a2d29 |
| setup, every corner and mode | no negative slack | +0.120 ns worst (slow, func) | `make signoff-eco`, f5a2d29 |
| hold, 60 ps uncertainty (110 ps between the clocks) | no negative slack | +0.032 ns worst (fast) | `make signoff-eco`, f5a2d29 |
| max transition | 0.8 ns, and the Liberty pin limits | no pin over (319 over 0.8 ns on the base) | `make signoff-eco`, f5a2d29 |
| clock-pin slew at typical | 150 ps | 148.75 ps | `make signoff-eco`, f5a2d29 |
| port registers | within 500 ps of the mean clock arrival | 0.488 ns | `make signoff-eco`, f5a2d29 |
| frozen logic, clock tree, pins, outline | unchanged | sign-off's `frozen` passes; macros and supply shapes unchanged (`scripts/check_frozen_layout.py`) | `make signoff-eco`, f5a2d29 |
| hold buffers | under 8% of cell area | 0.90% (491 cells) | `scripts/hold_share.py`, f5a2d29 |
| clock skew between the domains | 150 ps | 106 ps slow, 78 ps fast | `scripts/clock_skew.tcl`, f5a2d29 |
| DRC, LVS, equivalence | clean | clean | `make signoff-eco`, f5a2d29 |
| stricter antenna deck | ratio 200, up to 220 may stand | 30 markers, worst 205.9, none failing | `scripts/antenna_strict.sh`, f5a2d29 |

## Release

Release 1.0 is tagged `v1.0` in the repository. The outdoor level is
signed off and the base is not, by one clock pin, so the release goes on
from the best routed base and `signoff run ... --release` was not run.

| level | revision | state | run, commit |
|---|---|---|---|
| `riverain_ilu` | base, indoor part | not signed off: clock-pin slew 150.08 ps against 150 ps on one pin at typical; every other check and every own check passes | clean checkout, `make signoff`, 5b017fa |
| `riverain_ilu_eco` | outdoor part | **signed off**: SIGNOFF PASS, every own check passes | clean checkout, `make signoff-eco`, f5a2d29 on the base of 5b017fa's flow |

The hand-off views of both revisions are built by `make views` (GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF, SDC by mode) and read back
by `scripts/check_views.tcl`; `doc/integration.rst` tells the chip team which
set belongs to which part. `LUMA_LANES` = 4 was synthesized and placed but
not simulated; the released block has 2 lanes.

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
(setup -1.184 ns, port skew 1.108 ns, 181 slew misses). Route repair now
times its first round on global routes, after RSZ-0074 was traced to a
global route run after the clock balance buffers. The run record *Closure of
the base* gives each run, failed ones too.

Open: the base's clock-pin slew at typical (150.08 ps against 150 ps on
`u_window/stage1_row[22]`), after three attempts. A next attempt should give
the west column's port registers a clock branch of their own, so that the
leaf splits and the port skew stop trading against each other.

Not run as one command: the clean checkout built and judged the base with
`make signoff` at 5b017fa (started at 1338653 and updated before route
repair), and the outdoor change with `make signoff-eco` after an update to
f5a2d29, holding the base's files as built. The whole `make signoff` of
f5a2d29, which does both in one run, has not run from a fresh clone.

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
  net at ratio 201.1, within 220), on the fifth run's GDS and on the outdoor
  change's GDS (30 markers each, all within 220).
- The DRC run treats the SRAMs as black boxes, so the 20 um seam between rows
  2 and 3 was not checked with the macros' full layout in place.
- Route repair's second and third rounds time the nets they change on
  placement estimates. Each round's reroutes left fewer misses (49, 18, 9 at
  the start of the three rounds of the fifth run), so the third round is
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
It takes about 15 minutes on 15 cores. `make signoff` rebuilds everything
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
(`scripts/check_frozen_layout.py`). The base took about 110 minutes on 15
cores, shared with other runs, and the outdoor change about 50 more.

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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |
