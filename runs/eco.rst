Outdoor hold and transition ECO
===============================

The outdoor camera part is the base revision with the hold uncertainty
raised from 40 to 60 ps within each clock (110 ps on transfers between
``clk`` and ``clk_ctrl``, which carry the 50 ps port arrival skew on top)
and the transition limit on every net cut from 1.2 to 0.8 ns. The indoor
part ships on the base revision, so both databases are delivered and signed
off. The ECO is a script on the base's routed database. It adds buffers and
delay cells and resizes cells, and leaves logic, clock tree, macros, power
grid, pins and outline as they are.

Running it
----------

::

    make eco THREADS=3
    make signoff-eco THREADS=3

``make eco`` rebuilds the base as needed and writes the ECO into
``build/flow/lanes2_eco`` (``ECO_RESULTS``). The base's files stay as they
are.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``func.sdc``, ``shift.sdc``
     - the base's constraints with ``eco/func.sdc.patch`` and ``eco/shift.sdc.patch`` applied
   * - ``repair.sdc``
     - a copy of ``flow/repair.sdc``, which reads the patched ``func.sdc`` beside it
   * - ``base.spef``, ``7_1_eco.spef``
     - extraction of each round's input, in a session of its own
   * - ``7_1_eco.odb``
     - the first round
   * - ``6_final.odb``, ``.def``, ``.v``, ``.gds``
     - the second round, the ECO's final database and its GDS

``make signoff-eco`` runs ``signoff run signoff/riverain_ilu_eco.toml
--record`` and then every own check on the ECO's database: the frozen macro
and grid check (``scripts/check_frozen_layout.py``), the floorplan and chain
check, the clock skew at slow and fast, the hold-buffer share, the scan
shift, the four-state check on the ECO's netlist and the latency check. It
fails if any of them fails.

Each round of ``eco/eco.tcl`` times its input on the SPEF, with placement
estimates for the nets that it changes, at slow, typical and fast. It
repairs slew, capacitance and fanout (10% margin), then setup with the
route repair's 0.1 ns margin, then hold with a 50 ps margin. Pin swaps,
cloning and buffer removal are left out. Endpoints that ``repair_timing``
leaves with a hold miss (RSZ-0064) get a ``sg13g2_dlygate4sd3_1`` in front
where setup has 1 ns to spare. Every cell that keeps its size is ``LOCKED``
while the new and resized cells are legalized, and ``PLACED`` again after.
Only the nets whose pins changed or moved are routed again (incremental
global route, then detailed route), antennas are repaired, and the rows are
filled again. The second round repeats this on the extraction of the first,
because the first times its new nets on straight-line estimates.

Sign-off
--------

``signoff/riverain_ilu_eco.toml`` includes the locked limits unchanged. Its
modes read the patched SDCs, its ``[frozen]`` table starts from the base's
``6_final.odb`` and keeps ``logic``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``, and the equivalence check compares with the
base's ``1_synth.v``. Two goals carry the change's own targets: the share of
instances added, resized or moved (``eco_touched_pct``, at most 4%, from
the figures of ``frozen`` against the base's placed cells) and setup slack
of at least 0. The ``[vars]`` entries ``base`` and ``eco`` name the two
folders, so a trial can point elsewhere with ``-D``.

``scripts/check_frozen_layout.py`` compares every macro's cell, origin,
orientation and placement status and every shape of the supply nets with
the base. It was seen to fail on two copies of the base made by
``tests/eco/break_layout.py``::

    FAIL  9 macros, 1 differ in cell, origin, orientation or status
    FAIL  VDD: 42035 shapes, 1 gone and 0 new

The first copy has ``g_chroma[0]``'s row buffer moved 10 um east, the second
one Metal5 strap of ``VDD`` removed. On the base against itself and on the
trial below it passes.

On the signed-off base
----------------------

The record of the change is this run. ``make signoff`` in a clean checkout
of a156357 built the base from synthesis, signed it off (``SIGNOFF PASS
riverain_ilu``), and then ran ``make signoff-eco``, eight threads
throughout. Both rounds and the GDS took about 15 minutes. The same flow
in the working folder (``build/flow/lanes2d_eco``) wrote a byte-identical
DEF. The rounds' own log, in part::

    eco: input database
    eco: slow setup 0.116 ns, hold 0.128 ns
    eco: typ setup 1.858 ns, hold 0.059 ns
    eco: fast setup 2.529 ns, hold -0.003 ns
    eco: 326 slew, capacitance and fanout misses
    eco: rerouting 1040 nets
    eco: 330 added, 115 resized, 39 moved, 0 removed of 61865 input instances (0.78% touched)
    eco: 7_1_eco, extracted, func constraints
    eco: slow setup 0.149 ns, hold 0.156 ns
    eco: fast setup 2.555 ns, hold 0.02 ns
    eco: 12 slew, capacitance and fanout misses
    eco: rerouting 51 nets
    eco: 16 added, 7 resized, 1 moved, 0 removed of 62195 input instances (0.04% touched)
    eco: 6_final, extracted, func constraints
    eco: slow setup 0.15 ns, hold 0.172 ns
    eco: typ setup 1.895 ns, hold 0.086 ns
    eco: fast setup 2.561 ns, hold 0.033 ns
    eco: 0 slew, capacitance and fanout misses

Sign-off gave ``SIGNOFF PASS riverain_ilu_eco: 29 passed; not applicable:
lock, rebuilt, levels, faults, record``, and every own check passed
(``signoff-eco: passed``): frozen macros and grid (9 macros, 42,027 ``VDD``
and 42,576 ``VSS`` shapes unchanged), floorplan and chains, clock skew 105 ps
at slow and 78 ps at fast, hold buffers 0.90%, scan shift 8 of 8, four-state,
latency 9 cycles, and the stricter antenna deck. ``lock`` and ``record``
ran in the release run (run record *Release 1.1*).

The "before" column is sign-off's timing group on the base database with
the change's constraints (``signoff run signoff/riverain_ilu_eco.toml --only
slack,electrical`` on a folder that links the base's final files and the
patched SDCs), except the hold buffers, which ``scripts/hold_share.py``
counted on the base.

