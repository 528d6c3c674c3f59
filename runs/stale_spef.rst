Stale parasitics in the first repair round
==========================================

The repair on routed wires runs in three rounds, each on the routed database
of the stage before it and that stage's extraction. The first round
(``5_4_route_repair``) moves pins before it reads ``5_3_detail_route``'s
SPEF: it gives early transfer registers a clock buffer of their own, splits
clock leaves that reach far from their buffer, buffers macro outputs over
their capacitance limit and adds ``clk_ctrl`` balance buffers. The SPEF still
places the moved pins on their old nets, and OpenSTA says so for each of
them. In the base build of release 1.2 (run record *Releases*) the first
round gave 140 such warnings, the second 4 and the third none::

    [WARNING STA-1651] .../5_3_detail_route_slow.spef line 1791821, u_position/picture\[45\]$_SDFFE_PN0P_ not connected to net clknet_clk_group_4_0_6.
    route repair: 32 transfer registers clocked early: {u_position/error$_SDFFE_PN0P_} ...
    route repair: buffered u_mode_map/u_sram/A_DOUT[6]
    route repair: buffered u_mode_map/u_sram/A_DOUT[7]
    route repair: 1 clock leaves split with 1 buffers

This record shows from the timing of those nets that the stale parasitics
cannot hide a miss at sign-off.

Cause
-----

Each moved pin is warned twice a corner, once on its capacitance line and
once on its resistor line. The 140 warnings of the first round are 35 pins
on 15 nets, and the 4 of the second round are one more early register
(``u_position/picture[51]`` on ``clknet_clk_group_1_0_14``):

* 32 register clock pins on 11 ``clk`` leaves, each moved to a
  ``clock_skew_*`` buffer of its own;
* the clock pin of ``u_window/u_window_gate/u_cell``, split off
  ``clknet_repeat_9`` by ``clock_split_5_4_route_repair_0_buffer``;
* ``A_DOUT[6]`` and ``A_DOUT[7]`` of the mode map's SRAM, which now drive a
  ``macro_output_buffer`` that drives ``memory_read_data[6]`` and ``[7]``.

No ``clk_ctrl`` balance buffer went in (``clk_ctrl`` was 0.116 ns behind
``clk``), and no other kind of move was warned.

A second effect was found on the way. OpenSTA drops every parasitic that a
corner holds when it reads a SPEF into it: on ``5_5_route_repair`` the
placement estimate left 1,641 drivers without parasitics, and a SPEF of one
net read over it left 61,744. The estimate that the round makes before it
reads the SPEF therefore does not survive, and the nets that the moved pins
went to carried no wire in the round unless its repair changed them.

How the nets were timed
-----------------------

``scripts/stale_spef_report.tcl`` finds each warned pin in the input SPEF
(OpenSTA gives the line after the node it warns on) and times every warned
net three ways:

* stale, on the round's own result with a copy of its SPEF in which the
  warned nets' blocks come from the round's input SPEF and the nets of the
  moved pins carry no wire;
* fresh, on the round's result with its own SPEF, which is how the next
  round opens it;
* at sign-off, on ``6_final`` with sign-off's SPEFs, one mode and corner a
  session as sign-off runs them.

Slew is the worst over the net's pins and the moved pins. Setup and hold are
the worst slack over those pins, where a register's or clock gate's clock pin
counts the whole cell, and over every cell that a clock net clocks (865
cells below ``clknet_repeat_9``). The script checks its sessions against the
flow and against sign-off before it judges anything::

    stale spef: 5_4_route_repair: 140 STA-1651 warnings on reading the stale nets again (140 in the round)
    stale spef: 5_4_route_repair on its own extraction: worst setup -0.288 ns, hold -0.029 ns, as 5_5_route_repair logged
    stale spef: 5_5_route_repair on its own extraction: worst setup -0.044 ns, hold 0.019 ns, as 5_6_route_repair logged
    stale spef: func_slow: 5277 figures within 0.0000 ns of sign-off's report

