Port registers beside the macros
================================

In the second routed run the sample and mode registers that write the
macros (``u_row_writer/write_data``, ``u_map/sram_write_data``) were pushed
out of the blocked channels to the die's edges (``write_data[0]`` at 407,
11 um), which gave the worst setup, slew and port-skew misses
(*Second routed run*). This trial holds those 52 registers in the band
nearest to the macro pins that they drive, and the mode map's own cells in
a band under it, during global placement. It ran from a clean checkout of
ae29083 with only ``flow/global_place.tcl`` changed, to global routing, with
six threads; the second run used eight.

After detailed placement the 36 ``write_data`` registers stand in channel N
between x = 341 and 796 um, next to the spine, and none is at a die edge.

.. list-table::
   :header-rows: 1

   * - global route, slow, func (flow's estimate)
     - second run (da5d258)
     - trial
   * - setup before repair
     - -0.932 ns, TNS -51.1 ns
     - -0.862 ns, TNS -54.6 ns
   * - setup after repair
     - -0.274 ns, TNS -1.69 ns
     - -0.096 ns, TNS -0.55 ns
   * - hold after repair (repaired later)
     - -0.274 ns
     - -0.363 ns

The change is judged at global route only. Detailed routing, the repair on
extracted wires and sign-off have not run on it. The floorplan check failed
on its placement in CI (commit f6c8b8d)::

    FAIL  worst bin density 71.9% at (1711.1, 502.7) um over 37.80 um bins, 2 bins over 70%

The band under the mode map took placeable rows from a crowded region, so
the change was reverted. A next attempt should hold the port registers
without blocking a band under the mode map.
