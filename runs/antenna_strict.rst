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

Four lanes, release 1.8
-----------------------

The four-lane GDS of the release 1.8 builds failed the script. The build
of fee37da (the flow of 6e18566, which ends the routing with the wire
repair; this is the same layout as the one the run record *Releases*
gives for 6e18566) read, two threads, 918 s::

    FAIL Ant.b_Metal4 at 680.375, 816.69: ratio 230.8, limit 200, 220 may stand
    FAIL Ant.b_Metal4 at 680.375, 814.665: ratio 230.8, limit 200, 220 may stand
    ... (the same two shapes at Metal5, TopMetal1 and TopMetal2)
    antenna: 38 markers, 30 within the allowance, 8 failing
    antenna: 2 gate shapes failing, 6 only within the allowance
    antenna: FAIL

Both shapes lie inside the mode map's SRAM (``u_mode_map/u_sram``, R0 at
568.16, 788.34 um), near its address pins. The marker's values give the
layer ratios m1 0.95, m2 45.24, m3 130.31, m4 54.25 and nothing above, and
one Via1 cut (0.0361 um2) at a ratio of 0.1797 gives a gate of 0.201 um2.
``scripts/sram_antenna.py`` on the final database (below) gives
``A_ADDR[1]`` (net ``u_mode_map/net49263``) 26.15 um2 of unprotected
Metal3 and 10.88 um2 of Metal4: over 0.201 um2 these are ratios 130.1 and
54.2, the marker's. Its Metal2 outside the macro is 1.34 um2, so the
macro's own Metal1 and Metal2 add about 7.9 um2 at this pin. The net runs
from the pin on Metal3 and Metal4 and meets its driver,
``u_mode_map/place49263`` (``sg13g2_buf_4`` at 1165.44, 835.38 um), only
through 353 um of Metal5, so the deck counts every lower layer of the
pin's side. The router's own check passes it, because the SRAM's LEF gives
the pin no gate area.

The stage ``5_8_sram_diodes`` (27f10c4) now ends the four-lane routing.
``scripts/sram_antenna.py`` follows the deck's rule on the database's
wires: at each routing layer L it joins the wire's segments and vias up to
L, and if the part joined to an SRAM input pin holds no standard cell's
output and no antenna diode, that part's metal on L counts. It cannot see
the metal inside the macro. Each SRAM input over ``SRAM_DIODE_AREA``
(20 um2 at four lanes; with the 7.9 um2 inside the macro, a ratio of 139 at
a gate of 0.201 um2) gets an ``sg13g2_antennanp`` outside the macro's halo
at the pin; the changed nets are routed again, and the stage fails if the
script still finds a pin over the area. On the wire repair's output it
lists 32 of 1834 SRAM inputs, the worst ``A_DIN[28]`` of the chroma row
buffers 1 and 2 (73.37 um2, one net to both); ``check`` mode fails there
(exit 1), which is the bad input it was seen to fail on.

A copy of the fee37da build (``build/flow/lanes4ant``) ran the stage on
27f10c4's files: 32 diodes, 20 nets routed again with no DRC violation and
no antenna violation by the router's check, the worst pin 19.30 um2
afterwards, and the transition repair and timing after it the same as
without the stage (+0.137 ns setup and +0.032 ns hold at the stage's
check). The script on its GDS, four threads::

    STAND Ant.b_TopMetal2 at 681.965, 1157.325: ratio 200.3, limit 200, 220 may stand
    antenna: 30 markers, 30 within the allowance, 0 failing
    antenna: 0 gate shapes failing, 6 only within the allowance
    antenna: PASS

The 30 standing markers are the 30 of the run before the stage. The result
of the release build, in which ``make signoff`` ran the stage, is in the
run record *Releases*, section *Release 1.8*.
