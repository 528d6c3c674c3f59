# Riverain-ILU

Riverain-ILU is the inter-layer upsampler of a four-channel camera encoder's
H.264 SVC spatial enhancement layer. It resamples a base picture of up to 960
samples a row to enhancement resolution at ratios from 1.5 to 2, with the
4-tap texture filter in intra macroblocks and bilinear residual upsampling
elsewhere, the annex's transform-block rule for residual, constrained-intra
substitution, cropping, field pictures, chroma phases and the position
precision of each level. It is one flat block, `riverain_ilu`, in IHP
SG13G2 at 140 MHz, with eight 256x48 row buffers and one 256x16 mode map. The
block is built with two luma lanes, the count that the first synthesis chose,
and as a four-lane derivative, `riverain_ilu_lanes4`.

![Routed block of release 1.8 (RTL of cebef18, flow of 27f10c4): row
buffers at the north-west, generator (orange), window (dark blue), luma
lanes (teal), chroma lanes (green), output (yellow), control (light blue);
the keep-out is hatched](runs/routed.png)

Release 1.8 maps the point rows of the kinds of a field picture with the
field's heights above level 3, as the H.264 SVC annex does (section
*Resampling against the annex*, RTL of cebef18), and lays out every level
in the outline that the 52% rule gives within the locked die goals:
2092.32 x 1394.82 um at two lanes (52.05%) and 2330.40 x 1553.58 um at four
(51.96%). Its release build, `make signoff` on 27f10c4 in one checkout, passed sign-off (SIGNOFF PASS) and every own check on all three levels: the released block, its outdoor revision with the hold and transition change of `eco/`, and the four-lane derivative, whose routing now ends with a wire repair stage, which mends its one setup miss, and antenna diodes at the SRAM inputs, which mend the stricter antenna deck's one failing net.
No row is open in sign-off's pending list. The annex's construction of
intra samples in non-intra macroblocks is not built, because it needs more
row buffers than the requirements give.

## Targets

Figures come from the release build of release 1.8 (run record
*Releases*, section *Release 1.8*): `make signoff` on 27f10c4 in one
checkout, with its build folder under `/var/cache`, which built the
released block, its outdoor revision and the four-lane derivative side by
side and ran sign-off with `--record` and the project's own checks; then
`make views` and `make report STAGE=6_final` on the same databases.
`runs/signoff.csv` holds sign-off's figures. The figures of earlier
releases are in the run record *Releases*.

