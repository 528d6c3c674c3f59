First whole sign-off run
========================

The first routed database (``build/flow/lanes2``, RTL at 4575217, flow as
committed in c43474d) was judged by the whole sign-off run::

    signoff run signoff/riverain_ilu.toml -j 8 --out build/flow/signoff_full

Lock, design, size, bench, coverage, mutants, gate simulation, crossings,
grid, placement, macros, routing, parasitics, corners, power, IR drop,
constraints, exceptions, SDC and LVS pass. These fail::

    fail setup/func/slow_1p08V_125C: -1.0595 ns (at least 0), u_window/stage3_chroma[14]$_DFF_P_/Q to u_window/cb_taps[34]$_DFF_P_/D; 199 of 10759 endpoints miss, by 51.32 ns in all
    fail hold/func/slow_1p08V_125C: -0.84093 ns (at least 0), g_chroma[2].u_chroma_buf/read_data[21]$_DFF_P_/Q to g_luma[3].u_luma_buf/read_data[25]$_DFF_P_/SCD; 42 of 10757 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.33105 ns (at least 0), u_map/hold_address[6]$_DFFE_PN_/Q to u_mode_map/u_sram/A_ADDR[6]; 86 of 10757 endpoints miss
    fail slew/func/slow_1p08V_125C: 364 pins over; worst u_window/place21392/A 2.413 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 36 pins over; worst g_luma[3].u_luma_buf/u_sram/A_DOUT[18] 138.8 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_position/quotient_clk/X 32 (at most 8)
    fail slew/func/typ_1p20V_25C: 324.32 ps (at most 150), u_map/sram_write_data[9]$_DFFE_PN_/CLK; 4 of 5154 pins over
    fail nets: 19 nets break an antenna rule: ... (ratio 263.58, at most 200.00)
    fail registers: 52 of 5222 registers' next states differ from the RTL: u_position.chroma_candidate[10] ...
    fail constant_output: 2 constant outputs not listed under [[allow]]: s_axi_bresp[0], s_axi_rresp[0]

The kit's KLayout deck reported 1,937 ``M2.b`` markers (back end) and 388
``NW.b1`` markers (wells); one part of the extra rules had not finished when
this record was written. The router's own checker found no violation, so the
``M2.b`` markers are not yet explained.

Diagnosis
---------

The setup and slew misses sit in the window and at the row buffers. Half of
the ``g_luma[3]`` capture registers were placed south of their SRAM, so the
``A_DOUT`` wires and the capture clock run around the macro, which also gives
the worst hold path (a scan link between two capture registers on opposite
sides of a macro). Nothing is repaired after detailed routing, so slew,
capacitance and the hold misses that the routed wires create remain. The
flow's own extraction read +0.97 ns of setup slack where sign-off reads
-1.06 ns, and its ``clk`` latency is about 1 ns lower than sign-off's; the
cause was not found. The three clock buffers over fanout 8 come from the tree
builder behind clock gates.

The RTL comparison reports 52 registers of the generator whose next state
differs from the RTL. The synthesized netlist is newer than every RTL change,
so this is not a stale netlist; it is not explained yet.

The two constant response bits are correct (the register file answers only
OKAY or SLVERR) and are now listed under ``[[allow]]``.

Next
----

* Place each capture group in its channel by a region, and repair slew,
  capacitance, setup and hold after detailed routing as an ECO stage.
* Repair antennas after detailed routing.
* Size the ``clk_ctrl`` balance chain on routed wires (0.414 ns of skew at the
  transfer registers after routing, against 0.137 ns before).
* Find the cause of the RTL comparison's 52 registers.
