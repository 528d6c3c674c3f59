Riverain-ILU design review
==========================

The plan was read by engineers who had no part in it and saw only the
requirements and the plan. Each finding below was worked through a concrete
case, the plan was changed, and the test or run named in the last column
shows the fix. Rows 1 to 9 come from the first review of the plan, rows 10
to 15 from a second one, and rows 16 to 22 from a review of the routed layout
of b181793 and its flow. Rows 23 to 30 come from a review of the clock-tree
plan of release 1.2, rows 31 to 36 from the review of release 1.1, rows 37
to 41 from the review of release 1.2, rows 42 and 43 from the review of
release 1.3, rows 44 and 45 from the trials of release 1.4's tree, rows 46
to 58 from the review of its clock-tree plan (gate copies by region),
rows 59 to 61 from its routed trials, rows 62 to 73 from the review of
the four-lane derivative's plan, rows 74 to 79 from the review of the
resampling rules after they were brought to the H.264 SVC annex, rows
80 to 82 from the review of the choice of texture or residual per
enhancement macroblock, and rows 83 to 86 from the review of the point rows
of field pictures, which added a ninth division to the setup. Row 83 is the
fault that led to that change.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 1080p, word 100 of luma row 2j+1 has its luma taps in base words 49
       and 50, but with chroma row j split into halves it carried chroma column
       580 from words 144 and 145, so chroma got the wrong words and flags.
     - high
     - Word n of row 2j carries chroma column 2n and word n of row 2j+1 column
       2n+1, so luma and chroma share one word address and one flag set.
     - bench ``test=modes`` (pictures ``ci_corners`` and ``residual_edges``,
       chroma checked in every word of both rows of a pair), model cases
       ``constrained_corners`` and ``residual_edges``
   * - 2
     - The map was read every cycle with priority, so the writes of macroblock
       rows 4 to 33 never got the port and later rows used row 0's flags.
     - high
     - The map is read only when a new macroblock column comes within reach,
       four words a column, and reads leave most cycles to writes.
     - bench ``test=modes`` (picture ``mb_rows``, eight macroblock rows with a
       different pattern in every row), model case ``mode_rows``
   * - 3
     - First 720p picture after idle: output row 1 read the buffer of base row
       2 while the writer was still filling it.
     - medium
     - A registered ``rows_ready`` holds the front until every row and mode
       word of the next output row is complete.
     - bench ``test=workload`` and ``test=ratio15`` (first picture after
       reset at full rate, ratio 2 and 1.5), ``test=stalls`` (input gaps and
       output stalls)
   * - 4
     - Holding the whole pipeline for a missing row held words already read
       and broke the 10-cycle read-to-output bound.
     - high
     - Only the generator and the read address wait for ``rows_ready``. The
       capture and window registers and later stages move on ``advance`` with
       valid bits.
     - bench ``test=stalls`` (random input gaps), latency measured by
       ``scripts/latency.sh``
   * - 5
     - ``clk_ctrl`` samples every other ``clk`` edge, so a one-cycle core pulse
       at an odd edge was lost and a two-cycle start was seen twice.
     - high
     - Start and abort cross as toggles, done as a toggle, busy and error as
       live levels, and ``rst_n`` is synchronized on assertion and release.
     - bench ``test=sequence`` (start, done and error at both ``clk``
       phases), ``test=reset_sweep`` (``rst_n`` in every cycle of a transfer
       between the clocks)
   * - 6
     - A control reset at row 300 of a cropped picture returned the
       configuration to reset values, and the rest of the picture used crop 0.
     - high
     - The configuration is copied at start into shadow registers that only
       ``rst_n`` resets.
     - bench ``test=control_reset`` (control reset alone in mid-picture, the
       picture checked to its end)
   * - 7
     - Constrained intra at a corner: taps in the diagonal macroblock, not
       intra, while both side neighbours were intra kept residual values when
       each axis was decided alone.
     - high
     - Every tap is judged by its own macroblock on the whole array, and the
       plan defines the replacement for every case, corners included.
     - bench ``test=modes`` (pictures ``ci_corners`` and ``ci_corners_15``,
       all four corner orientations), model case ``constrained_corners``
   * - 8
     - An abort at base row 200 left the old picture's words in the read agent,
       and the next start took them as its first rows.
     - medium
     - After an abort the writers discard words up to the counts latched at
       start, and the read agent must be reset with ``rst_n``.
     - bench ``test=sequence`` (``abort_a`` then ``after_abort``)
   * - 9
     - Budgeted from their arithmetic the units came to about 39,000 cells with
       four lanes, and the first floorplan had too little area for the scan
       flops.
     - medium
     - Unit budgets raised, die sized from the first synthesis at both lane
       counts, shared work between lanes allowed where the model shows it
       bit-exact.
     - run record *Synthesis at two and four luma lanes*
   * - 10
     - After a start and a finished picture, a reset of one domain alone
       returned one side of the start toggle to 0, so the other side saw a
       change and started a picture nobody asked for. A core reset alone could
       likewise count a false picture done.
     - high
     - Each domain passes its reset to the other as a registered level, and
       while either reset is active every toggle receiver copies the live
       toggle and raises no event.
     - bench ``test=core_reset``, ``test=control_reset`` and
       ``test=reset_sweep`` (each reset alone after a finished picture, done
       count and pending start checked)
   * - 11
     - An inter macroblock with the 8x8 flag and chroma columns 3 and 4 of 40
       and -40 gave 20 at position 3 + 4/16, because the 8x8 flag was applied
       to chroma, whose transform blocks are always 4x4. The correct value is
       40.
     - medium
     - The 8x8 flag selects the luma block size only. Chroma residual taps
       always stop at 4x4 chroma block edges.
     - model case ``chroma_residual_8x8`` with an explicit check, bench
       ``test=modes`` (picture ``residual_edges``)
   * - 12
     - With the capture and window registers in the front, a 300-cycle pause
       of the read agent at a row boundary froze the last read words for 300
       cycles, far past the 10-cycle bound.
     - high
     - ``rows_ready`` gates only the generator and new reads. Capture and
       window move on ``advance`` with valid bits, and a buffer is released
       only after its last read has been captured.
     - bench ``test=stalls``, latency measured by ``scripts/latency.sh``
   * - 13
     - Field macroblock pairs in macroblock rows 0 to 3: output rows 63 and 64
       use base rows 30 to 33, which lie in four macroblock rows, but only two
       rows of flags were kept.
     - high
     - Flags of two columns by four macroblock rows (two pairs) are kept, four
       words are fetched a column, each tap row's macroblock follows the pair's
       field flag and the row parity, and ``rows_ready`` waits for both rows of
       a pair.
     - field pairs are no longer supported (plan, section *Picture
       structures*); bench ``test=modes`` (pictures ``field_flags`` and
       ``field_flags_15``) and model case ``field_flags_unused`` check that
       the flag has no effect
   * - 14
     - An abort after 100,000 of 518,400 words sent no more words, so the
       encoder took the next picture's first words as the rest of the aborted
       one.
     - medium
     - An aborted picture delivers all of its words, with zero data from the
       abort on. The encoder's input must be reset with ``rst_n``, like the
       read agent.
     - bench ``test=sequence`` (``abort_a``: word count and zero data
       checked)
   * - 15
     - The block timed the two clock ports as coincident. A ``clk_ctrl`` that
       arrives 120 ps late breaks hold on a core-to-control path that signs off
       at zero slack.
     - medium
     - The integration notes bound the port skew to 50 ps, and the SDC adds it
       to the uncertainty between ``clk`` and ``clk_ctrl`` in both
       directions.
     - ``flow/func.sdc`` (0.26 ns setup and 0.09 ns hold uncertainty between
       the clocks), sign-off timing
   * - 16
     - One buffer drove ``A_DIN[10]`` of four row buffers in both channels by
       way of the spine (1.06 pF of wire, 3.93 ns of slew at the pin), since
       the macros stood against the west core edge and the sample bus reached
       channel S only through the spine.
     - high
     - A 50 um column of standard cells runs between the west core edge and
       the west macros. The sample pins face it between the two channels'
       mouths, the write registers stand in it beside their pins, and each
       write-data net runs down the column into both channels' west ends.
     - run record *Closure of the base*, ``scripts/check_floorplan.py`` (west
       macro column, port registers)
   * - 17
     - 22 of 172 port registers were clocked 1.1 ns after the mean, the sample
       and mode registers lay up to 2,986 um from their pins, and the same
       placement gave the hold miss on ``base_data[20]`` and 468 ps of
       clock-pin slew at ``u_row_writer/write_data[3]``.
     - high
     - Every register that a data port reaches through buffers and at most
       one gate (200 registers) is held at the core edge beside its pin
       during global placement, and the stream and AXI4-Lite pins are spread
       along their edges. The plan derives the 60 um reach and the floorplan
       check holds every port register to it.
     - run record *Closure of the base*, ``scripts/check_floorplan.py``
       (fails on the b181793 layout, 185 registers beyond 60 um), sign-off
       clocks check (port skew)
   * - 18
     - Route repair timed the nets it changed on straight lines through the
       macros, placement and global-route timing used nominal capacitance
       against sign-off's 12% higher slow corner, and setup repair before
       routing kept no margin.
     - medium
     - RSZ-0074 came from a global route run after the balance buffers went
       in, which routed only their nets and never loaded the saved guides.
       Route repair now loads the guides before any buffer and times changed
       nets on global routes. Wire models carry sign-off's scale per corner,
       and setup repair keeps 0.2 ns after the tree and 0.1 ns later.
     - run record *Closure of the base* (trial on b181793: -2.362 ns to
       -0.241 ns after one round)
   * - 19
     - ``flow/func.sdc`` dropped its case analysis when ``SCAN_FREE`` was set,
       which already gave one sign-off run without it.
     - medium
     - ``flow/func.sdc`` always holds ``scan_en`` and ``test_mode`` low. The
       flow's stages read ``flow/repair.sdc``, which reads it and lifts the
       case analysis.
     - sign-off crossings check (reset crossing in ``func``)
   * - 20
     - Hold missed by 0.101 ns at fast on scan data into
       ``u_map/sram_write_data[14]``, a port register clocked 1.1 ns late.
     - medium
     - With the port registers at their pins and on normal clock leaves, the
       flow's hold repair, which sees the scan-data pins through
       ``flow/repair.sdc`` at both corners, meets it.
     - sign-off slack check at the fast corner, ``make room`` (hold slack at
       the fast corner)
   * - 21
     - The post-route repair stages were named ``eco``, like the outdoor hold
       and transition change, which is a deliverable with its own database.
     - low
     - They are ``5_4_route_repair`` and ``5_5_route_repair`` of
       ``flow/route_repair.tcl``. The outdoor change lives in ``eco/``.
     - ``make final``
   * - 22
     - The plan sized the block at about 32,000 cells, with the window aligner
       at 4,500 and the generator at 4,000.
     - low
     - The plan gives each unit's synthesized count (45,394 logic cells at the
       frozen RTL, 47,354 at the first synthesis) and the reason where it is
       far from its estimate.
     - the plan, section *Size*
   * - 23
     - Each gated domain was driven by its clock gate, a cell of unit drive. On
       ``u_window/window_clk`` the gate drove two buffers 630 to 820 um away
       (118 to 164 fF), 0.7 to 0.9 ns at slow with 0.75 to 1.04 ns of slew,
       and on ``u_window/output_clk`` over its 0.3 pF limit.
     - high
     - Every gate drives one buffer beside it, sized to the gate's loads, and
       the gate is placed at that buffer.
     - tree report of the clock-tree stage (slew at every tree input)
   * - 24
     - The sizing rule looked only at the driver, and nothing bounded a tree
       net's length. The ``clk_ctrl`` pin net ran about 1,090 um to a root
       at its registers' centre, 0.53 ns of slew at typical.
     - high
     - Every load of a tree net that reaches further than 600 um from its
       driver gets a repeater halfway, and the registers of one leaf must fit
       a box of 250 um half-perimeter. Sizing reads the slew at the loads.
     - tree report (worst clock-pin slew and tree-input slew at each corner)
   * - 25
     - The slew target of 0.16 ns at slow was set at the driver, so register
       pins would read 0.16 ns or more at slow before routing.
     - high
     - Leaves are sized for 0.14 ns at their registers at slow on placement
       estimates, and buffers that drive buffers for 0.08 ns.
     - tree report, sign-off clock-pin slew at typical
   * - 26
     - The insertion of about 1.6 ns did not hold once the gate's load and the
       pin wire were counted (2.3 ns at least, 3.4 ns modelled).
     - high
     - The insertion is measured on the tree database, not estimated, and the
       clock pins were moved east of the macros, where most registers stand.
     - tree report (mean arrival per clock and corner)
   * - 27
     - Chains of 0.1 ns buffers set once per domain, measured below the root,
       left padded domains up to 0.1 ns apart and ignored the trunk.
     - medium
     - The tree is balanced at every node from the registers up on legal
       positions, each child padded to the latest child's mean arrival.
     - tree report (arrival spread per clock)
   * - 28
     - The leaf cell named in the plan (``sg13g2_buf_4``) was not what the
       sizing rule picks for eight registers and 50 to 100 um of wire.
     - low
     - The plan gives the sizes that the stage chose.
     - tree report (buffers by size)
   * - 29
     - Buffer counts did not follow from the halving rule.
     - low
     - The plan gives the counts of the built tree.
     - tree report (buffers by size)
   * - 30
     - The wire term of the power estimate (20 pF) was low for two domains
       that span the die.
     - low
     - Power is read from the tree database with the workload's activity.
     - tree report (power by class at typical)
   * - 31
     - The README named releases by tags that a checkout of the repository
       does not hold.
     - low
     - The release table names each release by its commit.
     - README, section *Release*
   * - 32
     - The clock tree was the tree builder's default: 1,478
       ``sg13g2_buf_16`` in binary levels under every gate, 35.2 mW of the
       block's 125.6 mW and 2.64 ns of mean insertion at slow, with the port
       registers 0.489 ns from the mean against sign-off's 0.5 ns.
     - high
     - The project's own tree (rows 23 to 30), from the floorplan, with the
       clock pins above the registers' centre of mass.
     - sign-off ``power`` and port-skew items, ``make tree-report``, run
       record *Clock trees of release 1.2*
   * - 33
     - ``flow/shift.sdc`` kept the functional treatment of ``rst_n``, a
       max-delay bound and a hold false path. With ``test_mode`` set,
       ``rst_n`` bypasses the synchronizer to the reset pins of about 1,000
       registers, so removal there was never checked in shift.
     - medium
     - The tester holds ``rst_n`` inactive through shift, so the shift
       constraints hold it at 1 by case analysis and carry no exception on
       it. The outdoor patch does not touch those lines.
     - sign-off timing in ``shift`` (no excepted endpoints from ``rst_n``)
   * - 34
     - ``make views`` wrote each set's SDC and SPEF without reading them back,
       and no run had timed the hand-off views.
     - medium
     - ``make views-base`` and ``views-outdoor`` time each set's netlist,
       SPEF and SDC per corner and mode against sign-off within 5 ps, and the
       Liberty port arcs against flat timing. That comparison found every
       clock-to-output arc 79 to 92 ps pessimistic at slow, because the
       model was built on the SDC's 20 fF output load. The models are now
       written without it.
     - ``make views-base``, ``make views-outdoor``,
       ``make views-timing-wrong-spef`` (refuses the fast SPEF at slow)
   * - 35
     - The first repair round on routed wires read ``5_3_detail_route``'s
       SPEF after it had split clock leaves, so 136 split nets were timed on
       parasitics that still held the moved registers (``STA-1651``).
     - low
     - Not fixed. Leaves now keep their registers within 250 um of
       half-perimeter, so no register leaf is split, but in the release run
       the round still moved 32 early transfer registers, one clock gate
       (498 um from its repeater) and two SRAM outputs under buffers of
       their own before it read the SPEF, which gave 140 ``STA-1651``
       warnings. Timing those nets on their estimate is open.
     - ``make route`` (log of ``5_4_route_repair``)
   * - 36
     - The worst setup path of a156357 spent 1.40 ns in three levels of
       fanout buffers (``sg13g2_buf_4``, ``_2``, ``_1``), the last at
       0.50 ns of slew.
     - low
     - The new tree cost that margin: the first clean run of it missed by
       0.106 ns on the same family of paths (``u_window/stage3_row[15]`` to
       ``luma_taps[7]``), where a ``sg13g2_nand3_1`` drove 57 fF after the
       last reroute. A last stage resizes on the extracted wires of the
       third repair round (``flow/setup_repair.tcl``), which gave +0.233 ns
       on that database.
     - sign-off slack check at slow
   * - 37
     - The outdoor change of release 1.2 failed ``electrical`` by two pins
       (0.8079 ns at ``u_window/luma_window[3][74]`` D, 0.8051 ns at
       ``hold30266/X``). Its three passes changed only the slew margin and
       the round count, and no step ran on the last round's extracted
       wires.
     - high
     - Each pin was traced to its net (run record *Releases*, section
       *Release 1.3*): hold repair's delay cells and base registers on wires
       routed two to five times their pin span around the SRAMs, which the
       placement estimate misses. A last stage resizes or buffers the driver
       of every pin over 0.76 ns on the extracted wires, extracts again up
       to three times, and fails ``make eco`` with the pins if any is over
       its limit at the end.
     - ``make eco`` (``6_final_slew_check.log``), sign-off ``electrical``
       of ``riverain_ilu_eco``, ``make eco-diagnosis``
   * - 38
     - The clean run of release 1.2 was a clone of ee56057 brought to
       f37a2ec by ``git pull`` while it ran.
     - low
     - A release is one ``make signoff`` in a fresh clone of the release
       commit, left untouched while it runs, and the run record names the
       commit that was cloned.
     - run record *Releases*, section *Release 1.3*
   * - 39
     - The base views' timing read-back missed its 5 ps tolerance by 0.9 ps
       at typical (``base_valid`` to ``u_row_writer/base_ready``), because
       the view SDC counted input budgets from one reference register
       chosen with both corners loaded, where sign-off counts them from the
       mean arrival at each corner.
     - medium
     - One SDC for each mode and corner, written with that corner alone,
       states every port budget from the clock port with the corner's mean
       arrival added. The read-back also compares the worst output paths
       with sign-off's.
     - ``make views-base``, ``make views-outdoor`` (all corners and modes),
       run record *Hand-off views and their read-back*
   * - 40
     - Finding 5 of release 1.2 (row 35) was open: round ``5_4`` of route
       repair times the nets that it changes on a SPEF that still holds the
       moved pins (``STA-1651``).
     - low
     - The round is left as it is. A report times every warned net on the
       stale parasitics, on the fresh ones of the next round and at
       sign-off. The stale values made the round under-repair one hold path
       by 29 ps, which the next round mended, and at sign-off every warned
       net keeps its margin (run record *Stale parasitics in the first
       repair round*). The outdoor change's last stage reads its SPEF
       without the nets that it changed, so no net there is timed on stale
       parasitics.
     - ``scripts/stale_spef_report.tcl`` on the builds of releases 1.2 and
       1.3 (the same table, PASS)
   * - 41
     - ``flow/setup_repair.tcl`` repeated route repair's net signatures and
       reroute steps, and ``eco/eco.tcl`` a third copy.
     - low
     - Both and the outdoor change source ``flow/reroute.tcl``, and the
       outdoor stages share ``eco/session.tcl``.
     - ``make route``, ``make eco``
   * - 42
     - Reading a SPEF drops every parasitic that a corner holds, so in the
       repair rounds and in the outdoor change's last stage the nets changed
       before the read (new clock buffers, buffered SRAM outputs, nets left
       out of the SPEF) were timed with no wire until the next extraction.
     - medium
     - ``read_corner_spefs`` takes the net signatures of the database that
       the SPEF was extracted from, and estimates every net whose pins
       changed since then on placement (``est::estimate_parasitic_net``)
       beside the extracted wires of the rest. Each read logs the count. On
       release 1.3's ``5_6_route_repair``, a new 200 um net read 0.052 ns of
       slew at slow after the SPEF and 0.150 ns after the estimate, and the
       net that it was cut from went from its stale 0.518 ns to 0.239 ns.
     - the ``parasitics:`` lines of every repair round and outdoor stage in
       the release run (run record *Releases*, section *Release 1.4*)
   * - 43
     - The outdoor change's last stage resized
       ``u_window/luma_window[1][81]`` in ``repair_design`` for a reason
       that was not traced.
     - low
     - Traced on release 1.3's ``7_2_eco`` database and SPEF: the register
       drives ``net19966``, whose pins read 0.7514 to 0.7531 ns at slow on
       their own extraction. That is under the stage's target of 0.76 ns
       but over ``repair_design``'s target of 0.72 ns (0.8 ns less its 10%
       margin), so ``repair_design`` upsized the driver on the routed wire.
       The step is kept, because it mends a pin on its extracted wire and
       changes no net.
     - the trace (run record *Releases*, section *Release 1.4*)
   * - 44
     - The deepest unpadded path of release 1.3's tree ran 1,500 um from the
       pin to a trunk buffer at x = 294 um and 650 um back east, because the
       trunk grouped its roots by count; halving long wires put three
       repeaters where two serve; and a group centre on an SRAM put one
       domain's root at the die's west edge, 660 um from its loads.
     - high
     - The trunk groups its roots by region, a long wire gets one chain of
       evenly spaced repeaters, and a centre on a macro or the keep-out
       moves to its edge.
     - ``make tree-report`` (deepest path), run record *Clock trees of
       release 1.4*
   * - 45
     - With 31 trunk buffers the ``clk`` port drove 11 pin buffers, over the
       fanout limit of 8 that the SDC sets on the whole design.
     - high
     - At most eight pin buffers, and the tree stage stops if the trunk
       needs more than 64.
     - sign-off ``electrical`` (fanout) of the release run
   * - 46
     - Enable at a far copy: the copy is clocked about 0.5 ns before its
       registers and the enable now crosses up to 2,000 um, with little
       common clock path, and the plan gave no budget.
     - medium
     - Sign-off times the gating setup and hold at every copy's ``GATE``.
       ``make gate-enable`` lists, for each copied gate, the worst over its
       copies by mode and corner. In the release run the worst was +0.477 ns
       at slow, at the window gate's copy 3 by the west column, against
       +2.495 ns at release 1.3's one window gate.
     - ``make gate-enable`` and sign-off ``slack`` in the release run
   * - 47
     - ``SCE`` is held constant in both modes and never timed, so a copy
       whose test enable came from another net (or a tie) would block shift
       edges while every timing check passed.
     - high
     - ``scripts/gate_enable.tcl`` traces every copy's ``GATE`` and ``SCE``
       back through buffers and fails unless all copies of a gate reach the
       gate's own sources. It was seen failing on a database in which one
       window copy's ``GATE`` was moved to another gate's enable.
     - ``make gate-enable`` (both levels), ``scripts/scan_shift.sh`` (8 of 8
       chains)
   * - 48
     - Hold at fast between neighbouring registers under different copies of
       one gate, which share only the pin buffer and whose branches were
       balanced on placement estimates at slow.
     - medium
     - Hold between copies is timed and repaired like hold between gates.
       In the release run hold at fast was +0.037 ns with 7 hold buffers
       (0.01%), against +0.033 ns with 183 in release 1.3.
     - sign-off ``slack`` at fast, ``scripts/hold_share.py``
   * - 49
     - The outdoor change freezes the tree, so every path between copies that
       the base repaired to just above 40 ps of uncertainty must be mended
       at 60 ps by data-path cells within 4% of the instances.
     - medium
     - The outdoor change was rebuilt on the new base. In the release run
       it touched 0.66% of the instances and left hold at fast at +0.026 ns
       with 60 ps of uncertainty, with 72 hold buffers (0.14%).
     - ``make signoff-eco`` in the release run
   * - 50
     - The first ``scripts/gate_enable.tcl`` timed sign-off's own setup and
       hold again at the gates' enables, a copy of a sign-off check.
     - medium
     - It times nothing now. It checks the copies' enable sources and reads
       sign-off's ``sta.tsv`` of each mode and corner, and fails only when
       a gate's ``GATE`` has no setup or hold row there.
     - ``make gate-enable``
   * - 51
     - The plan derived the 600 um span from a margin that its own figures
       did not give: with sign-off 0.07 ns below the estimate, 900 um leaves
       about 0.1 ns and 600 um about 0.2 ns.
     - low
     - The span is the repeater step, so that no domain holds a repeater,
       and the plan states the margin that each span leaves.
     - plan, section *Clock trees*; the release run's mean arrival,
       1.720 ns against 1.837 ns estimated
   * - 52
     - Repeater steps of up to 600 um cannot all meet the 0.08 ns slew
       target of buffers that drive buffers, which the sizing then leaves
       unmet.
     - low
     - The sizing keeps the largest buffer where no size meets the target,
       and the tree report gives the worst slew at a tree input: 281 ps at
       slow on trial K's estimate (a repeater), against 351 ps in release
       1.3. The registers' clock pins are what sign-off judges.
     - ``make tree-report``, sign-off ``clocks``
   * - 53
     - Copies, trunk buffers and repeaters could be placed on the southwest
       keep-out, which holds no rows.
     - low
     - The keep-out is treated as a macro when a centre is placed. No
       centre fell there on release 1.3's placement, and the tree came out
       the same.
     - tree stage ``check_placement``, run record *Clock trees of release
       1.4* (trial K)
   * - 54
     - ``scan_en`` is held constant in both sign-off modes, so its edges
       between shift and capture are timed nowhere, and the scan-shift
       simulation has no delays.
     - low
     - Not changed. The copies add loads to ``scan_en`` as every scan flop
       does, and shift hold between copies is timed in sign-off's
       ``shift`` mode at every corner. The simulation checks the chains'
       connection only. Listed in the README.
     - sign-off ``slack`` (``shift``), ``scripts/scan_shift.sh``
   * - 55
     - The frozen tree that the outdoor change is compared against was not
       defined for the copies, and the copies depend on the placement being
       the same in every rebuild.
     - low
     - The copies and their clock nets are part of the base's tree, which
       sign-off's ``frozen`` compares; their enable buffers are data. The
       release clone's placement was byte for byte release 1.3's, and its
       tree stage made the same copies as trial K.
     - sign-off ``frozen`` of ``riverain_ilu_eco``, the release run's
       ``4_1_clock_tree.log``
   * - 56
     - Which copy clocks each SRAM was not stated.
     - low
     - No capture gate is copied (36 registers over about 470 um each), so
       each SRAM stays on its own capture gate's input buffer.
     - the tree stage's copy list, ``scripts/clock_skew.tcl`` (SRAM against
       its capture registers)
   * - 57
     - The plan's table named seven lane gates for eight, and the pin
       buffers' share did not follow from the trunk's size.
     - low
     - The table and the text give 8 lane gates, 7 position generator gates,
       31 trunk buffers and 8 pin buffers of three or four.
     - plan, section *Clock trees*; the tree stage's log
   * - 58
     - Near copies, the loop's setup, the enable nets' slew under the
       outdoor limit, and equivalence with a wrongly connected copy were
       asked about but not shown.
     - low
     - Covered by the checks above: sign-off's gating hold at every copy,
       its setup at slow on the read-address loop, its ``electrical`` on
       the outdoor level, and the enable-source check of ``make
       gate-enable``. Sign-off's clock-pin slew at typical (100.14 ps)
       covers every register's clock pin, and the clock definitions at both
       ports are those of release 1.3.
     - sign-off of both levels, ``make gate-enable``, ``make report
       STAGE=6_final``
   * - 59
     - The flow's constraints free ``scan_en`` and ``test_mode`` for hold
       repair in shift, so route repair also timed their setup. Against the
       gate copies, clocked about 0.5 ns early, ``test_mode`` to a copy's
       ``SCE`` read -1.54 ns and drew chains of buffers, on paths that no
       sign-off mode times.
     - medium
     - Once the tree is built, ``flow/repair.sdc`` times no setup from the
       two ports. Both are constant in every sign-off mode, and the sign-off
       constraints carry no such exception.
     - route repair logs and sign-off ``slack`` and ``sdc`` in the release
       run
   * - 60
     - A placement-estimate round stopped on ``GRT-0703`` at its first move,
       the removal of a buffer that ``repair_design`` had just put in, and
       another trial's first round stopped on an edge usage that wrapped
       below zero (``GRT-0228``) at its reroute, with the flow of release
       1.3 too.
     - high
     - The rounds keep every buffer (``-skip_buffer_removal``). With that,
       the round that had stopped ended at +0.100 ns on estimates and
       rerouted cleanly.
     - the three route repair rounds of the release run
   * - 61
     - Setup repair on global routes strung 25 buffers in a row on a
       position generator path, each with one load beside it (2.9 ns), and
       the rounds, which keep every buffer, could not take it out: the last
       setup repair ended at -1.97 ns on estimates.
     - high
     - After the setup repair after the tree and on global routes, every run
       of four or more such buffers within 50 um of each other is removed
       (49 and 117 buffers in a trial).
     - ``buffer chains:`` lines of ``4_2_repair.log`` and
       ``5_1_global_route.log``, sign-off ``slack`` of the release run
   * - 62
     - The plan said that the fetcher frees the previous row's map rows as soon
       as it takes the next row. Read as freeing rows that the issuing row
       still reads, at 1080p and ratio 2 the writer would overwrite column 1
       of map row k at cycle 1 while the head reads it at cycle 8.
     - high
     - The plan now says that the fetcher takes the next row only after it has
       issued every map read of the current one, frees only rows that the
       next row does not need, and that the head reads flags from the
       fetcher's slots. Reads in flight are served before any later write on
       the single map port.
     - bench at four lanes, runs ``stalls`` (three seeds) and ``sequence``
   * - 63
     - The order between the base and the mode stream is not stated. A sender
       that offers the 16 base rows of macroblock row m before its mode
       words, and waits, meets ``base_ready`` low once five luma rows are
       held, so neither stream moves.
     - medium
     - ``doc/interface.rst`` now states that the two streams must be offered
       independently, and that a sender that holds one stream back until the
       other is taken can stop both.
     - bench (independent base and mode sources with random stalls), model's
       stream check
   * - 64
     - The plan gave ``n + 2`` cycles a row without a bound on ``n``. With about
       24 cycles of row preparation, a row of 16 words would take 24.
     - medium
     - The next row is prepared while the current one issues, and the plan now
       states that rows of 16 words or more take exactly ``n + 2`` cycles and
       shorter rows up to 24.
     - the bench's row spacing check at four lanes (rows of 16 words and
       more)
   * - 65
     - The plan said that a row's first read waits in stage 4 until
       ``rows_ready``. In the pipeline table edge 4 is the horizontal pass, so
       a read held there through a 240-word refill would take 248 cycles to
       the output.
     - medium
     - The plan now says that the read waits in the generator's stage 4, ahead
       of the read address, so nothing reaches a row buffer before its rows
       are written and the latency from a read is unchanged.
     - ``scripts/latency.sh`` at four lanes (8 cycles)
   * - 66
     - Setup after repair read -0.169 ns at four lanes against +0.101 ns on the
       released block, and the plan named no step to close it.
     - medium
     - The derivative is taken through routing and sign-off by the released
       block's flow, with buffers kept in repair on global routes, overflow
       passed to the detailed router in the reroutes, and a second setup
       repair on the first one's extraction.
     - sign-off ``slack`` on the four-lane level: +0.133 ns in the 3babe30
       build, after a second setup repair (run record *Four-lane
       derivative*)
   * - 67
     - The outline is fixed, so at 52.30% only 6,419 um2 of cells remain before
       the utilization leaves the half point. Copying the window's tap-row
       registers (648 flops, about 27,300 um2) would give 53.15%.
     - medium
     - The plan now states the room left, and that a timing fix at four lanes
       must come from sizing, placement and the tree.
     - ``scripts/check_floorplan.py`` on every four-lane run
   * - 68
     - The plan gave no source model and no drop for the derivative. Scaled from
       the released block, power density rises 1.43 times and strap length
       1.12 times, so the drop is about 1.8 times the released block's.
     - medium
     - The plan now states that sign-off feeds the grid at every TopMetal1
       strap, as on the released block, and the scaled estimate (about 0.2%).
     - sign-off ``ir`` on the four-lane level
   * - 69
     - The plan said that the address nets are longer at four lanes, but with
       60 um channels the farthest address pin is 974 um from the spine's
       south end against 1,034 um with 100 um channels.
     - low
     - The sentence is corrected: the macro block is 80 um shorter, and the
       loop keeps 4.53 ns after repair.
     - ``make report`` loop figure on the four-lane level
   * - 70
     - Two cell areas were given for the four-lane die, 1,070,287 um2 and
       1,070,420 um2. Both snap to the same 393 rows.
     - low
     - The released block's section now refers to the derivative's section,
       which gives the one measured at 0d7444c.
     - plan
   * - 71
     - The released block's section *Macros* sizes the channels for about 474
       flops, while global placement lets only the wrapper cells into them.
     - low
     - *Macros* now says that the channels hold only the wrapper cells and why
       the released block keeps 100 um.
     - plan
   * - 72
     - Nothing checked that the two-lane build stays the released one after the
       row-gap change went into shared RTL.
     - low
     - ``scripts/netlist_digest.sh`` compares the released level's netlist,
       without its src attributes, with release 1.4's digest
       (``runs/base_netlist.sha256``) in ``make ci`` and ``make signoff``.
       It was seen failing on the four-lane netlist.
     - ``make ci``, ``make signoff``
   * - 73
     - The plan added the edge strip but gave no placement result after it.
     - low
     - The plan now gives the bins over 70% with the strip, on the frozen RTL
       and on the RTL with the row-gap change.
     - ``scripts/check_floorplan.py``, run record *Four-lane derivative*
   * - 74
     - Above level 3, 960 to 1920 gives ``scaleX`` 1,048,576 (21 bits) and an
       accumulator of 2,012,807,168 (31 bits) at ``x`` = 1919, but the plan
       gave 16-bit quotients and 29-bit accumulators. Over every accepted
       configuration the scale needs 28 bits, the offset 27 and the dividend
       32.
     - high
     - The generator computes the quotients at the configuration's shift and
       aligns every position to shift 28, and the plan gives the widths. The
       window and stream checks of the model now sweep both level settings.
     - bench ``test=level``, model case ``level_shift``, ``make model-check``
   * - 75
     - With ``CONSTRAINED_INTRA`` clear, an intra reference macroblock of 128
       next to an inter one holding residual -5 gives 62 at ``xRef`` 15,
       ``px`` 8, where the annex constructs the inter macroblock from its
       intra neighbour and gives 128.
     - high
     - None in this layout. The annex's construction of unavailable
       macroblocks reaches three luma rows below the tap rows, so it needs
       about 13 row buffers where the requirements fix eight. It stays open
       until the memories are decided.
     - open (README, *State of the work*)
   * - 76
     - With ``CONSTRAINED_INTRA`` set, reference macroblock 100 with intra
       side neighbours of 200 and an inter diagonal neighbour gives 150 at
       ``px = py = 8``, where the annex's diagonal merge gives 160.
     - medium
     - None in this layout, for the reason of row 75. The plan states the
       block's own rule for texture taps.
     - open (README, *State of the work*)
   * - 77
     - A STATUS read captured at the ``clk_ctrl`` edge after the core ends a
       picture returned ``BUSY`` 0 with the old ``DONE_COUNT``.
     - medium
     - STATUS returns the count with a pending done toggle included, so the
       read that first shows ``BUSY`` 0 already counts the picture. The
       interface gives the bound.
     - bench ``test=status``
   * - 78
     - A picture that ends at edge 2 of an ``rst_n`` assertion is ended
       normally, but the control domain sees the core in reset at its next
       edge and drops the count.
     - low
     - The interface states which ends so close to a core reset are not
       counted, as read from the RTL.
     - none yet: the bench does not place a picture's end at edges 1 and 2
       of a core reset
   * - 79
     - ``REF_INTERLACED`` equal to ``FIELD`` does not tell an interlaced
       enhancement frame over a progressive base, or a field enhancement over
       a base coded as frames, from the supported structures, and the block
       cannot detect them.
     - low
     - The interface states the coding that the sender must use for each
       value of ``FIELD``.
     - interface, *Control*
   * - 80
     - The first plan of the kind kept the intra flags of the four map rows
       in 240 flops, beside a 60-bit capture and a 60-bit active vector. At
       four lanes the frozen outline left 6,419 um2 of cells before the
       starting utilization leaves its half point, and the scan flops alone
       of that plan take about 22,900 um2 (53.0%).
     - high
     - The fetcher reads the two point rows from the map instead, in a kind
       pass that ends before it takes the first output row of each
       macroblock row, and the flag copy is gone. Both outlines are sized
       again from the new netlist.
     - floorplan check of the release build (``scripts/check_floorplan.py``)
   * - 81
     - With ``CONSTRAINED_INTRA`` set, at 960x544 to 1920x1088 with base
       macroblock column 0 inter (residual 0) and column 1 intra (flat 128),
       enhancement macroblock 2 is I_BL, but its sample ``x`` = 32 has
       ``xRef`` 15 in the inter macroblock. Its taps 14 and 15 stay in the
       reference macroblock and the filter gives 100, where any construction
       from intra neighbours gives 128.
     - medium
     - None in this layout. The annex's value there is the constructed intra
       sample, which needs more row buffers than the eight that the
       requirements fix (row 75). The plan states the block's value.
     - open (README, *State of the work*); the bench requires such a sample
       in ``test=modes`` (``ci_corners``)
   * - 82
     - The plan's size section still said that the mode map keeps no mode
       words in flops.
     - low
     - With the map reads it still keeps none. The plan gives the kind
       unit's cells.
     - plan, *Size*
   * - 83
     - A field picture above level 3 at 32x288 to 48x448 (``CONFIG`` 0xA2A
       or 0xA2E) mapped point row ``y`` = 49 of enhancement macroblock row 3
       with the frame height's shift 22 and scale 2696338 to base row 31,
       inter, so rows 48 to 63 were residual (row 48, word 0: luma -30, Cb
       -20, Cr 10). The annex maps with the field's heights, shift 23 and
       scale 5392677, to rows 32 to 39, all intra.
     - high
     - The point rows map with ``pointShiftY`` and ``pointScaleY`` of the
       heights as coded. A ninth division gives the scale, the frame
       heights' quotient one bit finer in a field picture above level 3.
     - bench ``test=macroblock_kind`` and ``test=annex`` (pictures
       ``kind_field_top`` and ``kind_field_bottom``), model case
       ``macroblock_kind_field_level``
   * - 84
     - The plan's size section still counted eight 28-bit quotients.
     - low
     - It counts nine.
     - plan, *Size*
   * - 85
     - The plan gave the equality of the point and sample scales of a field
       picture at level 3 and below as following from an even ``height``,
       but at 288 to 450 rows ``height`` is 225 and both scales are still
       41943.
     - low
     - The plan gives the reason that holds for every ``height``: the frame
       sizes are twice the field's, which leaves the rounded quotient.
     - plan, *Enhancement macroblocks*
   * - 86
     - The plan gave no cycles for a division or for the setup, so a ninth
       division could not be checked against the stall at picture start.
       No budget of the requirements bounds the setup, and one division is
       about 0.01% of the clock at 240 fields a second.
     - low
     - The plan states 31 cycles a division and the setup's length at two
       and four lanes, which overlaps the row writer's fill.
     - plan, *Configuration*; bench throughput figure
       (``luma_per_lane_kcycle``) in sign-off
