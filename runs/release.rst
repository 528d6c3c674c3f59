Releases
========

Release 1.6
-----------

Release 1.6 carries the RTL that brings the resampling to the H.264 SVC
annex (run record *Resampling against the H.264 SVC annex*) on all three
levels: the released block, its outdoor revision and the four-lane
derivative. The trial layout of that RTL (a9a58e6) had missed five of the
project's checks. Each miss was traced and mended before the release build,
which then found two more faults of its own on the way.

Mends after the trial layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - miss on the trial layout
     - cause
     - change
   * - skew between the clocks 0.159 ns at slow (``done_toggle`` to
       ``done_count[9]``), and a port register 0.409 ns from the mean
       arrival in ``shift``
     - ``clk_ctrl`` came out 0.189 ns late at the transfer registers on
       routed wires, where the tree had left it 0.194 ns ahead on
       placement estimates. Route repair then gave 114 ``clk`` registers a
       clock buffer of their own on an assumed 0.09 ns, and each added
       0.16 to 0.20 ns at slow (``clock_skew_5_4_route_repair_1_buffer``
       0.196 ns, behind a ``sg13g2_buf_2`` leaf at 0.259 ns slew)
     - The chain stops 0.3 ns ahead (``CTS_CTRL_LEAD``), since the shift
       on routed wires was 0.16 to 0.39 ns across releases 1.3, 1.4 and
       the trial. A register gets its own buffer only where 0.18 ns brings
       its worst pair, if over 0.1 ns, closer (6df703a)
   * - the stale-parasitics report stopped on ``u_position/picture[40]``
     - The route repair log named the 114 registers on one line of 4,384
       bytes, and the log garbled it at byte 4,089
       (``picture[40]$_SDFFE_[40]$_SDFFE_PN0P_``)
     - one name a line, and the report fails when the count and the names
       disagree or the count is missing (6df703a, 6e4337a); on the trial's
       logs it now fails three times, once a round
   * - the outdoor change was not built
     - Its first transition pass stopped in ``repair_design`` with
       ``RSZ-0074`` on an unchanged net's saved global route
       (``place22485/X``)
     - the parasitics source is set to placement before that
       ``repair_design`` (b73b1dc). On the trial's database the pass then
       resized two fanout buffers and left no pin over its 0.76 ns target
       (15 before)
   * - 4 pins at up to 1.23 ns against 1.2 ns at slow, four lanes
     - The row buffers' write address (``write_address[1]``, a
       ``sg13g2_sdfrbpq_2`` 415 um from its loads) stood at 1.264 and
       1.202 ns at the start of the second and third rounds and was not
       buffered at a 15% slew margin
     - slew repaired to 30% under the limit on extracted wires (6df703a)
   * - one bin at 70.7%, four lanes
     - not traced
     - none; the placement of the release build has its worst bin at
       69.2%

Faults found by the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release build (6df703a) was stopped after the repair that follows
the tree, which left the released block at -0.838 ns against its 0.2 ns
margin on placement estimates::

    final |       0 |     369 |      598 |      0 |   170 |    +0.4% |   -0.838 |       -6.5 |       -9.5 |     43 | u_position/stage3_skip\[4\]$_SDFF_PN0_/D

The path ran from ``last_luma_position`` through the compare chain of the
map column count that 506fefd added, and then through the stage 2 window
compare into ``stage3_skip``, ``stage3_pops`` and ``fetch_active``. The
trial layout was built before 506fefd and did not have it. The count
depends only on values stored during setup, so 7ce4456 registers it. The
bench passed at both lane counts with the same cycle counts, and the
released netlist's digest moved to ``e58db6c2``. The same repair of the
second build ended at +0.066 ns.

The second build stopped in the first route repair round of the released
block::

    route repair: 23 transfer registers clocked early
    parasitics: 30 nets changed since the extraction, estimated on placement
    [ERROR EST-0104] inconsistent parasitics state

That round added no balance buffer and buffered no SRAM output, so no
``insert_buffer`` ran after the 23 clock buffers were made in the
database, and the global-route estimate does not clear the nets that those
edits mark. Every earlier round on global routes had used
``insert_buffer`` at least once. 5488ea8 runs the placement estimate after
the clock buffers in every round. The released block's build was restarted
at ``5_4_route_repair``, and the four-lane build, which had passed that
round with one balance buffer, went on.

Release build
~~~~~~~~~~~~~

A clone of 7ce4456 in ``/var/cache`` built each level with ``make
signoff-level`` at its pinned thread count (8 for the released block with
its outdoor revision, 7 for the four-lane derivative), side by side. Commits
b73b1dc, 6e4337a, f152d53 and 5488ea8 were pulled into the clone before the
stages that read their files ran: the outdoor change's script, the
stale-parasitics report, ``signoff/pending``, and route repair. The
released block's build was restarted at ``5_4_route_repair`` after 5488ea8;
its earlier stages read no file that those commits changed. The four-lane
build's second and third route repair rounds ran with the script of
5488ea8, which does not change those rounds. ``make views-base``,
``views-outdoor`` and ``views-lanes4`` ran in the same clone afterwards.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``riverain_ilu`` (base, indoor part)
     - ``SIGNOFF PASS riverain_ilu: 28 passed; not applicable: lock,
       frozen, rebuilt, levels, faults, record``
     - netlist digest, floorplan and chains (utilization open), clock skew
       (106 ps slow, 70 ps fast), hold buffers 0.11%, gate copies and their
       enables, stale parasitics (12 warned nets, none below its margin),
       scan shift 8 of 8, four-state, latency 9 cycles, stricter antenna
       deck (16 markers, worst ratio 204.5, all within 220): all pass
   * - ``riverain_ilu_eco`` (outdoor part)
     - ``SIGNOFF PASS riverain_ilu_eco: 29 passed; not applicable: lock,
       rebuilt, levels, faults, record``
     - frozen macros and grid, clock skew (110 ps slow, 69 ps fast), hold
       buffers 0.21%, gate copies and their enables, scan shift 8 of 8,
       four-state, latency 9 cycles, stricter antenna deck (16 markers,
       worst ratio 204.5, all within 220): pass. The floorplan
       check failed in the build, because ``signoff/pending`` had no row
       under the outdoor folder's own key for the base's utilization, and
       passed when run again on the same databases after c19fa4a added it
   * - ``riverain_ilu_lanes4``
     - ``SIGNOFF PASS riverain_ilu_lanes4: 28 passed; not applicable: lock,
       frozen, rebuilt, levels, faults, record``
     - floorplan and chains (utilization open, worst bin 69.2%), hold
       buffers 0.08%, gate copies and their enables, stale parasitics (6
       warned nets, none below its margin), scan shift 8 of 8, four-state,
       latency 8 cycles, stricter antenna deck (8 markers, worst ratio
       200.1, all within 220): pass. Clock skew failed::

           clock_skew: worst pair -0.180 ns, u_regfile/registers[84]$_SDFFE_PN0P_ to u_position/busy$_SDFFE_PP0P_
           FAIL  clock_skew: -0.180 ns between clk and clk_ctrl at slow, over 0.150 ns

