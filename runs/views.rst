Hand-off views and their read-back
==================================

This run built one set of hand-off views with ``make views-base`` and read it
back with ``scripts/check_views.tcl``. The database was a copy of the routed
database of b181793 (the earlier layout, the one that the last sign-off
judged), outside the build tree, so the figures below are from that layout.
The views will be built again, and read back, on the closed base and on the
outdoor ECO. The outdoor set has not been built, because the ECO database
does not exist yet.

The views rules and scripts are those of this commit. The command was::

    make views-base THREADS=2 VIEWS_DIR=<scratch folder> BASE_RESULTS=<copy of build/flow/lanes2 at b181793>

It took 3 minutes 47 seconds: the abstract, three timing sessions (slow,
typical, fast) with an extraction each, two constraint sessions (func and
shift) and the read-back.

Port drivers in the timing views
--------------------------------

The views script of b181793 read the full functional SDC and then called
``set_drive 0`` on every input, to keep the driving cell out of the arcs. The
``set_driving_cell`` of the SDC still won, so every arc from a clock carried
the delay of a ``sg13g2_buf_4`` driving the clock port (0.243 pF at ``clk``).
The script now reads a copy of the SDC without ``set_driving_cell``. Arcs at
the typical corner, first table point:

.. list-table::
   :header-rows: 1

   * - arc
     - SDC with ``set_drive 0``
     - SDC without drivers
   * - ``clk`` to ``out_valid``, rise
     - 2.243 ns
     - 2.065 ns
   * - ``s_axi_rvalid`` from ``clk_ctrl``, rise
     - 2.109 ns
     - 2.086 ns
   * - ``base_valid`` setup to ``clk``
     - 0.276 ns
     - 0.436 ns
   * - ``base_valid`` hold to ``clk``
     - 0.494 ns
     - 0.334 ns

The driver delay was counted twice at the chip, once in the arcs and once by
the chip's own driver. The old views therefore gave 179 ps too much
clock-to-output at ``clk``, which would have hidden hold misses at the
chip's receiving registers, and asked 160 ps too little setup time at the
inputs.

The abstract is also changed. The bloated abstract covered the whole outline
on Metal1 to TopMetal1, which would have kept the chip's monitor out of the
keep-out. The script now gives Metal1 to Metal5 an L-shaped obstruction that
leaves the 336.42 um square open, and writes the same shape on the OVERLAP
layer. TopMetal1 stays covered, because the supply straps cross the square.

Read-back
---------

The check reads the database into a second database object, then links the
netlist with the kit's cells, reads the LEF and the three Liberty files in
the same session, and compares every port. It passed::

    PASS outline: LEF 2024.16 x 1349.46 um, database 2024.16 x 1349.46 um
    PASS TopMetal2: no obstruction in the LEF on Metal1 Metal2 Metal3 Metal4 Metal5 OVERLAP TopMetal1
    PASS keep-out Metal1: 336.42 um square at the southwest corner, ...
    PASS VDD: 53 straps on TopMetal1, LEF equal, Liberty has it at every corner
    PASS base_data[0]: input, Metal3, west, arcs register clk
    PASS clk: input, Metal4, north, arcs clock
    PASS out_data[0]: output, Metal3, east, arcs register clk
    PASS rst_n: input, Metal4, north, arcs setup clk
    PASS s_axi_bresp[0]: output, Metal4, north, arcs none
    PASS scan_in[7]: input, Metal4, north, arcs register clk clk_ctrl
    views: 232 signal ports, 0 failures
    views: PASS

.. list-table::
   :header-rows: 1

   * - item
     - compared
     - result
   * - outline, TopMetal2, keep-out on Metal1 to Metal5
     - LEF against the database
     - 7 pass
   * - supply pins ``VDD``, ``VSS``
     - LEF straps against the database, presence in each Liberty file
     - 2 pass
   * - signal ports
     - direction in netlist, LEF and each Liberty file, LEF pin shape and
       layer against the database, Liberty arcs against the port's budget
     - 232 pass

The check was shown to fail on two bad inputs, each a copy of the set with
one view changed:

.. list-table::
   :header-rows: 1

   * - change
     - output
     - exit
   * - LEF without ``out_valid``, and ``base_valid`` moved to Metal2
     - ``FAIL base_valid: LEF shape {Metal2 0 1123820 720 1124020}, database {Metal3 0 1123820 720 1124020}``,
       ``FAIL out_valid: not in the LEF``
     - 1
   * - typical Liberty with the ``mode_valid`` arcs related to ``clk_ctrl``
     - ``FAIL mode_valid: typ Liberty arcs {{hold clk_ctrl} {setup clk_ctrl}} where register clk is expected``
     - 1

Release 1.2: timing read-back
-----------------------------

The views of both revisions were built in the clean clone of release 1.2
from its final files, held as built (``make -o``), four threads. After the
read-back, ``scripts/time_views.tcl`` timed each set in a fresh session for
each corner and job: the netlist, that corner's SPEF and the mode's SDC
against the worst setup and hold of sign-off's run of the same revision,
within 5 ps, and the Liberty port arcs against flat timing of the same
boundary paths, within 5 ps (``func``, ``shift`` and ``ports`` at slow,
typical and fast). The tolerance is 5 ps because the view SPEF and
sign-off's extraction use the same rules and scale, and the view SDC ties
each port budget to one register's clock pin where sign-off uses the mean
arrival, which at a156357 left up to 3.4 ps at typical and fast.

Before the Liberty views were written without the SDC's output load, every
clock-to-output arc of the a156357 views was 79 to 92 ps pessimistic at slow
(``out_valid`` rise: Liberty 3.0125 ns, flat 2.9204 ns), because
``write_timing_model`` built each table on top of the SDC's 20 fF. On the
release 1.2 views the arcs agree within 0.2 ps.

.. list-table:: Base set (f37a2ec)
   :header-rows: 1

   * - corner
     - ``func`` setup, view and sign-off
     - ``func`` hold, view and sign-off
     - ``shift`` setup and hold
     - port arcs
   * - slow
     - 0.2044 and 0.2044 ns
     - 0.1203 and 0.1203 ns
     - within 0.7 ps
     - 18 within 0.2 ps
   * - typical
     - 1.8514 and 1.8573 ns, **FAIL** (5.9 ps)
     - 0.0735 and 0.0735 ns
     - within 0.1 ps
     - 18 within 0.2 ps
   * - fast
     - 2.4748 and 2.4750 ns
     - 0.0327 and 0.0327 ns
     - within 0.7 ps
     - 18 within 0.2 ps

The one miss is the input path from ``base_valid`` to
``u_row_writer/base_ready`` at typical. Its budget counts from one reference
register in the view SDC and from the mean arrival in sign-off, and with the
new tree those two stand 5.9 ps apart at typical. The check is kept as it
is, and the miss stands in the README's list of weaknesses.

The outdoor set of release 1.2 was not built, because its change is not
signed off.

What was not checked
--------------------

* Until release 1.2 the SPEF files and the SDCs were written and not read
  back. Since then ``scripts/time_views.tcl`` reads them at every corner and
  mode.
* The GDS is a copy of the flow's stream, and the check does not open it.
* The Liberty files are written in ``func``. The test ports have no arcs
  there, except the ``scan_in`` setup and hold that the scan flops keep, so
  shift timing is left to the ``shift`` SDC.
* No chip-level timing run has read the views. The timing read-back times
  the block alone in its own netlist.
* Every session with the built tree prints ``STA-1062`` (the generated
  clock ``clk_ctrl`` has no path from ``clk``, since both are ports). Its
  source latency is then zero, so ``clk_ctrl`` starts at its own port, which
  is how the chip delivers it.

Closed base and outdoor change
------------------------------

``make views`` then built both sets in the clean checkout of the closure
(base from 5b017fa's flow, outdoor change from f5a2d29), with the base's
and the outdoor's final databases, GDS, netlists and patched SDCs held as
built (``make -o``), two threads::

    make views THREADS=2 -o .../lanes2/6_final.odb ... -o .../lanes2_eco/shift.sdc

Each folder (``build/views/base``, ``build/views/outdoor``) got the GDS, LEF,
Liberty and SPEF at slow, typical and fast, the netlist and the func and
shift SDCs. The read-back gave 241 passes and no failure on each set::

    views: 232 signal ports, 0 failures
    views: PASS

As before, the SPEFs and SDCs were not read back and the GDS was not opened
by the check. The outdoor set's func SDC carries the 60 ps hold uncertainty
of the outdoor constraints (``set_clock_uncertainty -hold 0.0600 clk``); the
Liberty files of neither set carry a transition limit of their own.

Release 1.1
-----------

In the clean checkout of a156357, after its ``make signoff``, both sets were
built from that checkout's final files, held as built::

    make views-base THREADS=2 -o .../lanes2/6_final.odb -o .../lanes2/6_final.gds -o .../lanes2/6_final.v -o .../lanes2/6_final.def
    make views-outdoor THREADS=2 (the same, and the outdoor change's final files and patched SDCs)

Each folder got the GDS, LEF, Liberty and SPEF at slow, typical and fast,
the netlist and the func and shift SDCs, and the read-back gave 241 passes
and no failure on each set::

    views: 232 signal ports, 0 failures
    views: PASS

Each Liberty file is written in a session with only its corner loaded. The
first value of the clock-to-output table of ``out_valid`` reads 2.910,
1.883 and 1.313 ns at slow, typical and fast in the base set (2.916, 1.888
and 1.316 ns in the outdoor set), so the fast view carries the fast
corner's delay. That comparison was made by hand on one pin, not by the
check. As before, the SPEFs and SDCs were not read back and the GDS was not
opened by the check, and no chip-level timing run has read the views.

Release 1.3: view SDC budgets
-----------------------------

The port budgets of the specification count from the mean clock arrival at
the registers. The flow's SDCs state this with ``at_mean_arrival`` from
sign-off's SDC helper, which names one register near the mean as
``-reference_pin``. Sign-off reads the SDC in one session for each corner,
so it picks a register near the mean of that corner (for ``clk``,
``u_window/stage1_chroma[15]`` at slow, ``u_position/chroma_column[4]`` at
typical and ``u_position/head_row[5]`` at fast). The view SDC of release 1.2
was written in one session with slow and fast loaded. It named
``u_window/stage1_luma[68]`` for every corner, and at typical that register
stood far enough from the mean to move the ``base_valid`` input path by
5.9 ps::

    FAIL setup func typ: view 1.8514 ns at u_row_writer/base_ready$_SDFF_PN0_/D, sign-off 1.8573 ns at u_row_writer/base_ready$_SDFF_PN0_/D, difference -0.0059 ns (at most 0.005)

The set now holds one SDC for each mode and corner
(``riverain_ilu_func_slow.sdc`` to ``riverain_ilu_shift_fast.sdc``). Each is
written in a session with only its corner and its corner's view SPEF. The
flow's SDC is read there, and every budget with a reference pin is
rewritten against the clock port with the mean arrival of that corner
added, so the chip can read the budgets without any register of the
block. OpenSTA takes a reference pin's late arrival for ``-max`` and its
early arrival for ``-min``. On outputs this comes from its pessimism
removal, which gives back the reference pin's whole early-to-late spread.
Inputs and outputs therefore both get the mean late arrival in ``-max`` and
the mean early arrival in ``-min``. A trial at typical that put the early
arrival into the output ``-max`` and the late one into ``-min`` left every
output 132 ps (``clk``) or 139 ps (``clk_ctrl``) from the timing with
reference pins. With the rule above, the slack of every port path (435 in
``func``, 450 in ``shift``) agreed within 0.13 ps, at all three corners,
with the flow's SDC read in a session of that corner alone, which picks the
same reference registers as sign-off. Each file states its corner and the
arrivals in its header:

.. list-table:: Mean clock arrival at the registers (ns)
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``clk_ctrl`` early
     - ``clk_ctrl`` late
   * - slow
     - 1.9778
     - 2.1860
     - 2.1361
     - 2.3609
   * - typical
     - 1.2526
     - 1.3845
     - 1.3191
     - 1.4579
   * - fast
     - 0.8426
     - 0.9313
     - 0.8769
     - 0.9693

At typical, for example, ``base_data[0]`` reads ``-max 4.5845`` and
``-min 1.2526``, and ``base_ready`` reads ``-max 1.5155`` and
``-min -1.2526``. ``scripts/check_views.tcl`` now also reads the six SDCs and
refuses one that has no port budget, names a reference pin, or does not
state its corner and arrivals. The Liberty files are still written from the
flow's SDC in their own corner's session, as before.

.. list-table:: ``func`` worst setup, view against sign-off (ns)
   :header-rows: 1

   * - corner
     - release 1.2 view
     - release 1.3 view
     - sign-off
   * - slow
     - 0.2044
     - 0.2044
     - 0.2044
   * - typical
     - 1.8514 (**FAIL**, -5.9 ps)
     - 1.8573
     - 1.8573
   * - fast
     - 2.4748
     - 2.4750
     - 2.4750

Every other comparison of the base set stayed within 0.2 ps. These are
``func`` hold and ``shift`` setup and hold at each corner, and the 18 port
arcs of each Liberty file. The output paths compared below agreed within
0.5 ps, which is the rounding of sign-off's report. The flow's SDCs and the
views scripts other than those of this change were those of release 1.2.
The commands ran with release 1.2's base database, GDS and netlist held as
built, four threads::

    make views-base RUN=<release 1.2 base build> VIEWS_DIR=<scratch folder> BASE_TIMING_REFERENCE=<sign-off report.json of release 1.2> THREADS=4 -o .../6_final.odb -o .../6_final.gds -o .../6_final.v
    make views-timing-wrong-spef (the same variables)

The timing read-back now also compares the worst setup and hold path to an
output with sign-off's ``output_setup`` and ``output_hold`` items, within
the same 5 ps. Output paths do not set the worst slack of this block, so
before this an error in the output budgets alone would have passed. The
trial SDC with the early arrival in the output ``-max`` passed the worst
setup and hold comparisons at typical and failed only the new ones
(``FAIL output_setup func typ: view 3.4942 ns at out_valid, sign-off
3.6261 ns at out_valid, difference -0.1319 ns``).

The first command built the set in 6 minutes 10 seconds. The read-back
gave 247 passes (241 as before and the six SDCs, ``views: PASS``), and the
final run of the read-back and timing with the scripts of this change ended
with ``time_views: PASS`` in all nine sessions (``func``, ``shift`` and
``ports`` at slow, typical and fast, 6, 6 and 19 passes each). The same
command with the release 1.2 scripts had ended with the one failure above.
The closing summary of ``views-base-timing`` now lists the failures of those
nine sessions only, because it had also printed the refused lines of the
wrong-SPEF session, whose log is in the same folder. The wrong inputs are
still refused:

.. list-table::
   :header-rows: 1

   * - input
     - output
     - exit
   * - fast SPEF at slow (``make views-timing-wrong-spef``)
     - ``FAIL setup func slow: ... difference +0.3655 ns``,
       ``FAIL hold func slow: ... difference -0.0670 ns``, and
       ``output_setup`` and ``output_hold`` by +108 and -90 ps
     - 1, and the target reports the refusal
   * - slow ``func`` SDC at typical (``TIME_SDC``)
     - ``FAIL setup func typ: ... difference -0.8015 ns``,
       ``FAIL hold func typ: ... difference -0.6107 ns``
     - 1
   * - release 1.2 ``func`` SDC in place of ``riverain_ilu_func_typ.sdc``
     - ``FAIL riverain_ilu_func_typ.sdc: 458 port budgets, 458 with a reference pin, corner not stated, mean arrival of 0 clocks``
     - 1

The 5 ps tolerance is unchanged. The fast SPEF at slow moves hold by 67 ps
on this layout, not the 7 ps of the earlier layout. The mean arrivals are
taken with the procedures of sign-off's SDC helper that ``at_mean_arrival``
itself uses. If a later helper renames them, or they find no arrival for a
clock, the constraints job stops with an error. A change in what they
return would not be caught by the job, only by the timing read-back. The
release run of 1.3 (2caef5e, run record *Releases*, section *Release 1.3*)
built both sets in a fresh clone, and the read-back and the timing
read-back passed on both, in all nine sessions of each. No chip-level
timing run has read the new SDCs.