.. list-table::
   :header-rows: 1

   * - figure
     - base (a156357) with the change's constraints
     - outdoor change
   * - instances added, resized, moved
     -
     - 326, 119, 40 of 61,865 placed (0.78%, sign-off's ``frozen`` count)
   * - hold buffers
     - 238, 0.44%
     - 488, 0.90%
   * - setup, slow, func
     - +0.116 ns
     - +0.150 ns
   * - hold at 60 ps, slow, typical, fast
     - fast -0.003 ns (1 endpoint)
     - +0.172, +0.086, +0.033 ns
   * - pins over 0.8 ns at slow
     - 326 (worst 0.993 ns, ``u_position/next_row[52]`` D)
     - 0 (worst 0.771 ns, ``u_window/luma_window[3][105]`` D)
   * - clock-pin slew at typical
     - 104.39 ps
     - 104.41 ps
   * - port skew, slow
     - 0.489 ns
     - 0.492 ns
   * - nets rerouted
     -
     - 1,271
   * - IR drop, power
     - 0.11%, 125.6 mW
     - 0.11%, 125.7 mW

On the fifth run's base
-----------------------

The change ran on the closure's base in the clean checkout
(``/var/cache`` clone of the repository; base from 5b017fa's flow, its DEF
byte-identical to the working folder's fifth run), with ``make
signoff-eco THREADS=8`` at f5a2d29. The clone had been updated from 5b017fa
to f5a2d29 after the base was built, so make was told to hold the base's
final files as built (``-o``); nothing of the base was rebuilt. With eight
threads, both rounds and the GDS took about 20 minutes.

The rounds' own log::

    eco: input database
    eco: slow setup 0.102 ns, hold 0.129 ns
    eco: typ setup 1.86 ns, hold 0.059 ns
    eco: fast setup 2.53 ns, hold -0.005 ns
    eco: 319 slew, capacitance and fanout misses
    eco: rerouting 1025 nets
    eco: 321 added, 114 resized, 39 moved, 0 removed of 61865 input instances (0.77% touched)
    eco: 6_final, extracted, func constraints
    eco: slow setup 0.12 ns, hold 0.164 ns
    eco: typ setup 1.889 ns, hold 0.081 ns
    eco: fast setup 2.557 ns, hold 0.032 ns
    eco: 0 slew, capacitance and fanout misses

Sign-off gave ``SIGNOFF PASS riverain_ilu_eco: 29 passed; not applicable:
lock, rebuilt, levels, faults, record``, and every own check passed
(``signoff-eco: passed``): frozen macros and grid (9 macros, 42,027 ``VDD``
and 42,576 ``VSS`` shapes unchanged), floorplan and chains, clock skew 106 ps
at slow and 78 ps at fast, hold buffers 0.90%, scan shift 8 of 8, four-state,
latency 9 cycles. ``lock`` is not applicable in a clone outside the project's
workspace, and ``record`` because the run wrote the record.

.. list-table::
   :header-rows: 1

   * - figure
     - base (5b017fa, base's SDCs)
     - outdoor change
   * - instances added, resized, moved
     -
     - 316, 121, 40 of 61,865 placed (0.77%, sign-off's ``frozen`` count)
   * - hold buffers
     - 248, 0.46%
     - 491, 0.90%
   * - setup, slow, func
     - +0.102 ns
     - +0.120 ns
   * - hold, slow, typical, fast (base at 40 ps, change at 60 ps)
     - +0.149, +0.079, +0.015 ns
     - sign-off worst +0.032 ns (fast)
   * - pins over 0.8 ns at slow
     - 319 (worst 1.013 ns)
     - 0
   * - clock-pin slew at typical
     - 150.08 ps
     - 148.75 ps
   * - port skew, slow
     - 0.489 ns
     - 0.488 ns
   * - nets rerouted
     -
     - 1,239
   * - IR drop, power
     - 0.11%, 125.6 mW
     - 0.11%, 125.7 mW

The clock tree is frozen (sign-off's ``frozen`` check passes), yet the
clock-pin slew at typical fell from 150.08 to 148.75 ps. The change rerouted
1,239 data nets, some of them beside that leaf; the cause was not traced
further. The base keeps its miss.

Trial on the earlier base
-------------------------

All figures here are from a trial on the earlier base, the routed database
of the b181793 layout (``6_final.odb`` of ``make signoff`` at b181793, with
its ``1_synth.v``), and not on the closed base. That base still misses
setup at slow and has the scattered port logic of *Second routed run*. The
record will be redone on the closed base. The trial ran these
scripts with the base folder and a folder of its own::

    make eco RESULTS=BASE ECO_RESULTS=TRIAL THREADS=3 -o BASE/6_final.odb
    signoff run signoff/riverain_ilu_eco.toml -j 3 -D base=BASE -D eco=TRIAL --out TRIAL/signoff

The "before" column is sign-off's timing group on the base database with the
ECO's constraints (``--only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - figure
     - base, ECO constraints
     - after the ECO
   * - setup, slow, func
     - -1.184 ns, 15 endpoints, TNS -4.37 ns
     - +0.067 ns
   * - setup, typical and fast, func
     - +0.899 ns, +2.317 ns
     - +1.547 ns, +2.330 ns
   * - hold, slow, typical, fast (func and shift)
     - +0.034 ns, -0.021 ns (1 endpoint), -0.121 ns (28)
     - +0.219 ns, +0.111 ns, +0.018 ns
   * - slew, pins over at slow, typical, fast
     - 1,011, 172, 73
     - 156, 72, 41
   * - worst slew at slow
     - 3.93 ns at ``A_DIN[10]`` of ``g_luma[0]`` (limit 0.595)
     - 1.91 ns at ``u_mode_map/wire27055/A`` (limit 0.8)
   * - capacitance, pins over at slow
     - 9
     - 0
   * - instances added, resized, moved
     -
     - 376, 293, 139 (``frozen``, antenna diodes aside)
   * - share of the base's 61,204 placed cells
     -
     - 1.32% (``eco_touched_pct``)
   * - hold buffers
     - 422, 0.78% of cell area
     - 635, 1.17%

Setup is met at every endpoint in both modes at all three corners, the
base's 15 misses at slow included, so the ECO added no setup miss.
Equivalence with the base's synthesized netlist, the RTL comparison, gate
simulation, ``frozen``, DRC, LVS, routing, antennas, the grid and the goals
pass.

The ECO's own log gives the rounds' changes against their inputs::

    eco: 400 added, 255 resized, 122 moved, 0 removed of 61204 input instances (1.27% touched)
    eco: 35 added, 40 resized, 17 moved, 0 removed of 61604 input instances (0.15% touched)

Its own count includes 59 antenna diodes, which ``frozen`` leaves out (with
them the share is 1.42%). Only resized cells moved, because every other cell
was locked.

What stays open
---------------

Sign-off on the trial says ``SIGNOFF FAIL`` with ``electrical``, ``clocks``
and ``record`` failed::

    fail slew/func/slow_1p08V_125C: 156 pins over; worst u_mode_map/wire27055/A 1.909 ns (at most 0.8), u_mode_map/_6_/Y 1.882 ns (at most 0.8)
    fail slew/func/typ_1p20V_25C: 72 pins over; worst u_window/luma_window[3][73]$_DFF_P_/D 1.429 ns (at most 0.8), g_luma[1].u_luma_buf/u_sram/A_DIN[35] 0.8477 ns (at most 0.476)
    fail port_skew/func/slow_1p08V_125C/clk: 1.1155 ns (at most 0.5), u_map/sram_write_data[14]$_DFFE_PN_/CLK at 3.706, mean 2.591; 22 of 172 port registers over
    fail slew/func/typ_1p20V_25C: 456.23 ps (at most 150), u_row_writer/write_data[3]$_DFF_P_/CLK; 5 of 5153 pins over

The pins over the limit at slow lie on 69 nets. Each of the 68 that were
measured has a route of more than twice the half perimeter of its pins' box
(1,046 to 3,176 um of wire for 172 to 1,182 um), most of them into and out
of the west column's channels. Three of them are the ECO's own nets. Repair
sizes and buffers on straight-line estimates, which do not see these
detours, so the buffers that it adds do not shorten them. A trial that
routed these nets again with the changed ones got the same detours back
(223 against 231 such nets), so that step was dropped. Two of the nets are
clock nets (``clknet_4_0_0_clk_regs`` into ``clkbuf_5_0_0`` and
``clkbuf_5_1_0``, 1.06 ns at slow behind a ``sg13g2_buf_16``, and the net
into ``clkbuf_4_7_0_u_window/window_clk``, 0.82 ns), which the frozen clock
tree keeps as they are. The closed base needs these routes and clock nets
within 0.8 ns before the ECO can meet the limit.

Port skew and clock-pin slew at typical come from the base's clock tree,
which the ECO may not change, and stand as on the base (1.108 ns and 468 ps
there). ``record`` has no
row for ``riverain_ilu_eco`` yet, because the trial ran without
``--record``, and ``signoff/pending`` has no row for this configuration.

The own checks on the trial database: the frozen macro and grid check, the
hold-buffer share, the clock skew (0.111 ns at slow, 0.046 ns at fast), the
scan shift (8 of 8 chains), the four-state check and the latency check (9
cycles) pass. The floorplan and chain check passes its chain items on the
ECO's database but fails its port-register and west-column items, which
judge the new floorplan and fail on the b181793 layout alike. That check was
run with the b181793 floorplan and placement stages of the clean-checkout
build, whose final DEF equals the trial's base.