``registers[84]`` was one of the 18 registers that the first four-lane
route repair round gave a clock buffer of its own. After that round
``clk_ctrl`` stood 0.014 ns ahead on average, and the round's own reading
put the worst pair at -0.118 ns (``registers[87]`` to ``busy``). The pair
was not traced further, and ``signoff/pending`` lists it as
``lanes4_clock_skew``.

.. list-table:: Figures of release 1.6 against the trial layout
   :header-rows: 1

   * - figure
     - trial, base (a9a58e6)
     - release 1.6, base
     - release 1.6, four lanes
   * - setup at slow, ``func``
     - +0.208 ns
     - +0.141 ns
     - +0.169 ns
   * - hold at slow, typical, fast
     - +0.127, +0.079, +0.031 ns
     - +0.086, +0.061, +0.032 ns
     - +0.134, +0.074, +0.031 ns
   * - ``clk_ctrl`` against ``clk`` at the transfer registers, routed, before repair
     - -0.189 ns
     - -0.073 ns
     - +0.123 ns
   * - registers given their own clock buffer in the first round
     - 114
     - 23
     - 18
   * - skew between the clocks at slow
     - 0.159 ns
     - 0.106 ns
     - 0.180 ns
   * - port registers from the mean arrival at slow
     - 0.409 ns
     - 0.260 ns
     - 0.159 ns
   * - mean ``clk`` arrival at slow
     - 1.818 ns
     - 1.803 ns
     - 1.794 ns
   * - logic cells, placed cells
     - 47,055, 63,846
     - 47,649, 64,287
     - 73,216, 98,047
   * - power in the workload, typical
     - not measured (old bench)
     - 105.24 mW
     - 147.75 mW

Sign-off counts 0.36% of the instances touched by the outdoor change (114
added, 84 resized, 31 moved). The change's own counts were 113 added, 72
resized and 29 moved in the first round, 11, 13 and 2 in the second, and 2
added in the first transition pass, which mended the 5 pins over the
0.76 ns target that the rounds left. The second pass found none. Setup
ended at +0.229 ns and hold at +0.050 ns (fast).

``make signoff-level`` therefore ended with ``signoff riverain_ilu:
failed`` (the outdoor floorplan check) and ``signoff riverain_ilu_lanes4:
failed`` (the clock skew).

Not checked
~~~~~~~~~~~

- ``signoff run ... --release`` was not run, since ``signoff/pending``
  holds open rows.
- The release build's bench is that of 5488ea8. The tests of 31c62ae were
  run on the same RTL with ``--only lock,design,bench,coverage,mutants`` at
  both lane counts, not on the layouts' netlists.
- The read-address loop and row-buffer read were read with ``make report
  STAGE=6_final`` on the released block only (+3.791 and +1.465 ns).

Release 1.4
-----------

Release 1.4 brings the mean ``clk`` register arrival at slow under its
target of 2.0 ns, by copying every clock gate whose registers spread over
more than 600 um, one copy for each region of its registers, and building
the trunk by region too (run record *Clock trees of release 1.4*). It is
built from 0d7444c, with the RTL of release 1.3. Release 1.3 stays
buildable from 2caef5e.

Routed trials
~~~~~~~~~~~~~

Three routed runs of the new tree on release 1.3's placement stopped or
missed before the release run, and each led to a change of the flow:

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
     - change
   * - trial F (``build/flow/i19f``), eleven pin buffers
     - The first route repair round stopped at its reroute on an edge usage
       that wrapped below zero (``GRT-0228``). The round of release 1.3's
       flow (6bc1edb) stopped the same way on the same database, and a
       round on placement estimates passed. The same run had given the
       ``clk`` port eleven loads, against the fanout limit of eight.
     - at most eight pin buffers (826d1a1)
   * - trial J (``build/flow/i19j``), six threads
     - The second round stopped on ``GRT-0703`` ("no segment ... connects
       to the pin position") at its first move, the removal of a
       ``sg13g2_buf_1`` that ``repair_design`` had put in on the path a
       moment before. Its worst path, ``test_mode`` to a window copy's
       ``SCE``, read -1.54 ns on the first round's extraction, a path that
       no sign-off mode times.
     - the rounds keep every buffer, and no setup is timed from the test
       ports after the tree (3e95874); the same round then ended at
       +0.100 ns with its margin and rerouted cleanly
   * - trial J from the tree with those changes (``build/flow/i19m``)
     - Every round completed, but the last setup repair ended at -1.969 ns
       on estimates. The worst path, ``u_position/head_word[3]`` to
       ``luma_low[3]``, ran through 25 ``rebuffer`` cells in a row, each
       with one load beside it (2.9 ns), which setup repair on global
       routes had put in and which the rounds could no longer remove.
     - chains of four or more such buffers are removed after the setup
       repair after the tree and on global routes (0d7444c)

The release's flow is trial J's with all three changes. A run of it from
trial J's tree (``build/flow/i19n``, eight threads) was signed off before
the release run and gave the same figures to the last digit.

.. code-block:: text

   buffer chains: removed 49 buffers in runs of four or more      (4_2_repair)
   buffer chains: removed 117 buffers in runs of four or more     (5_1_global_route)
   route repair: rerouting 524 nets    end of round on estimates -0.006 ns (margin 0.1)
   route repair: rerouting 201 nets                              +0.102 ns
   route repair: rerouting 61 nets                               +0.101 ns
   setup repair:                                                 +0.237 ns

Findings of the release 1.3 review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading a SPEF drops every parasitic that a corner held, so nets changed
before the read were timed with no wire. ``read_corner_spefs`` now takes
the net signatures of the database that the SPEF came from and estimates
every net whose pins changed since then on placement
(``est::estimate_parasitic_net``, which always uses the placement model),
beside the extracted wires of the rest. A session on release 1.3's
``5_6_route_repair`` showed the effect on one net cut by a new buffer
200 um away: the load's slew read 0.052 ns at slow after the SPEF (no
wire) and 0.150 ns after the estimate, and the driver's own net went from
its stale 0.518 ns to 0.239 ns. Every read in the release run logs its
count. Of the nine reads in the three rounds and the last setup repair, one
found changed nets, the first round's read after it buffered an SRAM output
(``parasitics: 2 nets changed since the extraction``), which left four
``STA-1651`` warnings against 140 in release 1.3. The outdoor stages log the
same count (section *Outdoor revision* below).