A warned net passes when it has at most 0.8 ns of slew, setup slack of at
least 0 and hold slack of at least 0.02 ns at every sign-off mode and corner.
These are the outdoor part's limits (60 ps of hold uncertainty instead of
40 ps), because the outdoor change freezes the clock tree and so cannot mend
a clock net. A net that passes them also passes the base limits.

Results
-------

Figures are in ns. Stale and fresh are the worst of slow and fast, sign-off
the worst of func and shift at slow and fast.

.. list-table::
   :header-rows: 1

   * - net (pins moved)
     - slew: stale, fresh, sign-off
     - setup: stale, fresh, sign-off
     - hold: stale, fresh, sign-off
   * - ``clknet_clk_group_4_0_6`` (1)
     - 0.086, 0.094, 0.094
     - 1.795, 1.804, 1.804
     - 0.084, 0.088, 0.088
   * - ``clknet_clk_group_4_0_5`` (4)
     - 0.089, 0.110, 0.110
     - 1.021, 1.044, 1.044
     - 0.151, 0.144, 0.144
   * - ``clknet_clk_group_4_0_3`` (2)
     - 0.094, 0.111, 0.111
     - 1.117, 1.138, 1.137
     - 0.110, 0.097, 0.097
   * - ``clknet_clk_group_4_0_4`` (2)
     - 0.115, 0.158, 0.158
     - 2.962, 2.900, 2.900
     - 0.162, 0.141, 0.141
   * - ``clknet_clk_group_4_0_2`` (1)
     - 0.134, 0.150, 0.150
     - 1.138, 1.156, 1.155
     - 0.061, 0.049, 0.048
   * - ``clknet_clk_group_4_0_1`` (1)
     - 0.083, 0.092, 0.092
     - 1.047, 1.052, 1.052
     - 0.148, 0.151, 0.151
   * - ``clknet_repeat_9`` (1)
     - 0.090, 0.134, 0.134
     - 0.058, 0.126, 0.299
     - 0.037, -0.029, 0.035
   * - ``clknet_clk_group_4_0_7`` (3)
     - 0.090, 0.116, 0.116
     - 2.709, 2.674, 2.674
     - 0.149, 0.137, 0.137
   * - ``clknet_clk_group_3_0_9`` (3)
     - 0.128, 0.157, 0.157
     - 0.713, 0.672, 0.672
     - 0.125, 0.116, 0.116
   * - ``clknet_clk_group_3_0_8`` (4)
     - 0.152, 0.198, 0.198
     - 0.565, 0.505, 0.505
     - 0.134, 0.151, 0.151
   * - ``clknet_clk_group_1_0_15`` (2)
     - 0.097, 0.115, 0.115
     - 2.704, 2.679, 2.849
     - 0.155, 0.149, 0.149
   * - ``clknet_clk_group_1_0_10`` (6)
     - 0.176, 0.231, 0.131
     - 2.443, 2.501, 2.431
     - 0.071, 0.090, 0.069
   * - ``clknet_clk_group_1_0_9`` (3)
     - 0.101, 0.125, 0.127
     - 1.685, 1.653, 1.665
     - 0.107, 0.106, 0.107
   * - ``clknet_clk_group_1_0_14`` (1, second round)
     - 0.114, 0.124, 0.124
     - 1.558, 1.545, 1.556
     - 0.089, 0.094, 0.095
   * - ``u_mode_map/memory_read_data[6]`` (1)
     - 0.065, 0.125, 0.125
     - 1.632, 1.499, 1.500
     - 1.618, 1.651, 1.651
   * - ``u_mode_map/memory_read_data[7]`` (1)
     - 0.065, 0.116, 0.115
     - 1.662, 1.538, 1.540
     - 1.586, 1.617, 1.617