| target | limit | base (indoor) | outdoor | four lanes |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 29 passed |
| power in the workload, typical corner | at most 110 mW (no limit at four lanes) | 108.70 mW (clock network 15.74 mW) | 108.75 mW (clock network 15.73 mW) | 151.77 mW (clock network 22.79 mW) |
| setup, slow corner, `func`, 0.21 ns uncertainty | no negative slack | +0.084 ns (typical +1.697, fast +2.361) | +0.039 ns (typical +1.684, fast +2.352) | +0.137 ns (typical +1.769, fast +2.398) |
| shift at 40 ns | no negative slack | +26.397 ns setup, +0.032 ns hold | +26.392 ns setup, +0.050 ns hold | +26.014 ns setup, +0.032 ns hold |
| hold, 40 ps uncertainty (60 ps outdoor) | no negative slack | +0.140 ns slow, +0.086 typical, +0.032 fast | +0.206 ns slow, +0.103 typical, +0.050 fast | +0.179 ns slow, +0.094 typical, +0.032 fast |
| clock-gating checks at the gates and copies | no negative slack | +0.297 ns setup (slow), +0.285 ns hold (fast) | +0.277 ns setup (slow), +0.266 ns hold (fast) | +0.442 ns setup (slow), +0.370 ns hold (fast) |
| mean register arrival of `clk` at slow | release target 2.0 ns | 1.773 ns (typical 1.123, fast 0.757) | 1.772 ns (typical 1.122, fast 0.756) | 1.808 ns (typical 1.152, fast 0.778) |
| port registers from the mean arrival | 500 ps (release target 400 ps) | 0.202 ns slow, 0.151 typical, 0.124 fast | 0.202 ns slow, 0.151 typical, 0.124 fast | 0.157 ns slow, 0.099 typical, 0.071 fast |
| port registers beside their pins | 60 um | 200 registers within 60 um | as the base | 200 registers within 60 um |
| max transition | 1.2 ns (0.8 ns outdoor), and the Liberty pin limits | no pin over | no pin over; worst 0.7476 ns at slow | no pin over |
| clock-pin slew at typical | 150 ps | 117.68 ps | 118.66 ps | 106.55 ps |
| fanout, antennas | 8, clocks too; the kit's rules | no pin over, no net over | no pin over, no net over | no pin over, no net over |
| DRC, LVS, equivalence | the kit's decks, no waiver | clean (the SRAMs are black boxes to the deck) | clean | clean |
| stricter antenna deck | ratio 200, up to 220 may stand | no marker | 10 markers, worst ratio 200.3, all within 220 | 30 markers, worst ratio 200.6, all within 220 (after 32 diodes at SRAM inputs; 38 markers and 8 failing at ratio 230.8 without them) |
| hold buffers | under 8% of cell area | 0.12% (69 cells) | 0.21% (122 cells) | 0.06% (48 cells) |
| skew between `clk` and `clk_ctrl` at transfer registers | 150 ps | 110 ps slow, 68 ps fast | 107 ps slow, 68 ps fast | 97 ps slow, 79 ps fast |
| stale parasitics of the repair rounds | every warned net within its margin | 10 warned nets, none below its margin | not run | 15 warned nets, none below its margin |
| static IR drop | 2% a rail | 0.16% (1.94 mV) | 0.16% (1.94 mV) | 0.14% (1.71 mV) |
| read-to-output latency | at most 10 cycles | 9 cycles, with and without input starvation | 9 cycles | 8 cycles |
| read-address loop, row-buffer read (exit criterion 1) | positive slack at slow | +3.343 ns, +1.463 ns | | +3.881 ns, +1.459 ns |
| throughput | 975 luma samples a lane per 1000 cycles | 997 (1995 a kilocycle, 2 lanes) | as the base | 995 (3983 a kilocycle, 4 lanes) |
| cells | 64,000, synthesis at most 1.5 times that | 51,034 logic cells (56,390 with buffers and ties), 69,514 placed | as the base, 69,664 placed | 76,071 logic cells (86,676 with buffers and ties), over the 64,000 but within 1.5 times, so sign-off's `size` passes; 102,516 placed |
| cell area | | 945,257 um2 of standard cells after routing | 947,507 um2 | 1,354,791 um2 |
| die | at most 2,960,000 um2 (3,680,000 um2 at four lanes) | 2,918,410 um2 (2092.32 x 1394.82 um) | as the base | 3,620,463 um2 (2330.40 x 1553.58 um) |
| starting utilization | 52% of the core less the keep-out | 52.05% | as the base | 51.96% |
| placement density | under 70% in every 37.8 um bin | 67.1% worst bin | as the base | 69.7% worst bin |
| instances touched by the outdoor change | at most 4% | | 0.38% (150 added, 101 resized, 43 moved over two rounds, of 69,514) | |
| frozen logic, clock tree, pins, outline | unchanged | | sign-off's `frozen` passes; macros and supply shapes unchanged (`scripts/check_frozen_layout.py`) | |
| coverage | 90% of lines and branches | 99.43% lines, 99.12% branches | as the base | 99.43% lines, 99.13% branches |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 (survivors below) | as the base | 28 of 30, 20 of 20 |
| scan | eight chains, one clock each | 8 of 8 chains shift a pattern through | 8 of 8 | 8 of 8 |
| unknown control outputs after reset | none | none in 400 cycles (final netlist) | none | none |
| hand-off views | read back clean, timing within 5 ps of sign-off | read back clean (232 ports), timed within 5 ps of sign-off in 9 of 9 sessions | read back clean (232 ports), timed within 5 ps of sign-off in 9 of 9 sessions | read back clean (232 ports), timed within 5 ps of sign-off in 9 of 9 sessions |

The read-address loop and the row-buffer read path come from `make report
STAGE=6_final` on each level's final database (its own extraction at slow);
the paths are in the run record *Releases*, section *Release 1.8*.

The four-lane derivative (`designs/riverain_ilu_lanes4.json`, limits in
`signoff/riverain_ilu_lanes4.limits.toml`) sets the define `ILU_LUMA_LANES`
to 4 and has its own outline and die goal and no power goal (plan, section
*Four-lane derivative*).

![Routed four-lane derivative of release 1.8, same colours: the extra lanes
fill the south and east of the larger outline](runs/routed_lanes4.png)

## Resampling against the annex

The resampling rules were read against the H.264 SVC annex, with the SVC
reference software as its worked form (run record *Resampling against the
H.264 SVC annex*). The model, the testbench and the RTL had all followed the
plan, so every comparison passed while the plan departed from the annex.
Commits a9a58e6 and 506fefd change the plan, the model, the cases, the
testbench's model and the RTL together:

- Residual samples take the nearer sample of a tap pair that a
  transform-block edge splits, row by row and then down the kept column, and
  taps in intra macroblocks read as 0. On the 32x32 to 64x64 picture with
  luma 40 and -40 on either side of column 8, luma `x` = 16 of row 0 is now
  -40 (was 40).
- `CONFIG.LEVEL_ABOVE_3` (bit 3) selects the annex's position precision
  above level 3, which the 720p and 1080p layers need. The generator's
  quotients grow from 16 to 28 bits and its accumulators from 29 to 41.
- The block supports two picture structures, a progressive frame over a
  progressive base and a field over the base field picture of the same
  parity. `CONFIG.REF_INTERLACED` (bit 11) must equal `FIELD`, and the mode
  words' field flag is stored and not used (plan, section *Picture
  structures*).
- A STATUS read that shows `BUSY` low already counts the picture, from 3
  `clk` cycles after its last transfer.