The outdoor change's last stage in release 1.3 resized
``u_window/luma_window[1][81]`` in ``repair_design``. A session on release
1.3's ``7_2_eco`` database and SPEF (the input of that pass) gave its
output net ``net19966`` 0.7514 to 0.7531 ns at slow on its own extraction,
under the stage's target of 0.76 ns, so the stage left it, but over
``repair_design``'s target of 0.72 ns (0.8 ns less its 10% margin), so
``repair_design`` upsized the register on the routed wire. Thirteen other
pins stood over 0.72 ns, all on the three nets that the stage buffered. The
step stays: it mends a pin on its extracted wire and changes no net.

Release run
~~~~~~~~~~~

A fresh clone of 0d7444c, with an empty home folder, the lock folder beside
it and the default eight threads, ran ``make signoff`` and was left
untouched while it ran. It started at 17:39 and ended at 20:09 (2 hours 30 minutes), with the
base's sign-off, the outdoor change, its sign-off and both stricter antenna
decks. ``make views`` then built and timed both view sets in the same
clone, and ``signoff run ... --release`` ran on each level beside it.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``riverain_ilu`` (base, indoor part)
     - ``SIGNOFF PASS riverain_ilu: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record``
     - floorplan and chains, clock skew (88 ps slow, 46 ps fast), hold
       buffers 0.01%, gate copies and their enables, scan shift 8 of 8,
       four-state, latency 9 cycles, stricter antenna deck (8 markers, worst ratio 204.2, all within 220): all
       pass
   * - ``riverain_ilu_eco`` (outdoor part)
     - ``SIGNOFF PASS riverain_ilu_eco: 30 passed; not applicable: rebuilt,
       levels, faults, record``
     - frozen macros and grid, floorplan and chains, clock skew (87 ps
       slow, 47 ps fast), hold buffers 0.14%, gate copies and their
       enables, scan shift 8 of 8, four-state, latency 9 cycles, stricter
       antenna deck (8 markers, worst ratio 204.2, all within 220): all
       pass

