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

The block is routed, with a GDS, and it is **not signed off**. The last whole
sign-off run (`make signoff` at commit b181793) leaves setup, hold at the fast
and typical corners, slew, capacitance, port skew and clock-pin slew open;
everything else passes, DRC and LVS included (`signoff/pending`, run record
*Second routed run*). The block has one level, so its own timing is
the flat timing.

## RTL freeze

The RTL is frozen at commit 7714592. After it, an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The 52%
rule gives a die of 2024.16 um by 1349.46 um (2,731,523 um2), with a core of
2004.00 um by 1326.78 um.

## Targets

Figures come from the run and commit named in the last column. `make
signoff` at b181793 built the layout and judged it; its figures are in
`runs/signoff.csv`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, func | 7.142 ns, 0.21 ns setup uncertainty | worst setup slack -1.184 ns, 15 endpoints, TNS -4.37 ns | `make signoff`, b181793 |
| read-address loop (address register to A_ADDR) | kept in the records | +4.084 ns | `make report STAGE=6_final`, b181793 |
| row-buffer read (A_DOUT to capture register) | kept in the records | +1.434 ns | `make report STAGE=6_final`, b181793 |
| hold, 40 ps uncertainty | no negative slack | met at slow, -0.001 ns typical (1 endpoint), -0.101 ns fast (14 endpoints) | `make signoff`, b181793 |
| port budgets | samples and modes in 3.2 ns, outputs 2.9 ns, AXI4-Lite 7.1 ns | SDC check passes | `make signoff`, b181793 |
| port registers | within 500 ps of the mean clock arrival | 1.108 ns late at slow (22 of 172) | `make signoff`, b181793 |
| max transition | 1.2 ns, and the Liberty pin limits | 181 pins over at slow, worst 3.93 ns at an SRAM data pin | `make signoff`, b181793 |
| clock-pin slew at typical | 150 ps | 468 ps on 3 of 5153 pins | `make signoff`, b181793 |
| fanout | 8, clocks too | no pin over | `make signoff`, b181793 |
| antennas | the kit's rules | no net over | `make signoff`, b181793 |
| DRC and LVS | the kit's decks, no waiver | clean (the SRAMs are black boxes to the deck) | `make signoff`, b181793 |
| hold buffers | under 8% of cell area | 0.78% (422 cells) | `scripts/hold_share.py`, b181793 |
| clock skew between `clk` and `clk_ctrl` at transfer registers | 150 ps | 111 ps slow, 49 ps fast | `scripts/clock_skew.tcl`, b181793 |
| static IR drop | 2% a rail | 0.19% | `make signoff`, b181793 |
| read-to-output latency | at most 10 cycles | 9 cycles, with and without input starvation | `scripts/latency.sh`, b181793 |
| throughput | 975 luma samples a lane per 1000 cycles | 997 (1995 a kilocycle, 2 lanes) | bench `test=workload`, b181793 |
| cells | 64,000, synthesis at most 1.5 times that | 45,350 logic cells (50,211 with buffers and ties) | `make signoff`, b181793 |
| cell area | | 875,925 um2 of standard cells after routing | `make signoff`, b181793 |
| starting utilization | 52% of the core less the keep-out | 52.12% | `scripts/check_floorplan.py`, b181793 |
| placement density | under 70% in every 37.8 um bin | 65.1% worst bin | `scripts/check_floorplan.py`, b181793 |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | `make signoff`, b181793 |
| mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 (one survivor, below) | `make signoff`, b181793 |
| scan | eight chains, one clock each | 8 of 8 chains shift a pattern through | `scripts/scan_shift.sh`, b181793 |
| unknown control outputs after reset | none | none in 400 cycles (final netlist) | `scripts/four_state.sh`, b181793 |

The SDCs set no clock-path transition limit, so the clock-slew script that
the plan asks for in that case has nothing to check, and the only clock-pin
slew figure is sign-off's at typical.

## State of the work

The floorplan and chain check failed on the routed database of b181793
because it followed `scan_en` only through plain buffers, and the repair had
put a delay cell on that net. The check now follows delay cells as well and
passes on the same database.

Done: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the integration notes, the Python
reference model with its stream and window checks, the full RTL (frozen),
the self-checking testbench (11 runs, every output word checked), the
constraints for `func` and `shift`, the flow from synthesis through scan
stitching, clock trees, routing, the repair on extracted wires and the GDS,
two whole sign-off runs, and the project's own checks (floorplan and chains,
scan shift through every chain, latency, four-state after reset, hold-buffer
share, clock skew between the domains), all of which pass on the second
routed database.

`make views` wrote every hand-off view (GDS, LEF, Liberty at slow, typical
and fast, netlist, SPEF, SDC) from the routed database of b181793, with the
views script reading the extraction into its one corner. The views have not
been read back by a chip-level run.

A trial that also held the sample and mode registers that write the macros,
and the mode map's own cells, beside their pins during global placement
improved setup at global route (-0.096 ns against -0.274 ns after repair),
but broke the 70% bin density (71.9%, two bins), so it was taken out again
(`runs/ports_trial.rst`).

`make signoff` from a clean checkout of ae29083 rebuilt everything from
synthesis to the GDS in 76 minutes on 15 cores and gave the same figures
(SIGNOFF OPEN, setup -1.184 ns, hold -0.101 ns), with every own check
passing. Its lock check had nothing to compare there.

Open: timing, slew and port-skew closure (the sample and mode port logic is
placed away from its pins in the signed-off run, `runs/route2.rst`), and the
hold and transition change for the outdoor part. `signoff/pending` lists every open
sign-off item with its figure.

Known weaknesses:

- One mutant survives: the clamp of the luma reference row at the bottom of
  the picture (`rtl/ilu_position.sv`, `value >= rows` in `clamp_row`). A scan
  of every legal height, ratio and field parity with the plan's formulas shows
  that the reference row stays inside the picture within the scaled region,
  and samples outside it are forced to zero, so no test at the ports can see
  it. The mutant proof did not decide it in its time.
- `LUMA_LANES` = 4 is synthesized and placed but not simulated by the bench,
  which cannot override parameters.
- The four-state check runs on netlists, because Icarus 13 cannot read the
  RTL (a part select of a function result in `rtl/ilu_position.sv`).
- The SRAMs' abstracts carry no antenna values, so sign-off's antenna check
  cannot see nets into the macros' pins, and the kit's stricter antenna deck
  has not been run on the GDS.
- The DRC run treats the SRAMs as black boxes. The NW.b1 markers of the first
  GDS came from that view at the abutted seam; with the rows apart there are
  none, but the seam was not checked with the macros' full layout in place.
- Timing before routing uses the platform's wire models at nominal
  capacitance, while sign-off reads the slow corner 12% higher, so placement
  and global-route slack are optimistic.
- The repair on extracted wires times the nets it changes on placement
  estimates, which do not see detours around the macros.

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
four-state check on the final netlist and the latency check. It takes about
80 minutes on 15 cores.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/lanes2/1_synth.v` |
| `make place` | scan replacement, floorplan, macros, pins, power grid, global placement with scan stitching, detailed placement |
| `make repair`, `make route`, `make final` | clock trees and timing repair; global and detailed routing with the repair on extracted wires (`flow/eco.tcl`); the final database and GDS |
| `make signoff` | the whole sign-off run with `--record` and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
| `tests/cases/` | cases generated by `tests/cases/make_cases.py` |
| `flow/` | constraints and the flow's Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |
