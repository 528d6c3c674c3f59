Release 1.1
===========

Release 1.1 delivers both revisions signed off. Its flow is that of
a156357; later commits add only records and documents.

One command from a clean checkout
---------------------------------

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
------------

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
-----

``make views-base`` and ``make views-outdoor`` built both view sets in the
clean clone from its final files, held as built (``make -o``), two threads.
The read-back (``scripts/check_views.tcl``) gave 241 passes and no failure
on each set (run record *Hand-off views and their read-back*).