.. list-table:: Base figures against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (2caef5e)
     - release 1.4 (0d7444c)
   * - ``clk`` mean arrival, slow, typical, fast
     - 2.082, 1.319, 0.887 ns
     - 1.720, 1.091, 0.734 ns
   * - ``clk`` arrival range at slow (sign-off's wires)
     - 1.727 to 2.375 ns
     - 1.519 to 1.894 ns
   * - ``clk_ctrl`` mean arrival, slow
     - 2.249 ns
     - 1.790 ns
   * - port registers from the mean, slow, typical, fast
     - 0.212, 0.127, 0.105 ns
     - 0.143, 0.071, 0.042 ns
   * - clock-pin slew, typical (slow)
     - 131.34 ps (198 ps)
     - 100.14 ps (157 ps)
   * - skew between ``clk`` and ``clk_ctrl`` at transfer registers, slow
       and fast
     - 127, 45 ps
     - 88, 46 ps
   * - power, typical, workload
     - 105.43 mW
     - 104.81 mW
   * - clock tree buffers (sign-off's instance table)
     - 15.92 mW, 1,487 buffers
     - 14.90 mW, 1,251 buffers
   * - clock gates
     - 0.34 mW, 54 gates
     - 0.78 mW, 135 gates
   * - setup, slow
     - +0.204 ns
     - +0.102 ns
   * - hold, slow, typical, fast
     - +0.120, +0.074, +0.033 ns
     - +0.131, +0.083, +0.037 ns
   * - shift, setup and hold at slow
     - +26.496, +0.144 ns
     - +26.549, +0.131 ns
   * - hold buffers
     - 0.36% (183 cells)
     - 0.01% (7 cells)
   * - cell area, placed cells
     - 833,911 um2, 61,324
     - 829,941 um2, 60,995
   * - IR drop
     - 0.09% (1.09 mV)
     - 0.11% (1.28 mV)
   * - excepted endpoints
     - 4
     - 4

The power falls by 0.62 mW. The tree buffers draw 1.02 mW less: 236 fewer
buffers, half the delay buffers (213 against 400) and fewer
``sg13g2_buf_16``. The 81 new clock gates draw 0.44 mW more, and the rest of
the block 0.04 mW less. The tree's share of the block is 14.2% (15.1% in
release 1.3), 15.0% with the gates.

.. list-table:: Tree power at typical by buffer size (sign-off's instance table, ``scripts/tree_power.py``)
   :header-rows: 1

   * - cell
     - release 1.3
     - release 1.4
   * - ``sg13g2_buf_16``
     - 140 cells, 5.36 mW
     - 111 cells, 4.14 mW
   * - ``sg13g2_buf_8``
     - 115 cells, 1.79 mW
     - 149 cells, 2.67 mW
   * - ``sg13g2_buf_4``
     - 494 cells, 5.32 mW
     - 512 cells, 5.65 mW
   * - ``sg13g2_buf_2``
     - 738 cells, 3.44 mW
     - 479 cells, 2.45 mW
   * - delay buffers among them
     - 400
     - 213

The slow clock-pin slew, the arrival range and the power by class come
from ``make tree-report`` on sign-off's extracted wires of the same run
(``TREE_SPEF_DIR``), whose mean at slow equals sign-off's.

Setup at slow lost 0.102 ns against release 1.3. The worst path runs from
``u_window/stage3_row[15]``, under a copy of the stage 3 gate whose clock
arrives at 1.848 ns, to ``u_window/luma_taps[47]``, under a copy of the
output gate. Hold at
fast kept its margin, with 7 hold buffers where release 1.3 had 183,
because the rounds no longer give early transfer registers buffers of their
own (``clk_ctrl`` came out 0.042 ns ahead of ``clk`` at slow in the first
round, and none was clocked early).

Clock-gating checks at the copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-enable`` found every copy on its gate's enable sources and a
setup and hold row for every gate's ``GATE`` in sign-off's report of every
mode and corner. Sign-off holds ``SCE`` constant in both modes. The worst
of sign-off's slacks:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func``, slow
     - +0.477 ns (``u_window/u_window_gate/u_cell_copy_3``)
     - +0.984 ns (``u_output/u_head_gate``)
   * - ``func``, typical
     - +2.737 ns
     - +0.577 ns (``u_mode_map/u_capture_gate``)
   * - ``func``, fast
     - +3.101 ns
     - +0.338 ns (``u_mode_map/u_capture_gate``)
   * - ``shift``, slow, typical, fast
     - +28.157, +28.795, +29.159 ns
     - +0.984, +0.577, +0.338 ns

The far copy costs the window gate's enable 2.0 ns at slow: release 1.3's
one gate had +2.495 ns at ``GATE``, and copy 3, at the west column, has
+0.477 ns. The worst gate enable of release 1.3 was +0.881 ns at slow.

``record`` wrote ``runs/signoff.csv``, whose base and outdoor rows are those
of this run.

Outdoor revision
~~~~~~~~~~~~~~~~

The outdoor change ran on the new base with its rules of release 1.3: two
rounds and the last stage on extracted wires. Round 1 added 183 instances,
resized 155 and moved 53, round 2 added 14, resized 12 and moved 3, and the
last stage found three pins over its target of 0.76 ns on round 2's
extraction, all on ``chroma_word[43]`` (0.8099 ns at
``u_window/chroma_window[1][79]`` D), put one ``sg13g2_buf_8`` beside its
driver and found none on its second pass. Its read of round 2's SPEF left out one of the two nets that it had
changed and estimated both on placement
(``parasitics: 2 nets changed since the extraction``).

.. list-table:: Outdoor figures against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (2caef5e)
     - release 1.4 (0d7444c)
   * - worst transition (limit 0.8 ns)
     - 0.7309 ns at slow, none over
     - none over; every pin under 0.76 ns on the last extraction
   * - SRAM input transition, slow, typical, fast
     - 0.3036 ns at typical (limit 0.476), 0.1838 ns at fast (0.38)
     - 0.5634 ns (limit 0.5952), 0.3286 ns (0.476), 0.2008 ns (0.38)
   * - setup, slow
     - +0.208 ns
     - +0.136 ns
   * - hold with 60 ps uncertainty, slow, typical, fast
     - +0.178, +0.100, +0.034 ns
     - +0.162, +0.073, +0.026 ns
   * - instances touched (sign-off's ``frozen``)
     - 0.71%
     - 0.66%
   * - power, workload, typical
     - 105.50 mW
     - 104.89 mW
   * - port registers from the mean, slow, typical, fast
     - 0.218, 0.123, 0.102 ns
     - 0.140, 0.069, 0.042 ns
   * - clock-pin slew, typical
     - 131.34 ps
     - 100.09 ps
   * - hold buffers
     - 0.65% (338 cells)
     - 0.14% (72 cells)
   * - clock-gating checks, worst setup and hold
     -
     - +0.425 ns (slow, window gate copy 3), +0.331 ns (fast)

Sign-off's ``frozen`` found no change of logic, clock tree, ports, pins, pin
order or outline, so the copies and their tree stood as the base built them.

Release runs and views
~~~~~~~~~~~~~~~~~~~~~~

After ``make signoff`` had ended, three jobs ran side by side in the same
clone: ``make views`` (eight threads) and the release run of each level
(four threads each)::

    signoff run signoff/riverain_ilu.toml --release -j 4 -D run=lanes2 --out build/release14/riverain_ilu
    SIGNOFF PASS riverain_ilu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/riverain_ilu_eco.toml --release -j 4 -D base=build/flow/lanes2 -D eco=build/flow/lanes2_eco --out build/release14/riverain_ilu_eco
    SIGNOFF PASS riverain_ilu_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both (20 and 21 figures). The base's run
printed under ``drc`` that the kit's extra rules are not run on a release of
over 10,000 cells.

Both view sets were built, and their read-back passed (``views: PASS``, 247
passes each, 232 signal ports and no failure). The timing read-back passed
in all nine sessions of each set, within 5 ps of the sign-off run of the
same revision. At typical, the ``func`` setup of the base is 1.8900 ns in
the views and at sign-off, and that of the outdoor set 1.9095 ns in both.

The README's layout picture (``runs/routed.png``) was drawn from the release
run's ``6_final.odb`` by ``scripts/layout_picture.py``.

Not checked
~~~~~~~~~~~

* The span of 600 um was tried on release 1.3's placement only.
* The tree stage's estimate of the mean arrival read 0.117 ns above
  sign-off (1.837 against 1.720 ns), against 0.07 ns in release 1.3. The
  cause was not traced.
* ``scan_en``'s edges between shift and capture are timed in no mode
  (design review, row 54).

Release 1.3
-----------

Release 1.3 brings the outdoor revision back to sign-off on release 1.2's
base. It is built from 2caef5e. Its base flow is that of release 1.2
(f37a2ec) with the route repair stages sharing their reroute steps
(``flow/reroute.tcl``). The logs of those stages and the base's sign-off
figures in ``runs/signoff.csv`` came out the same as release 1.2's, so the
base is release 1.2's.

One command from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of 2caef5e, with an empty home folder, the lock folder beside
it and the default eight threads, ran::

    make signoff

and was left untouched while it ran. It started at 12:17 and ended at 14:49
(2 hours 32 minutes), with the base's sign-off, the outdoor change, its
sign-off and both stricter antenna decks. ``make views`` then built and
timed both view sets in the same clone, and ``signoff run ... --release``
ran on each level beside it.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``riverain_ilu`` (base, indoor part)
     - ``SIGNOFF PASS riverain_ilu: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record``
     - floorplan and chains, clock skew (-127 ps slow, 45 ps fast), hold
       buffers 0.36%, scan shift 8 of 8, four-state, latency 9 cycles,
       stricter antenna deck (26 markers, worst ratio 201.7, all within
       220): all pass
   * - ``riverain_ilu_eco`` (outdoor part)
     - ``SIGNOFF PASS riverain_ilu_eco: 30 passed; not applicable: rebuilt,
       levels, faults, record``
     - frozen macros and grid, floorplan and chains, clock skew (-127 ps
       slow, 46 ps fast), hold buffers 0.65%, scan shift 8 of 8, four-state,
       latency 9 cycles, stricter antenna deck (36 markers, worst ratio
       201.7, all within 220): all pass

``record`` wrote ``runs/signoff.csv``. Its base rows did not change, and the
outdoor rows are those of this run.

.. list-table:: Outdoor figures against release 1.2's best pass
   :header-rows: 1

   * - figure
     - release 1.2, pass 1 (f37a2ec)
     - release 1.3 (2caef5e)
   * - worst transition at slow (limit 0.8 ns)
     - 0.8079 ns, 2 pins over
     - 0.7309 ns (``g_chroma[2].u_chroma_buf/_36_/B``), none over
   * - worst SRAM input transition, typical and fast
     - not recorded
     - 0.3036 ns (limit 0.476), 0.1838 ns (limit 0.38)
   * - setup, slow
     - +0.193 ns
     - +0.208 ns
   * - hold with 60 ps uncertainty, slow, typical, fast
     - +0.182, +0.101, +0.034 ns
     - +0.178, +0.100, +0.034 ns
   * - instances touched
     - 0.71%
     - 0.71% (260 added, 137 resized, 40 moved, of 61,324)
   * - power, workload, typical
     - 105.50 mW
     - 105.50 mW
   * - port registers from the mean, slow, typical, fast
     - 0.219, 0.123, 0.103 ns
     - 0.218, 0.123, 0.102 ns
   * - clock-pin slew, typical
     - 131.34 ps
     - 131.34 ps

The change ran in two rounds and one pass of the last stage. Round 1 added
274 instances, resized 125 and moved 40 (0.72% of its input), round 2 added
and resized 14 each (0.05%), and the last stage added three
``sg13g2_buf_8`` beside the drivers of the three nets over the target and
resized one register (0.01%). Its second pass found no pin over the target,
and the closing check found no pin over a limit::

    eco: 7_3_slew_1, extracted, func constraints
    eco: slow setup 0.208 ns, hold 0.175 ns
    eco: typ setup 1.859 ns, hold 0.101 ns
    eco: fast setup 2.49 ns, hold 0.034 ns
    eco: 0 pins over the repair target
    eco: no pin over its transition, capacitance or fanout limit

Release runs and views
~~~~~~~~~~~~~~~~~~~~~~

After ``make signoff`` had ended, three jobs ran side by side in the same
clone: ``make views`` (eight threads) and the release run of each level
(four threads each)::

    signoff run signoff/riverain_ilu.toml --release -j 4 -D run=lanes2 --out build/release13/riverain_ilu
    SIGNOFF PASS riverain_ilu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/riverain_ilu_eco.toml --release -j 4 -D base=build/flow/lanes2 -D eco=build/flow/lanes2_eco --out build/release13/riverain_ilu_eco
    SIGNOFF PASS riverain_ilu_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both (20 and 21 figures). The base's run
printed under ``drc`` that the kit's extra rules are not run on a release of
over 10,000 cells.

Both view sets were built, and their read-back passed (``views: PASS``, 247
passes each, 232 signal ports and no failure). The timing read-back passed
in all nine sessions of each set, within 5 ps of the sign-off run of the
same revision. At typical, the ``func`` setup of the base is 1.8573 ns in
the views and at sign-off (release 1.2: 1.8514 ns in the views), and that of
the outdoor set 1.8629 ns against 1.8627 ns.

Outdoor change: diagnosis
~~~~~~~~~~~~~~~~~~~~~~~~~

The diagnosis ran pass 1 of release 1.2 again (f37a2ec's rules, two rounds
at 10% slew margin, eight threads) on release 1.2's base, with each round
recording which step made or resized each instance. The rerun gave the same
two pins as release 1.2's sign-off, at the same figures: 0.8079 ns at
``u_window/luma_window[3][74]`` D and 0.8051 ns at ``hold30266/X``. Then
``scripts/slew_diagnosis.tcl`` listed every pin at or over 0.76 ns (5% under
the limit) at slow on each round's extraction: 38 pins on 13 nets after
round 1 and 8 pins on 3 nets after round 2. The table gives each net by its
worst pin. "Estimated" is the placement estimate that repair timed a changed
net on. The wire is the routed length against the half-perimeter of the
net's pins.

.. list-table::
   :header-rows: 1
   :widths: 5 22 10 20 18 25

   * - round
     - worst pin
     - extracted / estimated (ns)
     - driver, fanout, load
     - wire (routed / pin span)
     - made by, and why no repair mended it
   * - 1
     - ``u_window/luma_window[2][88]`` D
     - 0.907 / 0.251
     - ``hold30110``, ``sg13g2_dlygate4sd3_1``, 1, 143 fF
     - 616 / 175 um, Metal3 to Metal5
     - round 1 hold repair, after ``repair_design``; estimate far under
       the target
   * - 1
     - ``hold30120/A``
     - 0.888 / 0.315
     - ``g_luma[2]`` ``read_data[15]`` Q, ``sg13g2_sdfrbpq_1``, 2, 140 fF
     - 649 / 227 um
     - base net, a delay cell added as a load by round 1 hold repair and the
       net rerouted around an SRAM
   * - 1
     - ``u_window/luma_window[3][94]`` D
     - 0.881 / 0.253
     - ``hold30126``, ``sg13g2_dlygate4sd3_1``, 1, 138 fF
     - 816 / 176 um
     - round 1 hold repair, as above
   * - 1
     - ``u_window/luma_window[3][86]`` D
     - 0.880 / 0.240
     - ``hold30118``, ``sg13g2_dlygate4sd3_1``, 1, 138 fF
     - 623 / 165 um
     - round 1 hold repair, as above
   * - 1
     - ``ANTENNA_110/A``
     - 0.831 / 0.342
     - ``g_luma[3]`` ``read_data[28]`` Q, ``sg13g2_sdfrbpq_1``, 4, 131 fF
     - 681 / 239 um
     - base net, a delay cell and two diodes added by round 1, rerouted
   * - 1
     - ``u_window/chroma_window[1][79]`` D
     - 0.800 / 0.277
     - ``g_chroma[1]`` ``read_data[7]`` Q, ``sg13g2_sdfrbpq_2``, 2, 242 fF
     - 1,060 / 380 um
     - base net, unchanged; 0.805 ns on the base extraction, left by
       ``repair_design`` (largest flop, estimate under the target)
   * - 1
     - ``u_window/chroma_window[0][94]`` D
     - 0.795 / 0.697
     - ``g_chroma[0]`` ``read_data[22]`` Q, ``sg13g2_sdfrbpq_1``, 3, 125 fF
     - 550 / 528 um
     - base net, unchanged; under 0.76 ns on the base extraction
   * - 1
     - ``place26978/A``
     - 0.794 / 0.654
     - ``place26979``, ``sg13g2_buf_2``, 1, 244 fF
     - 936 / 935 um
     - base net, unchanged; under 0.76 ns on the base extraction
   * - 1
     - ``u_window/_21259_/B``
     - 0.783 / 0.640
     - ``u_window/_21238_``, ``sg13g2_nand3_1``, 1, 55 fF
     - 218 / 215 um, Metal5
     - base net, unchanged; under 0.76 ns on the base extraction
   * - 1
     - ``u_position/place27141/A``
     - 0.782 / 0.392
     - ``u_mode_map`` ``read_data[2]`` Q, ``sg13g2_sdfrbpq_2``, 2, 236 fF
     - 912 / 555 um
     - base net, unchanged, left by ``repair_design`` (0.782 ns on the base
       extraction)
   * - 1
     - ``place26944/A``
     - 0.780 / 0.634
     - ``u_window/luma_window[1][88]`` Q, ``sg13g2_sdfrbpq_1``, 2, 123 fF
     - 482 / 482 um
     - base net, unchanged, left by ``repair_design`` (0.783 ns on the base
       extraction)
   * - 1
     - ``ANTENNA_113/A``
     - 0.767 / 0.269
     - ``g_luma[3]`` ``read_data[33]`` Q, ``sg13g2_sdfrbpq_1``, 3, 121 fF
     - 524 / 180 um
     - base net, a delay cell and a diode added by round 1, rerouted
   * - 1
     - ``place27196/A``
     - 0.766 / 0.668
     - ``g_luma[4]`` ``read_data[23]`` Q, ``sg13g2_sdfrbpq_1``, 2, 121 fF
     - 516 / 506 um
     - base net; its load ``place27196`` grew to ``sg13g2_buf_4`` in round
       1 ``repair_design`` on an estimate under the target
   * - 2
     - ``u_window/luma_window[3][74]`` D
     - **0.808** / 0.312
     - ``hold30266``, ``sg13g2_dlygate4sd3_1``, 1, 127 fF
     - 510 / 227 um
     - round 2 hold repair, after ``repair_design``; nothing ran on the
       last round's extraction
   * - 2
     - ``u_window/chroma_window[1][79]`` D
     - 0.800 / 0.277
     - ``g_chroma[1]`` ``read_data[7]`` Q, as in round 1
     - 1,060 / 380 um
     - left by ``repair_design`` in both rounds
   * - 2
     - ``u_position/place27141/A``
     - 0.782 / 0.392
     - ``u_mode_map`` ``read_data[2]`` Q, as in round 1
     - 912 / 555 um
     - left by ``repair_design`` in both rounds

Two causes stand out. First, the nets that came out worst run two to five
times their pin span, around the SRAMs of the row buffers, while the
placement estimate runs straight across them, so the estimate reads a
quarter to two fifths of the extracted slew. Most of them were driven by a
``sg13g2_dlygate4sd3_1`` that hold repair had just put in, which has one
size and a weak output. Second, ``repair_design`` mended 191 of the 200
base pins between 0.76 and 0.80 ns on extracted wires, and every pin over
0.8 ns but one, yet it left four nets whose placement estimate was under its
target, the worst a ``sg13g2_sdfrbpq_2``, the largest scan flop, on a
1,060 um detour. Round 2 mended every net of round 1 but those two. Its
own hold repair then made the net that failed, and no step ran on round 2's
extraction. The second ``repair_design`` that now follows hold repair in
each round changed nothing in a rerun of round 1 (the same instances, 0.72%
touched), because the estimates of those nets were under its target.

``make eco-diagnosis`` in the release clone of 2caef5e gave the same
tables from the release's own rounds: 38 pins at or over 0.76 ns after
round 1 (the same pins and figures), 8 after round 2 and none after the
last stage.

A trial timed round 1's changed nets on global routes, which follow the
detours: it stopped with ``RSZ-0074`` on a net whose saved routes miss its
moved pins (123 ``EST-0026`` warnings for such nets), so it was dropped.

Outdoor change: the last stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix works where the estimate cannot: on the extracted wires of the last
round (``eco/slew_repair.tcl``, the plan's section *Outdoor change*). It
lists every pin over 0.76 ns at any corner (0.565 ns at an SRAM input),
steps each driver up one size at a time and judges each size on the routed
wire, and where no size reaches the target it puts a ``sg13g2_buf_8``
beside the driver. It then reroutes the changed nets, extracts again and
repeats, at most three times, and ``make eco`` fails with the pins if any
pin is over its own limit on the last extraction.

On a rerun of release 1.2's pass 1 (rounds on six threads, the last stage
on four), the first pass found 8 pins on 3 nets over the target. No size
could reach them (a delay cell and two ``sg13g2_sdfrbpq_2``), so each net got
a buffer beside its driver. The pass rerouted 14 nets, touched 4 instances
(0.01%), and on its own extraction left no pin over the target::

    eco: buffered net30258 beside its driver hold30266 (sg13g2_dlygate4sd3_1)
    eco: buffered chroma_word\[43\] beside its driver g_chroma[1].u_chroma_buf/read_data[7]$_DFF_P_ (sg13g2_sdfrbpq_2)
    eco: buffered map_word\[2\] beside its driver u_mode_map/read_data[2]$_DFF_P_ (sg13g2_sdfrbpq_2)
    eco: 7_3_slew_1, extracted, func constraints
    eco: slow setup 0.208 ns, hold 0.175 ns
    eco: fast setup 2.49 ns, hold 0.034 ns
    eco: 0 pins over the repair target

The second pass found nothing to do, and the closing check passed. A
sign-off run of that database against release 1.2's base passed every
electrical item and failed only on the pending row of release 1.2, which had
nothing left under it, so the row was dropped before the release run. The
same check on ``7_2_eco``, which has the two pins of release 1.2, exits 1
with both pins listed::

    u_window/luma_window[3][74]$_DFF_P_/D    0.800    0.808   -0.008 (VIOLATED)
    hold30266/X                             0.800    0.805   -0.005 (VIOLATED)
    eco: FAIL, 2 pins over their transition, capacitance or fanout limits

An earlier form of the stage repaired hold with the rounds' 50 ps margin.
That put a ``sg13g2_dlygate4sd3_1`` in front of an SRAM data input
(``g_luma[1].u_luma_buf/u_sram/A_DIN[16]``), whose own limit is 0.5952 ns
at slow, and left it at 0.633 ns. The stage now repairs hold with no margin
and holds SRAM inputs to their own limit less the margin.

Other findings of the review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view SDCs now come one per mode and corner, with every budget counted
from the clock port plus that corner's mean arrival (run record *Hand-off
views and their read-back*, section *Release 1.3: view SDC budgets*). The
stale parasitics of the first routed repair round are traced net by net in
the run record *Stale parasitics in the first repair round*. The route
repair stages, the last setup repair and the outdoor change share their
net signatures and reroute steps (``flow/reroute.tcl``): the logs of
``5_4`` and ``5_5`` in this release gave the same repair lines and slacks as
release 1.2's, and the base's figures did not change.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Inside the last stage, the nets that it changed are timed with no wire
  until the next extraction, because reading a SPEF drops the estimates. Its
  hold repair and ``repair_design`` therefore judge those nets on pin loads
  only. The extraction that follows and the closing check decide.
* The ``repair_design`` after the last stage's hold repair resized one
  register (``u_window/luma_window[1][81]``, to ``sg13g2_sdfrbpq_2``) in the
  trial and in the release. Why was not traced.
* The margin of 5% was not tested against a pass whose reroutes come out
  slower than the first pass's. The release needed one pass.

Release 1.2
-----------

Release 1.2 recovers power in the clock trees. It is built from f37a2ec.
Later commits change records and documents, and the outdoor change's make
rules, which two of its passes changed and 32193cc restored.

One command from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of ee56057, with an empty home folder and the default eight
threads, ran::

    make signoff

While it ran its third repair round, the checkout was brought to f37a2ec by
``git pull``. That commit changes only ``flow/setup_repair.tcl``, the last
setup repair, which had not started yet, so every stage ran from f37a2ec's
files. The clone had the lock folder beside it, so ``lock`` was checked.
It took 50 minutes from synthesis to the base's GDS and 77 minutes to the
end of the base's sign-off. The base then passed every own check, and the
stricter antenna deck on its GDS passed beside the outdoor change.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``riverain_ilu`` (base, indoor part)
     - ``SIGNOFF PASS riverain_ilu: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record``
     - floorplan and chains, clock skew (-127 ps slow, 45 ps fast), hold
       buffers 0.36%, scan shift 8 of 8, four-state, latency 9 cycles,
       stricter antenna deck (26 markers, worst ratio 201.7, all within 220): all pass
   * - ``riverain_ilu_eco`` (outdoor part), best of three passes
     - ``SIGNOFF FAIL riverain_ilu_eco (not signed off): 29 passed; failed:
       electrical``: two pins over 0.8 ns at slow (0.8079 ns at
       ``u_window/luma_window[3][74]`` D, 0.8051 ns at ``hold30266/X``)
     - frozen macros and grid, floorplan and chains, clock skew (127 ps
       slow, 46 ps fast) and hold buffers (0.65%) pass; the pass was stopped
       during the scan shift check, so scan shift, four-state, latency and
       the stricter antenna deck did not run on it

``record`` wrote ``runs/signoff.csv`` instead of comparing with it. The file
it wrote is the one committed.

.. list-table:: Base figures against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (a156357)
     - release 1.2 (f37a2ec)
   * - power, typical, workload
     - 125.56 mW
     - 105.43 mW
   * - clock tree buffers (sign-off's instance table)
     - 35.15 mW, 1,487 buffers
     - 15.92 mW (6.90 internal, 9.02 switching), 1,487 buffers
   * - registers, macros, other logic
     - 27.97, 41.74, 20.70 mW
     - 27.80, 41.74, 19.97 mW
   * - ``clk`` mean arrival, slow, typical, fast
     - 2.641, 1.672, 1.131 ns
     - 2.082, 1.319, 0.887 ns
   * - ``clk_ctrl`` mean arrival, slow
     - 2.810 ns
     - 2.249 ns
   * - port registers from the mean, slow, typical, fast
     - 0.489, 0.339, 0.277 ns
     - 0.212, 0.127, 0.105 ns
   * - clock-pin slew, typical (slow)
     - 104.39 ps
     - 131.34 ps (198 ps)
   * - setup, slow
     - +0.116 ns
     - +0.204 ns
   * - hold, slow, typical, fast
     - +0.148, +0.079, +0.017 ns
     - +0.120, +0.074, +0.033 ns
   * - cell area
     - 882,308 um2
     - 833,911 um2
   * - IR drop
     - 0.11% (1.29 mV)
     - 0.09% (1.09 mV)
   * - excepted endpoints
     - 1,012
     - 4

The slow clock-pin slew and the arrival spread come from ``make
tree-report`` on sign-off's extracted wires of the same run: ``clk`` arrives
from 1.727 to 2.375 ns at slow (2.082 ns mean, the same as sign-off's), and
the worst register clock pin reads 198 ps at slow and 131 ps at typical.

The release target of 2.0 ns for the mean ``clk`` arrival at slow was
missed by 82 ps. It stands in ``signoff/pending`` with its cause (run record
*Clock trees of release 1.2*).

Release runs
~~~~~~~~~~~~

``signoff run ... --release`` ran on the base in the clean clone, on its
databases and its ``runs/signoff.csv``, with the lock beside it::

    signoff run signoff/riverain_ilu.toml --release -j 6 -D run=lanes2 --out build/release/riverain_ilu
    SIGNOFF PASS riverain_ilu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` (20 figures) passed. The outdoor change failed
sign-off, so it had no release run.

Outdoor change
~~~~~~~~~~~~~~

Three passes of the outdoor change on the base each left pins just over the
0.8 ns transition limit at slow:

.. list-table::
   :header-rows: 1

   * - pass
     - rules
     - touched
     - pins over 0.8 ns at slow
   * - 1
     - two rounds, 10% slew margin (f37a2ec)
     - 0.71%
     - 2 (0.8079 ns at ``u_window/luma_window[3][74]`` D, 0.8051 ns at
       ``hold30266/X``)
   * - 2
     - two rounds, 20% slew margin (e337de1)
     - 1.16% and 0.08%
     - 3 (0.8234 ns at ``u_window/chroma_window[1][79]`` D)
   * - 3
     - three rounds, 20% slew margin (3d7ac94)
     - 1.16%, 0.08% and 0.02%
     - 7 (0.8346 ns at ``place27370/A``)

Every pass estimated no miss, or three at most, on its last round, and the
nets that round rerouted came out slower than their placement estimate. In
pass 3, ``repair_design`` left three misses on its own estimate (0.823 ns at
``u_window/chroma_window[1][79]`` D) and its ten new buffers' reroutes added
more. The make rules of pass 1, the best, are restored (32193cc). Every
other check of pass 1 passed, with 105.50 mW, setup +0.193 ns and hold
+0.034 ns at fast with 60 ps uncertainty. Its frozen layout, floorplan, clock skew
and hold-buffer checks passed. It was stopped during its scan shift check,
so that check, four-state, latency and the stricter antenna deck did not
run on it.

Views
~~~~~

``make views-base`` built the base set in the clean clone, four threads. The
read-back passed, and the timing read-back passed at every corner and mode
but ``func`` at typical, by 0.9 ps over its tolerance (run record *Hand-off
views and their read-back*, section *Release 1.2: timing read-back*). The
outdoor set was not built, because its change is not signed off.

Release 1.1
-----------

Release 1.1 delivers both revisions signed off. Its flow is that of
a156357; later commits add only records and documents.

One command from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of a156357, with an empty home folder and the default eight
threads, ran::

    make signoff

It built the base from synthesis to the GDS, ran sign-off with ``--record``
and every own check on it, then built the outdoor change on it and judged
that the same way. It took 138 minutes on 15 cores, shared with other runs:
40 from synthesis to the base's GDS, and the outdoor change's two rounds and
GDS 13 more. The command ended with ``signoff-eco: passed`` and ``signoff:
passed``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``riverain_ilu`` (base, indoor part)
     - ``SIGNOFF PASS riverain_ilu: 28 passed; not applicable: lock, frozen,
       rebuilt, levels, faults, record``
     - floorplan and chains, clock skew (109 ps slow, 80 ps fast), hold
       buffers 0.44%, scan shift 8 of 8, four-state, latency 9 cycles,
       stricter antenna deck (60 markers, worst ratio 207.4, all within 220):
       all pass
   * - ``riverain_ilu_eco`` (outdoor part)
     - ``SIGNOFF PASS riverain_ilu_eco: 29 passed; not applicable: lock,
       rebuilt, levels, faults, record``
     - frozen macros and grid, floorplan and chains, clock skew (105 ps slow,
       78 ps fast), hold buffers 0.90%, scan shift 8 of 8, four-state,
       latency 9 cycles, stricter antenna deck (50 markers, worst ratio 206.8, all within 220):
       all pass

In the clone, ``lock`` had nothing to compare against, and ``record`` wrote
``runs/signoff.csv`` instead of comparing with it. The file it wrote is the
one committed.

Release runs
~~~~~~~~~~~~

``signoff run ... --release`` then ran on each level in the working folder,
on the databases of the same flow (``build/flow/lanes2d`` and
``build/flow/lanes2d_eco``, whose DEFs are byte-identical to the clean
clone's), against the clone's ``runs/signoff.csv`` (the committed one;
the base's run started before the clone had written the outdoor rows, which
it does not compare: its record check compared its own 18 figures)::

    signoff run signoff/riverain_ilu.toml --release -j 8 -D run=lanes2d --out build/release/riverain_ilu
    SIGNOFF PASS riverain_ilu: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/riverain_ilu_eco.toml --release -j 8 -D base=build/flow/lanes2d -D eco=build/flow/lanes2d_eco --out build/release/riverain_ilu_eco
    SIGNOFF PASS riverain_ilu_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both. Both runs printed ``note: the
kit's extra rules were not run: this is a release of over 10,000 cells``
under ``drc``, which passed. ``rebuilt``, ``levels`` and ``faults`` have
nothing to judge: no view is listed for comparison, the block has one
level, and no fault is listed.

Views
~~~~~

``make views-base`` and ``make views-outdoor`` built both view sets in the
clean clone from its final files, held as built (``make -o``), two threads.
The read-back (``scripts/check_views.tcl``) gave 241 passes and no failure
on each set (run record *Hand-off views and their read-back*).