- The map fetcher stops one macroblock column after the column of the
  first tap of a row's last window, after the new level test found rows of
  a narrow crop 58 cycles apart where the plan gives 34. The column count is registered (7ce4456), since
  its compare chain missed the clock by 0.6 ns in the first release build.
- The kind of each output sample follows its enhancement macroblock
  (080bd31, c5b1943). A macroblock is predicted from intra texture (I_BL)
  only when all 16 of its sample points map into intra base macroblocks,
  and every other macroblock inside the scaled region takes the residual,
  as in the annex's derivation of the inter-layer macroblock type. The block
  had taken the kind from the macroblock of each sample's reference tap. On
  the 32x32 to 48x48 picture with intra base column 0, words 4 to 6 of
  every scaled row are now residual (word 4 of row 0: luma 0 0 0 0, was 100
  100 100 100), and at the 1080p ratio word 8 of every row is 10 where the
  block gave 100. The fetcher reads the two point rows of each macroblock row
  from the mode map in a kind pass, and the plan's section *Streams* gives
  the mechanism.
- In a field picture the point rows of the kinds map with the field's
  heights, also for the shift above level 3 (cebef18), as the annex's
  derivation of reference layer macroblocks does. At 32x288 to 48x448
  (`CONFIG` 0xA2A or 0xA2E) rows 48 to 63 of the output field are now
  texture (row 48, word 0: luma 0 0 0 0, Cb 18, Cr 23 in the top field,
  was luma -30, Cb -20, Cr 10). A ninth division in the setup gives the
  kind scale, and the setup takes 716 cycles at two lanes (685 before) and
  774 at four.

Not changed: the annex constructs the samples of every macroblock that is
not intra from its intra neighbours before the texture filter. The block
takes the stored samples as texture, or the reference macroblock's nearest
sample under `CONSTRAINED_INTRA`, also where an I_BL macroblock's sample has
its reference tap in a macroblock that is not intra (plan, section
*Enhancement macroblocks*). The construction reaches three luma rows below
the tap rows, so it needs about 13 row buffers where the requirements fix
eight (design review, rows 75, 76 and 81). This stays open until the
memories are decided.

| check | result | run |
|---|---|---|
| model against a separate implementation of the annex's rules | 0 of 15,399,709 residual and 8,749,249 texture samples differ (texture whose taps leave intra macroblocks not compared) | model cross-check, 1,206 random pictures, 506fefd |
| model's I_BL map against a separate implementation of the plan's rule | 0 of 7,372,197 enhancement macroblocks differ (2,816,590 I_BL); both follow the plan's formula, since no public text of the annex's subclause was found | 3,000 random configurations (frame and field, both level settings, crops, 20%, 50% and 80% intra), 45b15c3 |
| model cases on the RTL | 18 of 18 at two and four lanes, every word equal; `macroblock_kind_field_level` differs in 192 of 2688 words on the RTL of 9f985ba | case runner outside the repository, full-rate streams, cebef18 |
| bench | 12 of 12 runs (16 of 16 items) at two and four lanes; `test=macroblock_kind` and `test=annex` fail on the RTL of 9f985ba (pictures `kind_field_top` and `kind_field_bottom`), `test=macroblock_kind` on the RTL before 080bd31, and each of the three tests of `test=annex` on the RTL of e9c1eca | `signoff run ... --only lock,design,bench` on 134d347 and sign-off of the release build |
| `make model-check` | cases, window rule and stream check pass at both level settings | `.ci/run` in a fresh clone of 10d1a0e |

## RTL freeze

The RTL is frozen at commit 7714592. After it, an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The 52%
rule gave a die of 2024.16 um by 1349.46 um (2,731,523 um2) for that RTL.
The locked limits allow the 52% outline of the RTL of cebef18: a die of at
most 2,960,000 um2 at two lanes and 3,680,000 um2 at four. The outlines are
2092.32 um by 1394.82 um (2,918,410 um2, 52.05%) and 2330.40 um by
1553.58 um (3,620,463 um2, 51.96%). To keep every bin under 70%, global
placement holds a strip along the north edge east of the row buffers and
one along the east edge to lower densities, stops at 7% overflow, and
detailed placement moves cells out of any bin still over 70% (plan,
section *Placement*).

## Release

Release 1.8 is the RTL of cebef18 built with the flow of 27f10c4
(run record *Releases*, section *Release 1.8*). One checkout of 27f10c4
ran `make signoff`, which built every level, and all three passed sign-off
and every own check. Its first build, on 530e72b, had missed setup at four
lanes by 0.344 ns on one long net; 6e18566 adds the wire repair stage
(`flow/wire_repair.tcl`), and 8ab822d and 10d1a0e correct the project's
stale-parasitics check, which had failed on both levels of that build. The
four-lane layout of 6e18566 then passed sign-off but failed the stricter
antenna deck on the mode map's address net `A_ADDR[1]`, and 27f10c4 adds
the stage `5_8_sram_diodes` (`flow/sram_diodes.tcl`,
`scripts/sram_antenna.py`), which only the four-lane level runs. The
released block's stages took the same files in all three commits, and its
figures and `runs/signoff.csv` rows are the same as in the 530e72b build.
No ECO script or patch in the tree serves only an earlier layout: `eco/` is
the outdoor change of release 1.8, and its transition stage also ends the
base flow. Release 1.7 stays buildable from 37d843a (RTL of 32179e9),
release 1.6 from 5488ea8, release 1.4 from 0d7444c, release 1.3 from
2caef5e, release 1.2 from f37a2ec, release 1.1 from a156357 (its records
are at acdf994), and release 1.0 from acd7665. A checkout of this
repository holds no release tags, so the table names commits.