The stale figures read every slew low, by up to 0.060 ns on the buffered
SRAM outputs, whose stale net still starts at the SRAM pin and has no node
for the new buffer's output. They read the SRAM outputs' setup up to
0.133 ns high. The one stale figure that hid a miss is the hold slack below
``clknet_repeat_9``: +0.037 ns at ``u_window/luma_window[2][72]`` on stale
parasitics and -0.029 ns on fresh ones. That is the worst hold slack that the
second round logged when it opened the first round's result, and the second
round repaired it::

    route repair: routed database
    worst slack max -0.288
    worst slack min -0.029
    ...
    route repair: after repair, changed nets estimated
    worst slack max 0.028
    worst slack min 0.032

Conclusion
----------

The stale parasitics can only make the round that reads them repair too
little or too much. No later stage reads those nets stale: the second and
third rounds warn on no net of an earlier round, the last setup repair logs
no ``STA-1651``, and sign-off extracts the final database itself. The first
round did under-repair one hold path by 29 ps, and the second round found
and mended it on fresh parasitics. At sign-off every warned net meets its
margins. The worst slew is 0.198 ns (``clknet_clk_group_3_0_8`` at slow),
0.602 ns under the outdoor limit and 1.002 ns under the base limit. The
worst setup slack is 0.299 ns and the worst hold slack 0.035 ns at fast
(``u_window/luma_window[1][37]`` below ``clknet_repeat_9``), 15 ps over the
margin. No warned net hides a miss, and the round itself was left unchanged.

The report ran again on the build of release 1.3 (2caef5e, whose base is
that of release 1.2) and wrote the same table, ending ``stale spef: PASS``.

Checks seen to fail
-------------------

The script stops with a failure on each of these inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - first round's log with one warned net renamed ``clknet_clk_group_4_0_66``
     - ``line 1791821 of 5_3_detail_route.spef holds no pin of
       u_position/picture\[45\]$_SDFFE_PN0P_ on net
       clknet_clk_group_4_0_66``
   * - one warning cut short, and no log of the last setup repair
     - ``cannot parse`` and ``missing .../5_7_setup_repair.log``
   * - sign-off's slow SPEF with the wire capacitance of
       ``memory_read_data[6]`` multiplied by 200
     - ``func_slow: 5277 figures compared with sign-off's report, largest
       difference 7.0419 ns``, and the net ``ends below its margin at
       sign-off`` (8.116 ns of slew, -5.542 ns of setup slack)

Not checked
-----------

* The stale view is built on the round's result, so every other net carries
  the result's own extraction. It isolates the warned nets, but it does not
  reproduce the figures that the round printed, which rest on its input's
  extraction everywhere.
* The typical corner was not timed, nor was the outdoor change's database.
* Capacitance and fanout of the warned nets were not judged, only slew,
  setup and hold.
* The estimate lost under the SPEF (see *Cause*) is recorded here and not
  mended in ``flow/route_repair.tcl``.

Release 1.4
-----------

The report was run on the base build of release 1.4, in its fresh clone of
0d7444c, with the script of that commit. The first round warned on 4 lines,
one buffered SRAM output, and the later rounds on none. The net meets every
margin at sign-off::

    stale spef: 5_4_route_repair: 4 STA-1651 warnings on 5_3_detail_route.spef
    macro output  5_4_route_repair u_mode_map/memory_read_data[6]  | stale 0.065 1.604 1.621 | fresh 0.15 1.445 1.663 | sign-off 0.153 1.442 1.664 | meets
    stale spef: 1 warned nets judged, 0 below their margin
    stale spef: PASS

``make signoff`` now runs the report on every level (``make stale-spef``).

Running the report
------------------

Run it on a build that has the three rounds' logs and SPEFs and a sign-off
run of its final database::

    make stale-spef LEVEL=riverain_ilu THREADS=4

It reads sign-off's results from ``build/signoff/LEVEL``, or from
the folder that you give in ``STALE_SIGNOFF``, and the round logs from the
run's folder, or from ``STALE_LOGS``. It writes its table to
``stale_spef_report.txt`` in ``STALE_OUT`` (by default ``stale_spef`` in the
run's folder), with each session's log and figures beside it, and takes
about eight minutes. The script exits with 1 when a warning
cannot be traced, a session stops, a session disagrees with the next round's
log or sign-off's report by more than 5 ps, or a warned net ends below its
margin.
