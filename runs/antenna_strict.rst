Stricter antenna check
======================

Sign-off's antenna check passes on the routed database, but it sees only
what the SRAMs' LEFs state, and they carry no antenna values. The kit's
``antenna.drc`` on the GDS lets a net off as soon as any diffusion joins it,
even one that only a higher metal reaches. ``scripts/antenna_strict.sh``
builds the kit's stricter copy of that deck in a temporary folder, in which a
layer's ratio counts as zero only where a diffusion is already joined at that
layer, and every net is judged by the limits without a diode. It fails on a
marker whose metal ratio is over 220 (the limit is 200, and a ratio up to 220
may stand), on every other marker, and on a marker whose ratio it cannot
read.

The run was on the GDS of b181793 (the earlier layout, a copy outside the
build tree), with two threads::

    sh scripts/antenna_strict.sh 6_final.gds riverain_ilu base.lyrdb

Result
------

The deck took 711 s. Its own lines::

    Total no. of polygons in the design is 36790344
    The design dimensions are 2024.16 µm * 1349.46 µm.
    Executing Ant.b_Metal3
    ...
    Executing rule Ant.i

and the script's::

    STAND Ant.b_Metal3 at 356.215, 867.07: ratio 201.1, limit 200, 220 may stand
    STAND Ant.b_Metal3 at 356.215, 868.67: ratio 201.1, limit 200, 220 may stand
    STAND Ant.b_Metal3 at 356.215, 755.93: ratio 201.1, limit 200, 220 may stand
    STAND Ant.b_Metal3 at 356.215, 753.905: ratio 201.1, limit 200, 220 may stand
    ...
    antenna: 20 markers, 20 within the allowance, 0 failing
    antenna: 0 gate shapes failing, 4 only within the allowance
    antenna: PASS

The 20 markers are four gate shapes, each reported at Metal3, Metal4,
Metal5, TopMetal1 and TopMetal2, because the ratio is cumulative. No via
rule (Ant.d) and no other rule has a marker.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - gates
     - ratio
   * - ``net27378``
     - ``wire27388`` (``sg13g2_buf_8`` in channel N at 517, 1134 um)
     - ``A_DIN[25]`` of ``g_luma[2]`` (two gates at y = 867 um) and
       ``g_luma[3]`` (two at y = 754 um)
     - 201.1 from Metal3 on

The net also drives ``A_DIN[25]`` of ``g_luma[1]`` in channel N. Its branch in
channel S joins the pins of rows 3 and 4 on Metal2 and Metal3 (ratios 59.8
and 140.3 in the marker's values) and meets the buffer's diffusion only
through Metal4, where the deck's Metal4 ratio drops to zero. Sign-off's check
cannot see these gates, because the macro's LEF gives no gate area.

Fix for the flow
----------------

The net stands within the allowance, so nothing is changed for now. The
other write-data and address nets of the west column are built the same way,
so after the closed base's reroute one of them can go over 220. The flow can
remove the cause in either of two ways, both before global routing:

* put an ``sg13g2_antennanp`` beside every SRAM input pin that has a net, and
  connect it to that net, so that the pin's own branch has a diffusion on
  Metal1;
* give the SRAM input pins an ``ANTENNAGATEAREA`` in a run-time copy of each
  macro's LEF, so that ``repair_antennas`` sees these nets and adds the
  diodes itself.

The script was shown to fail once on a bad input: a small GDS with a gate of
0.065 um2 under 25 um2 of Metal1 gave ``FAIL Ant.b_Metal1 at 0.935, 0: ratio
384.6, limit 200, 220 may stand`` and exit 1, while a second gate in it, at
ratio 210.0, was reported as standing.

The check has not run on the outdoor ECO's GDS, which does not exist yet.
The ECO reroutes nets, so it must be run there as well.

Fifth run
---------

``sh scripts/antenna_strict.sh build/flow/lanes2b/6_final.gds riverain_ilu
...`` on the GDS of the fifth routed run (5b017fa's flow, the same layout as
the clean checkout's) took 683 s with two threads::

    antenna: 30 markers, 30 within the allowance, 0 failing
    antenna: 0 gate shapes failing, 6 only within the allowance
    antenna: PASS

Outdoor change
--------------

The same script on the outdoor change's GDS (the clean checkout's
``build/flow/lanes2_eco/6_final.gds``, f5a2d29), four threads::

    STAND Ant.b_TopMetal2 at 310.295, 753.905: ratio 205.9, limit 200, 220 may stand
    antenna: 30 markers, 30 within the allowance, 0 failing
    antenna: 0 gate shapes failing, 6 only within the allowance
    antenna: PASS

``make signoff-eco`` runs it on every later build of the change.

Release 1.1
-----------

``make signoff`` in the clean checkout of a156357 ran the script on both
GDS, two threads. The base's took 675 s::

    STAND Ant.b_Metal3 at 220.375, 1113.49: ratio 207.4, limit 200, 220 may stand
    antenna: 60 markers, 60 within the allowance, 0 failing
    antenna: 0 gate shapes failing, 12 only within the allowance
    antenna: PASS

and the outdoor change's::

    antenna: 50 markers, 50 within the allowance, 0 failing
    antenna: 0 gate shapes failing, 10 only within the allowance
    antenna: PASS

with a worst ratio of 206.8. The markers went from the fifth run's 30 to 60
on the base; the layout differs from the first round of route repair on,
and the cause of the rise was not traced. None is over 220.
