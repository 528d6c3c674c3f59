Extraction in the flow
======================

After the first routed run (commit c43474d) the flow's own timing report read
+0.970 ns of setup slack where sign-off read -1.060 ns, and the flow's ``clk``
latency was about 1 ns lower. The same database was timed three ways in a
scratch session, on the worst sign-off path (``u_window/stage3_chroma[14]`` to
``u_window/cb_taps[34]``)::

    sign-off SPEF read into the corner     nand2 output net 0.260 pF   slack -1.060 ns
    extract_parasitics, two corners        nand2 output net 0.003 pF   slack +3.708 ns
    report_net after extract_parasitics    Wire capacitance: 0.0000

Diagnosis
---------

With the slow and fast corners both defined, ``extract_parasitics``
annotated no wire at all at the slow corner, so every routed report of the
flow, and the clock skew script, timed pin loads only. The sign-off SPEFs
also carry a capacitance scale in their header (``*C_UNIT 1.12 PF`` at slow,
``0.88`` at fast) on the same extracted values, so a nominal SPEF still read
-0.542 ns on the same database.

Fix
---

Every flow session now extracts into a nominal SPEF and reads it into each
corner with that corner's scale (``flow/extract.tcl``). Extraction also
rewrites the routed wires in the database: a detailed route in the same
session stopped on non-orthogonal segments (DRT-1010), so the repair stage on
routed wires reads the SPEF of a separate extraction session.

Repair on routed wires, first trial
-----------------------------------

The new stage ``5_4_eco`` ran on the first routed database before the
capacitance scale was added (``build/flow/eco_test``). It read the SPEF, ran
repair, legalized, rerouted 1,128 nets and repaired 23 antenna violations in
two rounds of the detailed router, which ended with zero violations, in
11 minutes.

.. list-table::
   :header-rows: 1

   * - state
     - setup (ns)
     - hold (ns)
     - slew, capacitance, fanout misses
   * - routed, nominal SPEF
     - -0.542
     - -0.713
     - 253
   * - after repair, changed nets unmodelled
     - +0.023
     - +0.030
     - 78
   * - after rerouting, extracted with the scale
     - -1.175
     - -0.055
     - not counted

The repair had timed every net it changed with no wire (EST-0027, no
estimated parasitics), so its setup fixes were lost once the nets were
routed. The stage now estimates placement wires first, which gives repair a
model for the nets it changes, reads the SPEF over it for the rest, and
repairs setup with 0.1 ns of margin.
