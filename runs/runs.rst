Riverain-ILU runs
=================

Each row is one run that decided something. Timing is the worst setup slack
at the slow corner in ``func``, with ideal clocks and placement-estimated
wires until a clock tree exists. Overflow before global routing is the global
placer's routability estimate (share of overflowed tiles), not a routing
result.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, 4 lanes
     - 8fc903b
     - synthesis
     -
     -
     -
     -
     -
     - 932,200
     - *Synthesis at two and four luma lanes*
   * - synthesis, 2 lanes
     - 8fc903b
     - synthesis
     -
     -
     -
     -
     -
     - 630,200
     - *Synthesis at two and four luma lanes*
   * - placement, 4 lanes
     - 8e2f866
     - detailed placement
     - -0.239
     - -4.32
     - not run
     - 17.8% (estimate)
     - not run
     - 1,090,329 after scan
     - *Placement at four and two luma lanes*
   * - placement, 2 lanes, padded global placement
     - 8e2f866
     - detailed placement
     - -0.068
     - -0.13
     - not run
     - 22.4% (estimate)
     - not run
     - 752,172 after scan
     - *Placement at four and two luma lanes* (2 bins over 70%)
   * - placement, 2 lanes
     - a9a4ffb
     - detailed placement
     - -0.150
     - -0.159
     - not run
     - 21.7% (estimate)
     - not run
     - 752,172 after scan
     - *Placement at four and two luma lanes*, section *Density*
   * - routed, 2 lanes
     - c43474d
     - detailed routing, GDS, whole sign-off
     - -1.060 (sign-off)
     - -51.3 (sign-off)
     - -0.841 slow, -0.331 fast (sign-off)
     - 0 (global route)
     - 0 (router); 2,325 deck markers (M2.b, NW.b1)
     - 864,139
     - *Scan, clock trees and routing*, *First whole sign-off run*
   * - repair on extracted wires, trial on the first routed database
     - 2d3fb54
     - repair and reroute (``5_4_eco``)
     - -1.175 (flow, capacitance scale added afterwards)
     -
     - -0.055 fast (flow)
     -
     - 0 (router)
     -
     - *Extraction in the flow*
   * - routed, 2 lanes, second
     - da5d258
     - detailed routing, repair on extracted wires, GDS, whole sign-off
     - -2.362 (sign-off)
     - -24.73 (sign-off)
     - -0.582 slow, -0.492 fast (sign-off)
     - 0 (global route)
     - 0 (router); 0 deck markers
     - 871,975
     - *Second routed run*
   * - routed, 2 lanes, second, two repair rounds
     - b181793
     - second repair round on extracted wires, GDS, whole sign-off
     - -1.184 (sign-off)
     - -4.37 (sign-off)
     - met slow, -0.101 fast (sign-off)
     - 0 (global route)
     - 0 (router); 0 deck markers
     - 875,925
     - *Second routed run*, section *Second repair round*
   * - port registers held beside the macros, trial
     - f6c8b8d (reverted)
     - global routing; floorplan check failed (bin density 71.9%)
     - -0.096 after repair (flow's estimate)
     - -0.55 (flow's estimate)
     - -0.363 (flow's estimate, before hold repair)
     - 0
     - not run
     -
     - *Port registers beside the macros*
   * - third floorplan: west column, every data port register held
     - ed8b520
     - detailed placement (four placements judged, *Closure of the base*)
     - -0.272 (flow, placement estimate)
     -
     - not run
     - 66.7% worst bin (floorplan check)
     - not run
     - 797,403 (placed)
     - *Closure of the base*
   * - third floorplan, routed
     - ed8b520 (sign-off at 43cbd37)
     - whole sign-off; setup, hold and port skew met
     - met (sign-off)
     - 0
     - +0.014 fast (sign-off)
     - 0 (global route)
     - 0 (router); 0 deck markers
     - 881,174
     - *Closure of the base*, section *Third floorplan*
   * - fourth run, route repair on global routes
     - 1338653
     - route repair and whole sign-off; failed on buffer and net names
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     -
     - *Closure of the base*, section *Fourth run*
   * - fifth run, three repair rounds
     - 5b017fa (clean checkout, and ``build/flow/lanes2b``)
     - whole sign-off and every own check; only clock-pin slew open
     - +0.102 (sign-off)
     - 0
     - +0.015 fast (sign-off)
     - 0 (global route)
     - 0 (router); 0 deck markers
     - 882,437
     - *Closure of the base*, section *Fifth run*
   * - sixth run, sg13g2_buf_16 split buffers
     - 5e0f2a6 (reverted in f5a2d29)
     - route repair and sign-off; port skew 0.502 ns
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     -
     - *Closure of the base*, section *Sixth run*
   * - outdoor change on the fifth run's base
     - f5a2d29 (base from 5b017fa's flow)
     - ECO, GDS, whole sign-off (SIGNOFF PASS) and every own check
     - +0.120 (sign-off)
     - 0
     - +0.032 fast at 60 ps (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 887,993
     - *Outdoor hold and transition ECO*, section *On the fifth run's base*
   * - seventh run, far clock registers grouped
     - a156357 (clean checkout, and ``build/flow/lanes2d``)
     - whole sign-off (SIGNOFF PASS) and every own check
     - +0.116 (sign-off)
     - 0
     - +0.017 fast (sign-off)
     - 0 (global route)
     - 0 (router); 0 deck markers
     - 882,308
     - *Closure of the base*, section *Seventh run*
   * - outdoor change on the signed-off base
     - a156357
     - ECO, GDS, whole sign-off (SIGNOFF PASS) and every own check
     - +0.150 (sign-off)
     - 0
     - +0.033 fast at 60 ps (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 888,044
     - *Outdoor hold and transition ECO*, section *On the signed-off base*
   * - release runs of both levels
     - a156357's flow
     - ``signoff run ... --release`` on each level: SIGNOFF PASS
     - +0.116 base, +0.150 outdoor
     - 0
     - met
     - 0
     - 0 deck markers
     -
     - *Release 1.1*
   * - clock-tree trials 1 to 13
     - 9a8e989, ee56057
     - clock tree
     -
     -
     -
     -
     -
     -
     - *Clock trees of release 1.2*
   * - first routed run of the new tree, six threads
     - 9a8e989 (``build/flow/ct2``)
     - whole sign-off (FAIL: clock-pin slew 159 ps on one pin, record)
     - +0.113 (sign-off)
     - 0
     - +0.039 fast (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 837,857
     - *Clock trees of release 1.2*, section *Routed runs*
   * - clean checkout with ``clk_ctrl`` 0.2 ns ahead
     - 9bc3001
     - sign-off of the base (FAIL: setup)
     - -0.106 (sign-off)
     - -0.39
     -
     -
     -
     -
     - *Clock trees of release 1.2*, section *Routed runs*
   * - last setup repair on a copy of that run
     - ffee848's stage on 9bc3001's third round (``build/flow/rel12``)
     - ``--only slack,clocks,electrical``
     - +0.233 (sign-off)
     - 0
     - +0.036 fast (sign-off)
     -
     -
     -
     - *Clock trees of release 1.2*, section *Routed runs*
   * - release 1.2, clean checkout, base
     - f37a2ec (clean clone of ee56057 brought to f37a2ec before its last setup repair)
     - whole sign-off (SIGNOFF PASS), every own check, ``--release`` (SIGNOFF PASS)
     - +0.204 (sign-off)
     - 0
     - +0.033 fast (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 833,911
     - *Releases*, section *Release 1.2*
   * - release 1.2, outdoor change, first pass
     - f37a2ec
     - whole sign-off (FAIL: two pins of transition)
     - +0.193 (sign-off)
     - 0
     - +0.034 fast at 60 ps (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 838,474
     - *Releases*, section *Release 1.2*
   * - release 1.2, outdoor change, passes 2 and 3
     - e337de1 (20% slew margin), 3d7ac94 (third round)
     - whole sign-off (FAIL: 3, then 7 pins of transition)
     -
     -
     -
     -
     -
     -
     - *Releases*, section *Release 1.2*

   * - release 1.2 outdoor pass 1 rerun with step records (diagnosis)
     - 62411ff rules with step records
     - two rounds, extracted (2 pins over, as release 1.2)
     - +0.192 (own extraction)
     - 0
     - +0.034 fast at 60 ps (own extraction)
     - 0
     - 0 (router)
     -
     - *Releases*, section *Release 1.3*
   * - outdoor change with the last stage, on release 1.2's base
     - 9b6b2f7 rules
     - whole outdoor sign-off (electrical passes; FAIL only on the stale pending row)
     - +0.208 (sign-off)
     - 0
     - +0.034 fast at 60 ps (own extraction)
     - 0
     - 0 (router)
     -
     - *Releases*, section *Release 1.3*
   * - release 1.3, both levels
     - 2caef5e (fresh clone)
     - whole sign-off of both levels (SIGNOFF PASS), every own check
     - +0.204 base, +0.208 outdoor (sign-off)
     - 0
     - +0.033 base at 40 ps, +0.034 outdoor at 60 ps, fast (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 833,911 base, 838,547 outdoor
     - *Releases*, section *Release 1.3*
   * - clock-tree trials A to K of release 1.4 (gate copies by region)
     - 54bcc47, 826d1a1 (``build/flow/i19a`` to ``i19k``)
     - clock tree
     -
     -
     -
     -
     -
     -
     - *Clock trees of release 1.4*
   * - routed run of trial F
     - 54bcc47 (``build/flow/i19f``)
     - first route repair round (stopped on ``GRT-0228`` at the reroute, with the flow of 6bc1edb too)
     - -0.590 (global route)
     -
     -
     - 0
     -
     -
     - *Releases*, section *Release 1.4*
   * - routed run of trial J
     - 826d1a1 (``build/flow/i19j``)
     - second route repair round (stopped on ``GRT-0703`` at its first buffer removal)
     - -0.943 (estimate, after ``repair_design``)
     -
     -
     - 0
     -
     -
     - *Releases*, section *Release 1.4*
   * - trial J with test ports untimed and buffers kept in the rounds
     - 3e95874 (``build/flow/i19m``)
     - last setup repair (-1.969 on estimates: a chain of 25 buffers)
     - -1.969 (estimate)
     - -14.5
     -
     - 0
     -
     -
     - *Releases*, section *Release 1.4*
   * - trial J with buffer chains removed
     - 0d7444c (``build/flow/i19n``)
     - whole sign-off of the base (SIGNOFF PASS)
     - +0.102 (sign-off)
     - 0
     - +0.037 fast (sign-off)
     - 0
     - 0 (router)
     - 829,941
     - *Releases*, section *Release 1.4*
   * - release 1.4, both levels
     - 0d7444c (fresh clone)
     - whole sign-off of both levels (SIGNOFF PASS), every own check
     - +0.102 base, +0.136 outdoor (sign-off)
     - 0
     - +0.037 base at 40 ps, +0.026 outdoor at 60 ps, fast (sign-off)
     - 0
     - 0 (router); 0 deck markers
     - 829,941 base, 833,390 outdoor
     - *Releases*, section *Release 1.4*
   * - four lanes, first placement
     - 690f02d (frozen RTL, ``build/flow/lanes4``)
     - detailed placement
     - -1.122
     - -93.075
     - -0.146 fast
     - 15 bins over 70%, worst 77.9%
     -
     - 1,199,117 placed
     - *Four-lane derivative*
   * - four lanes, tree and repair
     - 690f02d (``build/flow/lanes4t1``)
     - ``4_2_repair``
     - -0.169 (placement estimates)
     -
     - -0.066
     -
     -
     -
     - *Four-lane derivative*
   * - four lanes, 60 um channels and edge strip
     - 690f02d (``build/flow/lanes4t3``)
     - detailed placement
     -
     -
     -
     - 2 bins over 70%, worst 71.5%
     -
     - 1,176,383 placed
     - *Four-lane derivative*
   * - four lanes, placer overflow 0.07
     - 840e534 (``lanes4t7`` in a clone)
     - detailed placement
     -
     -
     -
     - no bin over 70%, worst 69.0%
     -
     -
     - *Four-lane derivative*
   * - four lanes, trial build
     - 840e534 with c31d978's routing and 793140f's RTL (clone)
     - whole sign-off (SIGNOFF PASS), own checks
     - +0.118 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - 6 bins over 70%, worst 75.3%
     - 0 (router)
     - 1,242,833
     - *Four-lane derivative*
   * - four lanes, 3babe30 build
     - 3babe30 (clone, built in steps)
     - whole sign-off (SIGNOFF PASS), own checks; two open
     - +0.133 (sign-off; -0.002 before ``5_8_setup_repair``)
     - 0
     - +0.033 fast (sign-off)
     - 1 bin over 70%, 70.1%
     - 0 (router); 0 deck markers
     - 1,250,876
     - *Four-lane derivative*
   * - released block, trial layout of the annex RTL
     - a9a58e6 (clone, ``make signoff``, old bench)
     - whole sign-off (function, power and IR failed on the old bench), own checks; three missed
     - +0.208 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - no bin over 70%
     - 0 (sign-off)
     - 871,556
     - *Resampling against the H.264 SVC annex*
   * - four lanes, trial layout of the annex RTL
     - a9a58e6 (clone, ``make signoff``, old bench)
     - whole sign-off (function, power, IR and electrical failed), own checks
     - +0.089 (sign-off)
     - 0
     - +0.036 fast (sign-off)
     - 1 bin over 70%, 70.7%
     - 0 (sign-off)
     - 1,290,158
     - *Resampling against the H.264 SVC annex*
   * - released block, placement with the fetch limit
     - b922d08 (working tree, 8 threads)
     - detailed placement
     -
     -
     - not run
     - 69.3% worst bin (north strip at 55%, 7% overflow)
     - not run
     - 841,310 placed
     - *Resampling against the H.264 SVC annex*
   * - outdoor change's transition pass, rerun on the trial base
     - a9a58e6 database, script of b73b1dc
     - first transition pass (``7_3_slew_1``), extracted
     - +0.221 (flow's extraction)
     - 0
     - +0.050 fast (flow's extraction)
     -
     - not run
     -
     - *Releases*, section *Release 1.6*
   * - released block, first release build
     - 6df703a (clone, 8 threads)
     - repair after the tree; stopped there
     - -0.838 (placement estimate, 0.2 ns margin)
     - -6.5
     - -0.093
     - 69.4% worst bin
     - not run
     -
     - *Releases*, section *Release 1.6*
   * - released block, release 1.6
     - 7ce4456, restarted at ``5_4_route_repair`` at 5488ea8 (clone, 8 threads)
     - whole sign-off and own checks
     - +0.141 (sign-off)
     - 0
     - +0.032 fast (sign-off)
     - no bin over 70%, 69.4%
     - 0 (sign-off)
     - 876,014
     - *Releases*, section *Release 1.6*
   * - outdoor revision, release 1.6
     - 5488ea8 (clone, 8 threads)
     - whole sign-off and own checks
     - +0.229 (sign-off)
     - 0
     - +0.050 fast (sign-off)
     - as the base
     - 0 (sign-off)
     - 878,130
     - *Releases*, section *Release 1.6*
   * - four lanes, release 1.6
     - 7ce4456 to 5488ea8 (clone, 7 threads)
     - whole sign-off and own checks; clock skew missed
     - +0.169 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - no bin over 70%, 69.2%
     - 0 (sign-off)
     - 1,293,918
     - *Releases*, section *Release 1.6*