| release | commit | level | revision | state | run |
|---|---|---|---|---|---|
| 1.8 | 27f10c4 (RTL of cebef18) | `riverain_ilu` | base, indoor part | **signed off**: SIGNOFF PASS (29 passed, `lock` passed), every own check passes, views pass, 108.70 mW | checkout of 27f10c4, `make signoff`; `make views-base` |
| 1.8 | 27f10c4 (RTL of cebef18) | `riverain_ilu_eco` | outdoor part | **signed off**: SIGNOFF PASS (30 passed, `lock` passed), every own check passes, views pass, 108.75 mW | the same checkout and command; `make views-outdoor` |
| 1.8 | 27f10c4 (RTL of cebef18) | `riverain_ilu_lanes4` | four-lane derivative, no outdoor revision | **signed off**: SIGNOFF PASS (29 passed, `lock` passed), every own check passes (clock skew 0.097 ns at slow, worst bin 69.7%, stricter antenna deck 30 markers within 220), views pass, 151.77 mW | the same checkout and command; `make views-lanes4` |
| 1.8 | 6e18566 (RTL of cebef18) | `riverain_ilu_lanes4` | four-lane derivative, second build | **not signed off**: SIGNOFF PASS (29 passed) and every other own check passes, but the stricter antenna deck fails: two gate shapes at ratio 230.8 against the 220 that may stand | clone, stages to `5_8_setup_repair` from `make signoff` on 530e72b; `make signoff-level` on 6e18566 |
| 1.8 | 530e72b (RTL of cebef18; stale check of 10d1a0e) | `riverain_ilu`, `riverain_ilu_eco` | base and outdoor, first build | passed sign-off (29 and 30 passed) and every own check, with the stale check of 10d1a0e; `--release` passed (30 and 31 passed); the same figures as the 27f10c4 build | fresh clone, `make signoff`; `make stale-spef` with 10d1a0e |
| 1.8 | 530e72b (RTL of cebef18) | `riverain_ilu_lanes4` | four-lane derivative, first build | **not signed off**: SIGNOFF FAIL, 28 passed, `slack` failed (-0.344 ns at slow, 7 endpoints in lane 1) | fresh clone, `make signoff` |
| 1.7 | 37d843a (RTL of 32179e9) | `riverain_ilu` | base, indoor part | **signed off, one limit open**: SIGNOFF PASS (28 passed), every own check passes, views pass, 109.86 mW; starting utilization 52.67% against 52% (`lanes2_utilization`) | clone, stages to `5_7_setup_repair` taken from the 32179e9 build; `make signoff-level`, `make views-base` |
| 1.7 | 37d843a (RTL of 32179e9) | `riverain_ilu_eco` | outdoor part | **signed off, one limit open**: SIGNOFF PASS (29 passed), every own check passes, views pass, 109.97 mW (0.03 mW under the limit); starting utilization as the base (`lanes2_eco_utilization`) | the same clone; `make signoff-level`, whose outdoor change failed with e26c532, then `make signoff-eco` with 37d843a; `make views-outdoor` |
| 1.7 | 37d843a (RTL of 32179e9) | `riverain_ilu_lanes4` | four-lane derivative, no outdoor revision | **signed off, one limit open**: SIGNOFF PASS (28 passed), every own check passes (clock skew 0.116 ns at slow), views pass, 152.14 mW; two placement bins at 74.6% against 70% (`lanes4_bin_density`) | the 32179e9 build's clone, resumed at `5_7_setup_repair`, brought to e26c532 before `5_9_slew_repair`; `make signoff-level`, `make views-lanes4` |
| 1.7 | 32179e9 | `riverain_ilu` | base, second build | **not signed off**: SIGNOFF FAIL, 27 passed, `electrical` failed (15 pins at up to 1.41 ns against 1.2 ns at slow) | clone, `make signoff-level`; stopped before the outdoor change and the four-lane layout finished |
| 1.7 | 45b15c3 | `riverain_ilu` | base, first build | **not signed off**: `slack` fails, -1.744 ns at slow in the kind unit (63 endpoints); every other group that ran passed | clone, restarted at `3_1_global_place` after 27fc176; stopped during sign-off |
| 1.6 | 5488ea8 | `riverain_ilu` | base, indoor part | **signed off, one limit open**: SIGNOFF PASS (28 passed), every own check passes, views pass, 105.24 mW; starting utilization 53.67% against 52% (`lanes2_utilization`) | clone, `make signoff-level`, restarted at `5_4_route_repair`; `make views-base` |
| 1.6 | 5488ea8 | `riverain_ilu_eco` | outdoor part | **signed off, one limit open**: SIGNOFF PASS (29 passed), every own check passes (the floorplan check once run again with the pending row of c19fa4a), views pass, 105.31 mW; starting utilization as the base | the same clone; `make signoff-eco`, `make views-outdoor` |
| 1.6 | 5488ea8 | `riverain_ilu_lanes4` | four-lane derivative, no outdoor revision | **not signed off**: SIGNOFF PASS (28 passed), views pass, but the skew between the clocks missed (0.180 ns at slow, `lanes4_clock_skew`) and the starting utilization is 53.71% (`lanes4_utilization`) | the same clone; `make signoff-level`, `make views-lanes4` |
| 1.5 | 3babe30 | `riverain_ilu_lanes4` | four-lane derivative | **not signed off**: SIGNOFF PASS (29 passed), but three own checks open (one bin at 70.1%, clock skew 0.176 ns at slow, views' shift setup 35 ps from sign-off) | 3babe30 build in a clone, built in steps |
| 1.4 | 0d7444c | `riverain_ilu` | base, indoor part | **signed off**: SIGNOFF PASS (29 passed, `lock` passed), `--release` passes (30 passed), every own check passes, views pass, 104.81 mW | fresh clone, `make signoff`, `make views`; `--release` on its databases |
| 1.4 | 0d7444c | `riverain_ilu_eco` | outdoor part | **signed off**: SIGNOFF PASS (30 passed), `--release` passes (31 passed), every own check passes, views pass, 104.89 mW | fresh clone, `make signoff`, `make views`; `--release` on its databases |
| 1.3 | 2caef5e | both | base and outdoor | **signed off**: SIGNOFF PASS, `--release` passes, every own check passes, views pass | fresh clone, `make signoff`, `make views` |
| 1.2 | f37a2ec | `riverain_ilu` | base | **signed off** | clean checkout, `make signoff` |
| 1.2 | f37a2ec | `riverain_ilu_eco` | outdoor part | **not signed off**: two pins at 0.8079 and 0.8051 ns against 0.8 ns at slow | clean checkout, `make signoff` |
| 1.1 | a156357 (records acdf994) | both | base and outdoor | signed off | clean checkout, `make signoff` |
| 1.0 | acd7665 | `riverain_ilu` | base | not signed off: clock-pin slew 150.08 ps against 150 ps on one pin at typical | clean checkout, `make signoff` |
| 1.0 | acd7665 | `riverain_ilu_eco` | outdoor part | signed off on that base | clean checkout, `make signoff-eco` |

Release 1.1 does not meet release 1.2's power goal (110 mW), which the
locked limits now hold, so a checkout of a156357 judged by the current
limits would not pass `power_mw`.

The hand-off views of every level are built by `make views` (GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF, and an SDC for each mode
and corner), read back by `scripts/check_views.tcl` and timed by
`scripts/time_views.tcl` against the sign-off run of the same revision;
`doc/integration.rst` tells the chip team which set belongs to which part.
Each SDC folds into its port budgets the clock arrival of the register
that the block's constraints count from, and states it beside the mean
arrival. For release 1.8: each of the three sets was built from the 27f10c4 build's databases, read back without a failure (232 signal ports each) and passed all nine timing sessions within 5 ps of sign-off.

## State of the work

Done: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the Python reference model with its stream and
window checks, the full RTL (frozen, then changed for the annex's rules),
the self-checking testbench (12 runs, every output word checked), the
constraints for `func` and `shift`, the flow from synthesis through scan
stitching, the project's own clock trees, routing, three rounds of repair
on extracted wires, a last setup repair by resizing (twice at four lanes,
then the wire repair and antenna diodes at the SRAM inputs), a transition
repair on the routed database, and the
GDS, the outdoor change in `eco/` with its last stage on extracted wires,
the hand-off views of every level with their read-back and timing checks,
and the project's own checks. What each release added is in the run record
*Releases*.

Open:

- The annex's construction of intra samples in non-intra macroblocks needs
  about 13 row buffers where the requirements fix eight (design review,
  rows 75, 76 and 81).
- Mutants 20 and 25 survive at both lane counts (below).
- `signoff run ... --release` was not run on the databases of the 27f10c4 build; it passed on the released block and its outdoor revision of the 530e72b build, whose figures are the same.

Known weaknesses:

- `scripts/sram_antenna.py`, which chooses the SRAM inputs that get a
  diode at four lanes, sees only the wires outside the macros and takes
  every input against one area limit. At the one pin that the deck has
  measured (`A_ADDR[1]` of the mode map, a gate of 0.201 um2) the macro
  adds 7.9 um2, so the limit of 20 um2 is a ratio of 139 there; other pins'
  gates and inner metal were not measured. The stricter deck on the GDS
  stays the check. The released block and its outdoor revision have no
  such diodes; their deck runs pass without them (no marker, and 10
  markers up to 200.3).
- `flow/sram_diodes.tcl` repeats the opening of `flow/wire_repair.tcl` and
  `flow/setup_repair.tcl` (the `duplicates` tool lists both), because
  moving it into `flow/reroute.tcl` would change an input of the released
  block's stages and build them again.
- The block has no slice input, so `CONSTRAINED_INTRA` treats the base
  picture as one slice.
- One transcription of the annex adds the bottom field flag to the row
  before the vertical position of a bottom field is computed. The reference
  software and the block do not. The official text was not read.
- Two mutants survive at both lane counts (28 of 30 killed), and no test at
  the ports was found that sees them. Mutant 25 gives the setup step that
  finds a row's last macroblock column the chroma scale, which differs from
  the luma scale only in rounding above level 3. A sweep moved the reached
  column by at most one, and simulations of those cases (816 to 1280 with an
  output of 64 at a left offset of 8, and 400 to 768 with an output of 592)
  at both lane counts gave the same output values and timing and the same
  base transfers, with only the mode-word transfers a few cycles apart,
  whose timing the interface leaves free. The narrow crop of
  `test=ratio15` (`crop_narrow`) is the configuration where it is active.
  Mutant 20 is the clamp of the luma reference row at the bottom of the
  picture (`rtl/ilu_position.sv`, `value >= rows` in `clamp_row`). A scan of
  every legal height, ratio and field parity with the plan's formulas shows
  that the reference row stays inside the picture within the scaled region,
  and samples outside it are forced to zero, so no test at the ports can see
  it. Both findings rest on these sweeps and scans, which were made on the
  RTL of release 1.6 (where they were mutants 21 and 0), not on a proof.
- The two-lane netlist of `rtl/ilu_position.sv` depends on the order of its
  items: a new signal or item above the stage 3 and 4 blocks renames
  slang's locals and reorders Yosys's wires, and ABC then maps the released
  level differently. The four-lane logic therefore sits at the end of the
  module, and `scripts/netlist_digest.sh` holds the two-lane netlist to the
  digest recorded in `runs/base_netlist.sha256` (now that of 080bd31's RTL)
  in `make ci` and `make signoff`. The annex changes, 7ce4456 and 080bd31
  moved that digest.
- The four-lane section of `rtl/ilu_position.sv` repeats the two-lane row
  engine, fetcher, readiness and release blocks with its changes (the
  `duplicates` tool lists 31 shared runs), because the two-lane blocks must
  stay as they are for the released netlist. A fix to one copy must be made
  to the other.
- At four lanes `fetch_begin` and the two-lane fetcher's release state are
  left unused in `rtl/ilu_position.sv`, and synthesis removes them. The
  four-lane fetcher frees map rows without waiting for reads in flight, on
  the argument that the single map port serves them first, which rests on
  the benches and not on a proof.
- The kind pass reads the map columns that a row reaches, which the
  fetcher's column count gives, and a column beyond them keeps the capture
  of an earlier macroblock row. The point columns of the last enhancement
  macroblock lie within that count by the plan's position rules. That rests
  on the benches and the generated cases, not on a proof.
- The model's stream check (`model/stream_check.py`) does not model the
  kind pass's map reads. The bench's row spacing checks see them, and they
  passed at both lane counts.
- The four-state check runs on netlists, because Icarus 13 cannot read the
  RTL (a part select of a function result in `rtl/ilu_position.sv`).
- The SRAMs' abstracts carry no antenna values, so sign-off's antenna check
  cannot see nets into the macros' pins. The kit's stricter antenna deck
  (`scripts/antenna_strict.sh`) is run on every level's GDS by `make
  signoff-level` (release 1.8 in the table above), and the four-lane flow
  puts diodes at the SRAM inputs that carry the most unprotected metal.
  The rise from 30 to 60 markers at release 1.1 was not traced.
- The DRC run treats the SRAMs as black boxes, so the 20 um seam between rows
  2 and 3 was not checked with the macros' full layout in place.
- The release run printed under drc that the kit's extra rules were not run
  on a release of over 10,000 cells. drc passed.
- The tree is balanced on placement estimates. On routed wires `clk_ctrl`
  came out later against `clk` than estimated by 0.16 to 0.39 ns across
  releases 1.3, 1.4 and the trial of the annex RTL, which the 0.3 ns lead
  of `CTS_CTRL_LEAD` now absorbs. In release 1.6 it came out 0.073 ns late
  on the released block, and route repair gave 23 early registers a clock
  buffer of their own, and 0.123 ns ahead at four lanes, where it added
  one balance buffer and gave 18 registers their own. In release 1.8 it
  came out 0.073 ns ahead on the released block and 0.063 ns ahead at four
  lanes, and the first route repair round added one balance buffer on
  each (run record *Releases*, section *Release 1.8*).
- Route repair's rounds time the nets they change on estimates and lost
  about 0.2 ns each on the nets they rerouted. The last setup repair keeps
  0.3 ns of margin for that.
- The stale-parasitics check (`scripts/stale_spef_report.tcl`) failed
  both levels of the 530e72b build on a clock leaf that two rounds each
  changed before their reads, for different registers; 8ab822d compares
  net and instance instead of net, and failed a copy of the released
  block's logs with one repeated register added, and 10d1a0e measures such
  a net once for each round. The four-lane level's first build was not
  checked again with it.
- The first repair round still reads the SPEF over the nets that it changes
  before the read. In release 1.4 that was one buffered SRAM output (two
  nets, four `STA-1651` warnings, against 140 in release 1.3), and such
  nets are now estimated on placement rather than left without wire.
  `scripts/stale_spef_report.tcl` on release 1.4's build passed (one
  warned net, which meets every margin at sign-off), and `make signoff` now
  runs it on every level.
- The route repair rounds keep every buffer, because buffer removal stopped
  a round on `GRT-0703`, and a trial with the flow of release 1.3 stopped on
  `GRT-0228` at a reroute. Neither error was traced inside the router.
- Chains of single-load buffers are removed after setup repair on
  placement and global routes and at the start of each last setup repair
  on the routed database, not in the route repair rounds, which keep every
  buffer and can string new ones. The chains go before the setup repair's
  incremental global route, since their removal inside it stopped on
  `GRT-0703`, and the merged nets are routed again from nothing.
- The wire repair (`flow/wire_repair.tcl`, four lanes only) places its
  repeaters by a fixed rule (15% of the way from the driver to the loads'
  centre) and times the new nets on placement estimates before it
  reroutes; its one repeater in release 1.8 was judged on the routed
  extraction only after the stage. A net that crosses the block on a
  failing path at the released block would get no repeater, since that
  level ends its routing at `5_7_setup_repair`.
- The tree stage's estimate of the mean `clk` arrival reads about 0.12 ns
  above sign-off (1.837 against 1.720 ns in release 1.4). The whole
  difference is the placement estimate of the clock wires (run record *Tree
  estimate and worst paths of release 1.4*), so trials judged on it carry
  that offset.
- The released block's worst setup path in release 1.8 (`g_lane[0].u_luma_lane/row_sum[1][1]` to `slope_weighted[19]`, +0.084 ns at slow, the path that the buffer chains had held to -0.016 ns on cebef18)
  was not traced further. At four lanes the first build's miss lay on
  lane 1's slope products, whose cells global placement spread over about
  900 um between the window and the lane's multipliers; the placement was
  not changed, and the wire repair mends the one long net.
- `scan_en`'s edges between shift and capture are timed in no mode, since
  both sign-off modes hold it constant, and the scan-shift simulation has
  no delays (design review, row 54).
- The four-lane placement's worst bin is 69.7%, 0.3 points under the
  plan's 70%, after detailed placement moved 25 cells out of six bins of
  up to 77.1%. The step moves cells a quarter bin past the bin's edge, so a
  bin beside a full one can rise; the floorplan check reads every bin after
  it.
- At four lanes the reroutes of the repair stages pass global-route overflow
  to the detailed router. It routed the overflowed nets to no violation in
  the four-lane builds of releases 1.5 to 1.8, and sign-off's DRC judges the
  result, but the overflow itself is not reported by the flow. After the
  repair on global-route wires the four-lane level routes every net again
  globally (`-congestion_iterations 100`), since the incremental reroute
  stopped on `GRT-0232` on cebef18; that reroute can move wires that the
  repair had timed.
- The release build of 27f10c4 ran in a checkout whose build folder held
  the stages of an earlier `make signoff` of fee37da on the same machine
  (the same stage inputs at both levels but the four-lane diode stage), so
  that command built every stage from synthesis and 27f10c4's `make
  signoff` built the four-lane level from `5_8_sram_diodes` and ran
  every sign-off and own check again. A fresh clone that builds all three
  levels from nothing at 27f10c4 was not run.
- The outdoor change's rounds still time the nets that they change on
  placement estimates. Timing them on global routes stopped on saved routes
  that miss moved pins (`RSZ-0074`), so the last stage mends what the
  estimate misses.
- The bench's field test of the point rows (`kind_field_top`,
  `kind_field_bottom` in `test=macroblock_kind`) uses one height pair
  (32x288 to 48x448), a top offset of 0, full-rate streams and no
  constrained intra; it checks row 48 word 0 by name and rows 48 to 63
  against the bench's model, whose point rows it first holds to the values
  worked by hand. Other height pairs rest on the generated case, the model
  and the case runner outside the repository.
- The map fetcher reads one column that no tap uses when a row's last
  window lies in one macroblock column (plan, section *Streams*). It costs
  four map reads per row, and the bench's row time checks pass with it.
- The released block's power in the workload is 108.70 mW and its
  outdoor revision's 108.75 mW, against 110 mW at the typical corner, so a
  change that adds cells or activity can break the limit.
- Timing counts an antenna diode's pin as a load, and so does
  `repair_design`. The transition stage's check leaves diodes out of the
  fanout, as sign-off does, but the route repair rounds' `repair_design`
  may buffer a net for its diodes' fanout. Whether the weak buffer
  `fanout30486` that drove the 15 pins of the second build came from that
  was not traced.

## Building and testing

The test command, also run by `.ci/run`, is

    make ci

It regenerates the shared cases and runs the model's checks, then, for the
released block (8 threads) and the four-lane derivative (7 threads) side by
side, runs `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (`make place`), the comparison of the
released block's netlist with the recorded digest (`scripts/netlist_digest.sh`),
the early sign-off run on the placed database, the floorplan and chain
check (`scripts/check_floorplan.py`), the latency check and the four-state
check. It took 859 seconds on 15 cores at 10d1a0e, through `.ci/run`
in a fresh clone with an empty home folder, while the four-lane sign-off
shared the machine.

`make signoff` builds both levels side by side, each with `make
signoff-level LEVEL=...`, which rebuilds everything from synthesis to the
GDS, runs the whole sign-off with `--record`, and then runs the project's
own checks on the routed database: the netlist comparison (released block
only), the floorplan and chain check, the clock skew between `clk` and
`clk_ctrl` at both corners (`scripts/clock_skew.tcl`), the hold-buffer
share (`scripts/hold_share.py`), the check of the clock gate copies'
enables (`make gate-enable`), the timing of the nets that the repair rounds
read on stale parasitics (`make stale-spef`), the scan shift simulation
through every chain (`scripts/scan_shift.sh`), the four-state check on the
final netlist, the latency check and the kit's stricter antenna deck
(`scripts/antenna_strict.sh`). On the released block it also builds the
outdoor change on the base (`make eco`) and runs `make signoff-eco`: the
sign-off of `signoff/riverain_ilu_eco.toml` and the same own checks on the
change's database, with the frozen macro and grid check
(`scripts/check_frozen_layout.py`). In a fresh clone of 0d7444c the
released block's part took 2 hours 30 minutes. A level's own command is
`make signoff-level LEVEL=riverain_ilu_lanes4`, and every other target takes
`LEVEL` too, which selects the design description and the run folder
(`build/flow/lanes2` or `build/flow/lanes4`).

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/lanes2/1_synth.v` (`build/flow/lanes4` with `LEVEL=riverain_ilu_lanes4`) |
| `make place` | scan replacement, floorplan, macros, pins, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make repair`, `make route`, `make final` | the clock trees (`flow/clock_tree.tcl`); timing repair; global and detailed routing with three rounds of repair on extracted wires (`flow/route_repair.tcl`) and a last setup repair by resizing (`flow/setup_repair.tcl`, twice at four lanes), then the outdoor change's transition repair with the flow's constraints (`eco/slew_repair.tcl`, stage `5_9_slew_repair`); the final database and GDS |
| `make tree-report` | arrival, slew, deepest unpadded path (below one gate with `TREE_DOMAIN`), buffers and delay buffers, and power by class and buffer size of a clock tree per corner, on placement estimates or on a sign-off run's wires (`TREE_SPEF_DIR`) |
| `make gate-enable` | checks that every clock gate copy takes its gate's enable sources, and lists sign-off's slack at every gate's enables by mode and corner (`scripts/gate_enable.tcl`) |
| `make eco` | the outdoor hold and transition change on the base's final database (`eco/`): two repair rounds, then the last stage on extracted wires, which fails with the pins if any is over its limit |
| `make eco-diagnosis` | a table of every pin within 5% of the 0.8 ns limit on each extraction of the outdoor change, with its driver, wire and the step that made it (`scripts/slew_diagnosis.tcl`) |
| `make room` | what the outdoor change will face on the base: slews between 0.8 and 1.2 ns, hold slack under 20 ps, bin density |
| `make signoff` | every level and revision: the whole sign-off run with `--record` and the project's own checks on each |
| `make signoff-level` | one level (`LEVEL`), with the outdoor change on the released block |
| `make stale-spef` | the timing of the nets that each repair round read on stale parasitics, against sign-off's (`scripts/stale_spef_report.tcl`) |
| `make views` | the hand-off views of both revisions and of the derivative (GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner; `make views-base`, `views-outdoor`, `views-lanes4`), read back by `scripts/check_views.tcl` and timed against sign-off by `scripts/time_views.tcl`; `make views-timing-wrong-spef` shows the timing check refusing a wrong SPEF |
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
| `eco/` | the outdoor hold and transition change: its script, make rules and constraint patches; its transition stage (`eco/slew_repair.tcl`) also ends the flow of every level |
| `tests/cases/` | cases generated by `tests/cases/make_cases.py` |
| `flow/` | constraints and the flow's Tcl stages |
| `scripts/` | the project's own checks, reports (`tree_power.py`, the tree's power by cell from sign-off's instance table) and pictures (`layout_picture.py`, `gate_picture.py`) |
| `designs/` | the design description of the four-lane derivative |
| `signoff/` | sign-off configuration and the locked limits of each level; open items go in `signoff/pending`, which is absent while none is open |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |
