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

What was not checked
--------------------

* The SPEF files and the SDCs are written and not read back. ``views.tcl``
  stops if the corner's capacitance scale (1.12, 1.0, 0.88) did not reach a
  SPEF's ``C_UNIT``, and the SDCs were only looked at by hand.
* The GDS is a copy of the flow's stream, and the check does not open it.
* The Liberty files are written in ``func``. The test ports have no arcs
  there, except the ``scan_in`` setup and hold that the scan flops keep, so
  shift timing is left to the ``shift`` SDC.
* No chip-level timing run has read the views.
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
