Releases
========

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
