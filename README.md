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

The block is routed once, with a GDS, and it is **not signed off**: the first
whole sign-off run fails on setup, hold, slew, antennas, DRC and the RTL
comparison (`signoff/pending`, run record *First whole sign-off run*).

## Targets

Figures come from the run folder and commit named in the last column. Timing
at placement uses ideal clocks and placement-estimated wires, so it is an
estimate of what routing will give.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, func | 7.142 ns, 0.21 ns setup uncertainty | worst setup slack -1.060 ns, TNS -51.3 ns (routed) | `signoff run`, c43474d |
| read-address loop (address register to A_ADDR) | kept in the records | +5.555 ns (routed, the flow's own extraction) | `make final`, c43474d |
| row-buffer read (A_DOUT to capture register) | | +0.970 ns (routed, the flow's own extraction, which reads about 2 ns more setup slack than sign-off) | `make final`, c43474d |
| hold, 40 ps uncertainty | no negative slack | -0.841 ns slow, -0.331 ns fast (routed) | `signoff run`, c43474d |
| port budgets | samples and modes in 3.2 ns, outputs 2.9 ns, AXI4-Lite 7.1 ns | SDC check passes | `signoff run`, c43474d |
| max transition on core nets | 1.2 ns | 364 pins over, worst 2.41 ns (routed, no repair after routing) | `signoff run`, c43474d |
| hold buffers | under 8% of cell area | 0.16% (84 cells) | `make route`, c43474d |
| clock skew between `clk` and `clk_ctrl` at transfer registers | 150 ps | 414 ps slow, 171 ps fast (routed) | `scripts/clock_skew.tcl`, c43474d |
| static IR drop | 2% a rail | passes the sign-off check | `signoff run`, c43474d |
| read-to-output latency | at most 10 cycles | 9 cycles, with and without input starvation | `scripts/latency.sh`, 94fb646 |
| throughput | 975 luma samples a lane per 1000 cycles | 997 (1995 a kilocycle, 2 lanes) | bench `test=workload`, 4575217 |
| cells | 64,000, synthesis at most 1.5 times that | 47,354 logic cells, 630,200 um2 | `make synth`, 4575217 |
| starting utilization | 52% of the core less the keep-out | 52.14% | `make place`, a9a4ffb |
| placement density | under 70% in every 37.8 um bin | 67.8% worst bin | `make place`, a9a4ffb |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | `signoff --only coverage`, 94fb646 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (one survivor, below) | `signoff --only mutants`, 94fb646 |

## State of the work

Done: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the integration notes, the Python
reference model with its stream and window checks, the full RTL, the
self-checking testbench (11 runs, every output word checked), the constraints
for `func` and `shift`, the flow through scan stitching, clock trees,
routing and GDS, a first whole sign-off run, and the project's own checks
(floorplan and chains, scan shift through every chain, latency, four-state
after reset, hold-buffer share, clock skew between the domains).

Open: timing, slew, antenna and clock-skew closure after routing, the cause
of the RTL comparison's 52 registers, the DRC markers (1,937 M2.b and 388
NW.b1 in the first GDS), the recorded sign-off
figures, the hand-off views built from the routed database, the RTL freeze,
and the hold and transition change for the outdoor part. `signoff/pending`
lists every open sign-off item with its figure.

Known weaknesses:

- One mutant survives: the clamp of the luma reference row at the bottom of
  the picture (`rtl/ilu_position.sv`, `value >= rows` in `clamp_row`). A scan
  of every legal height, ratio and field parity with the plan's formulas shows
  that the reference row stays inside the picture within the scaled region,
  and samples outside it are forced to zero, so no test at the ports can see
  it. The mutant proof did not decide it in its time.
- `LUMA_LANES` = 4 is synthesized and placed but not simulated by the bench,
  which cannot override parameters.
- The four-state check runs on the synthesized netlist, because Icarus 13
  cannot read the RTL (a part select of a function result in
  `rtl/ilu_position.sv`).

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
two and a half hours on 15 cores.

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
