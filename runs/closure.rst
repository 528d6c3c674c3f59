Closure of the base
===================

The last sign-off of the old floorplan (b181793) missed setup by 1.184 ns,
hold by 0.101 ns, slew on 181 pins, capacitance on 9, port skew by 0.608 ns
and clock-pin slew on 3 pins. Every miss came from one placement fault: the
channel blockage of global placement had pushed the sample and mode
registers away from their pins, up to 2,986 um (``write_data[15]``), so their
nets ran into the channels through the spine and their clock leaves were
long. Two runs closed all of it but one clock pin, which the seventh run
closed (section *Seventh run*). The two runs started from a clean synthesis
of the frozen RTL (the netlist is identical to b181793's) in
``build/flow/lanes2``, with eight threads.

Third floorplan (ed8b520)
-------------------------

The macro block moved 50 um east, which opened a column of standard cells
along the west edge. The stream and AXI4-Lite pins were spread along their
edges by script, and every register that a data port reaches through at
most one gate (200 registers) was held beside its pin during global
placement. Wire models took sign-off's capacitance scale per corner, and
setup repair after the tree kept 0.2 ns of margin.

Four placements decided the pin and register rules, judged at detailed
placement with ``make report-place`` and the floorplan check:

.. list-table::
   :header-rows: 1

   * - placement
     - setup, slow (ns)
     - farthest port register (um)
     - worst bin
   * - column, sample and mode registers held
     - -0.377
     - 692 (``out_data[33]``)
     - 69.3%
   * - and output registers held at packed pins
     - -3.639
     - 306
     - 94.3% (4 bins over 70%)
   * - output pins spread, AXI4-Lite pins spread, output registers free
     - -1.330
     - 453 (``bus_write_data[19]``)
     - 69.9%
   * - every data port register held (kept)
     - -0.272
     - 24.4
     - 66.7%

Held output registers at packed pins crowded one bin to 94%, and spreading
the AXI4-Lite pins without holding their registers left those 450 um away,
so every port register is now held and every stream pin spread.

The rest of the flow ran unchanged to sign-off::

    route repair: routed database
    worst slack max -0.116
    worst slack min -0.192
    tns max -0.265
    route repair: 49 slew, capacitance and fanout misses

Global routing had no overflow, and detailed routing ended with zero
violations. Sign-off (``make signoff`` at 43cbd37, on the layout of
ed8b520) met setup and hold at every corner and mode, and the port skew,
for the first time::

    PASS  drc          3 of 3 items passed, 1556 s
    OPEN  electrical   15 of 19 items passed, 221 s
        fail slew/func/slow_1p08V_125C: 12 pins over; worst u_window/place25252/A 1.347 ns (at most 1.2)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mode_map/u_sram/A_DOUT[4] 67.62 fF (at most 64)
    FAIL  slack        30 of 31 items passed, 222 s
        fail pending/*: nothing fails under the pending row riverain_ilu:slack: remove the row
    OPEN  clocks       14 of 16 items passed, 279 s
        fail slew/func/typ_1p20V_25C: 167.92 ps (at most 150), u_window/stage2_row[7]$_DFF_P_/CLK; 2 of 5153 pins over

The project's clock-skew check failed at slow (``FAIL  clock_skew: -0.182 ns
between clk and clk_ctrl at slow, over 0.150 ns``). One capture register,
``u_position/picture[36]``, was clocked 0.18 ns ahead of its ``clk_ctrl``
partners while the other 1,330 pairs stood within 0.10 ns.

Diagnosis of the last misses
----------------------------

* The slew miss is one fanout net (``net30008``, a ``sg13g2_buf_1`` driving
  eight buffers over 700 um, 0.209 pF). The second repair round estimated it
  under the limit, and its route came out 12% over.
* ``A_DOUT[4]`` of the mode map drives 67.6 fF. repair_design leaves nets
  that a macro drives.
* The clock leaf of ``u_window/stage2_row[7]`` runs 990 um from its buffer
  into the spine (0.244 pF of wire). The tree builder left 15 leaves with
  registers over 400 um from their buffer.
* Route repair on global routes (see below) stopped in its second round on
  RSZ-0074, on a net whose pin the first round's legalization had moved off
  its guide::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_window/_30183_/Y' and net 'u_window/_00946_' at grid (32400, 471600): found route to 7 pins, expected 8

Route repair on global routes
-----------------------------

RSZ-0074 had stopped an earlier trial of timing route repair on global
routes. On a routed database ``global_route`` skips every net that already
has wires. Run after the ``clk_ctrl`` balance buffers, it routed only their
two nets, never loaded the guides saved in the database, and left every other
net without a route::

    [INFO GRT-0014] Routed nets: 2
    [WARNING GRT-0241] Net u_position/window_start\[4\] does not have global route.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_position/_10629_/Y' and net 'u_position/window_start\[4\]' at grid (1702800, 961200): found route to 1 pins, expected 2

Run before any buffer goes in, it routes nothing and loads the guides.
Repair then times the nets it changes on global routes, while the SPEF read
over the estimate keeps every other net's extraction. A trial of one round
on the b181793 database came out at -0.241 ns after rerouting and
extraction, against -2.362 ns with placement estimates, with 1,942 nets
rerouted and zero router and antenna violations. The first repair round now
works this way, and the second round on placement estimates.

Fourth run (route repair only)
------------------------------

The route repair of the third floorplan's database ran again, in a copy of
its folder (``build/flow/lanes2b``), with these changes (8120243 and
1338653):

* route repair times its first round on global routes and its second on
  placement estimates;
* macro outputs over their capacitance limit get a buffer at the pin;
* registers more than 400 um from their clock leaf buffer get a buffer at
  their centre (a 600 um leaf adds about 140 ps of slew at typical);
* a transfer register whose every pair stays over 0.12 ns on its early side
  after the chain gets a clock buffer of its own;
* repair_design keeps 15% slew and 10% capacitance margin.

The first round started from the same routed database as before, and after
its reroutes the second round read::

    route repair: routed database
    worst slack max -0.056
    worst slack min 0.006
    tns max -0.192
    route repair: 18 slew, capacitance and fanout misses

Sign-off met setup, hold, port skew and clock-pin slew, but failed many
checks at once. The clock buffers made in the database shared their names
with their output nets, so the netlist declared each name twice (gate-level
simulation, equivalence and RTL comparison failed to build) and the SPEF
reader took the buffers' pins for nodes of the nets::

    fail slow_1p08V_125C: 13 of 61801 loaded nets have no or partial parasitics (unrouted or open?): clock_split_5_5_route_repair_0, clock_skew_5_4_route_repair_0, ...
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_window/place26521/A 1.222 ns (at most 1.2)
    SIGNOFF FAIL riverain_ilu (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, electrical, record

The slew miss is again a net that the second round's reroutes (123 nets)
left over its limit.

Fifth run
---------

The buffers now take names apart from their nets, and a third round of the
same repair on the second round's extraction mends what its reroutes leave
(5b017fa, ``build/flow/lanes2b`` again from the first round). The rounds read:

.. list-table::
   :header-rows: 1

   * - round
     - setup at start (ns)
     - hold at start (ns)
     - misses at start
     - nets rerouted
   * - first, on global routes
     - -0.116
     - -0.192
     - 49
     - 935
   * - second
     - -0.056
     - -0.034
     - 18
     - 141
   * - third
     - +0.088
     - +0.015
     - 9
     - 93

Sign-off passed every check but one, by 0.08 ps::

    FAIL  clocks       14 of 16 items passed, 305 s
        fail slew/func/typ_1p20V_25C: 150.08 ps (at most 150), u_window/stage1_row[22]$_DFF_P_/CLK; 1 of 5153 pins over

That register hangs on a split leaf whose ``sg13g2_buf_8`` stands at the
centre of registers that are still spread, so the split buffers are now the
tree's largest buffer, ``sg13g2_buf_16`` (5e0f2a6).

A clean checkout of 5b017fa built the same layout: its DEF is
byte-identical to the working folder's, and ``make signoff`` there gave::

    SIGNOFF FAIL riverain_ilu (not signed off): 27 passed; failed: clocks
    fail slew/func/typ_1p20V_25C: 150.08 ps (at most 150), u_window/stage1_row[22]$_DFF_P_/CLK; 1 of 5153 pins over

with every own check passing (floorplan and chains, farthest port register
24.4 um, clock skew 107 ps at slow and 79 ps at fast, hold buffers 0.46%,
scan shift 8 of 8, four-state, latency 9 cycles). The clean run was started
at 1338653 and updated to 5b017fa before route repair, so its stages up to
detailed routing come from 1338653, whose files for them are the same.

Sixth run
---------

With ``sg13g2_buf_16`` as the split buffer (5e0f2a6, ``build/flow/lanes2c``),
the rounds read setup +0.100 ns and no electrical miss at the start of the
third round, and sign-off met the clock-pin slew, but the mode port
registers in the west column now came 2 ps too late::

    fail port_skew/func/slow_1p08V_125C/clk: 0.50223 ns (at most 0.5), u_map/sram_write_data[8]$_DFFE_PN_/CLK at 3.12, mean 2.618; 9 of 172 port registers over

The fifth run had 0.489 ns there. The larger buffer's input loads the leaf
nets that it splits, which moves the late registers further out. The flow
went back to ``sg13g2_buf_8`` (f5a2d29), and the clocks class stays open
with the fifth run's 150.08 ps after three attempts: the port registers at
their pins (468 ps to 168 ps), the ``sg13g2_buf_8`` split (168 ps to
150.08 ps), and the ``sg13g2_buf_16`` split (met, but port skew 0.502 ns).
The plan then was to give the west column's port registers a clock branch
of their own, so that the split leaves and the port registers stop trading
against each other. The seventh run found the cause elsewhere.

Seventh run
-----------

The leaf of ``u_window/stage1_row[22]`` was read in the fifth run's
database. Its buffer, ``clkbuf_5_10__f_u_window/stage1_clk`` at (887, 784),
had far registers on opposite sides: ``stage1_row[21]`` and
``stage1_row[22]`` 470 um to the south-east, ``stage1_chroma[17]`` 420 um to
the north-west. The first round put one split buffer at their centre, (1029,
777), so that buffer drove about 900 um of wire: 320 um to the two rows and
570 um to the chroma register, which the second round split off again. The
150.08 ps pin sat at the end of that net. Neither a larger split buffer nor a
branch for the port registers shortens it.

Route repair now groups the far registers of a leaf first, each within
300 um of its group's running centre, and gives each group a buffer
(a156357). On the same detailed route (``build/flow/lanes2d``, copied from
the fifth run up to ``5_3_detail_route``), the first round split 13 leaves
with 14 buffers: that leaf got two, one at (1198, 620) beside the two rows
and one at (689, 1003) beside the chroma register, and every other leaf
kept the one buffer that it had. The rounds read:

.. list-table::
   :header-rows: 1

   * - round
     - setup at start (ns)
     - hold at start (ns)
     - misses at start
     - nets rerouted
   * - first, on global routes
     - -0.116
     - -0.192
     - 49
     - 938
   * - second
     - -0.011
     - -0.023
     - 18
     - 116
   * - third
     - +0.081
     - +0.017
     - 0
     - 60

``signoff run signoff/riverain_ilu.toml -D run=lanes2d`` on that database
passed every check; the only failure was the pending row itself, since
nothing failed under it any more::

    slew/func/typ_1p20V_25C: 104.39 ps (at most 150), u_mode_map/read_done$_DFF_P_/CLK; 0 of 5153 pins over
    port_skew/func/slow_1p08V_125C/clk: 0.48934 ns (at most 0.5), u_map/sram_write_data[8]$_DFFE_PN_/CLK at 3.13, mean 2.641
    fail pending/*: nothing fails under the pending row riverain_ilu:clocks: remove the row

The port skew stayed where the fifth run had it (0.489 ns), so the split
leaves and the port registers no longer trade. Setup read +0.116 ns, hold
+0.0165 ns at fast, and the own checks passed on the same database: clock
skew -0.109 ns at slow and -0.080 ns at fast (limit 0.150), hold buffers
0.44% (238 cells), scan shift 8 of 8 chains, four-state, and the stricter
antenna deck (60 markers, all within 220). The pending row went with the
change.

A clean checkout of a156357 then ran ``make signoff`` from synthesis, with
an empty home folder and eight threads. Its DEF is byte-identical to that of
``build/flow/lanes2d``, and sign-off read::

    SIGNOFF PASS riverain_ilu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock had nothing to compare against in that folder, and ``record``
wrote the figures instead of comparing them; both passed in the release runs
(run record *Release 1.1*). Every own check passed there: floorplan and chains
(farthest port register 24.4 um, worst bin 66.7%), clock skew 109 ps at slow
and 80 ps at fast, hold buffers 0.44% (238 cells), scan shift 8 of 8,
four-state, latency 9 cycles. The read-address loop (+3.969 ns) and the
row-buffer read (+1.444 ns) come from ``make report STAGE=6_final`` on
``build/flow/lanes2d``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - b181793
     - fifth run, clean checkout (5b017fa)
     - seventh run, clean checkout (a156357)
   * - setup, slow, func
     - -1.184 ns, 15 endpoints
     - +0.102 ns
     - +0.116 ns
   * - hold, slow, typical, fast
     - met, -0.001 ns, -0.101 ns
     - +0.149, +0.079, +0.015 ns
     - +0.148, +0.079, +0.017 ns
   * - slew and capacitance misses, slow
     - 181 and 9 pins
     - 0 and 0
     - 0 and 0
   * - port skew, slow
     - 1.108 ns
     - 0.489 ns
     - 0.489 ns
   * - clock-pin slew, typical
     - 468 ps on 3 pins
     - 150.08 ps on 1 pin
     - 104.39 ps, no pin over
   * - clock skew between the domains (own check)
     - 111 ps slow, 49 ps fast
     - 107 ps slow, 79 ps fast
     - 109 ps slow, 80 ps fast
   * - farthest port register
     - 2,986 um
     - 24.4 um
     - 24.4 um
   * - read-address loop (``make report``)
     - +4.084 ns
     - +3.968 ns
     - +3.969 ns
   * - latency
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - cell area
     - 875,925 um2
     - 882,437 um2
     - 882,308 um2
   * - IR drop
     - 0.19%
     - 0.11%
     - 0.11%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Room for the outdoor change
---------------------------

``make room`` measured the fifth run's database (``build/flow/lanes2b``),
one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - what the change faces
   * - pins with slew between 0.8 and 1.2 ns at slow
     - 319 (worst 1.013 ns, none on a clock pin)
     - each a buffer or a larger driver
   * - hold endpoints under 20 ps
     - none at slow and typical, 1 at fast in func and in shift (+0.015 ns)
     - 20 ps more uncertainty
   * - worst bin density without fill
     - 84.2%, 28 bins over 70%
     - room for new cells
   * - placed instances without fill
     - 61,865, so 4% is 2,474
     - the share that may be touched

About 320 instances cover that, 0.5% of the block, well inside 4%, so the
base's repair plan stays as it is. The crowded bins lie in the east region
and at the west column, where the change's buffers would have to go, so the
change legalizes its cells with the base's cells locked.
