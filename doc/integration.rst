Riverain-ILU integration notes
==============================

``riverain_ilu`` is the inter-layer upsampler of the encoder's spatial
enhancement layer, delivered as one flat hardened block in IHP SG13G2. It is
2092.32 um wide and 1394.82 um high, runs at 140 MHz on ``clk`` with its
control registers on ``clk_ctrl``, and contains eight 256x48 row buffers and
one 256x16 mode map. The released block has two luma lanes, so
``CAPABILITY`` reads 0x22.

Both revisions of release 1.8 (RTL of cebef18, flow of 27f10c4) pass
sign-off, the base for the indoor part and the outdoor revision for the
outdoor part. The figures and views in these notes are release 1.8's.

The full-rate derivative ``riverain_ilu_lanes4`` is the same RTL with four
luma lanes (``CAPABILITY`` reads 0x24), in an outline of 2330.40 um by
1553.58 um with the same ports, pin edges, clocks and register map. It
delivers a word every cycle instead of every second cycle. It has no outdoor
revision. It is signed off in release 1.8 (README, section *Release*).
Its flow adds antenna diodes at 32 SRAM inputs, which the two-lane layouts
do not have.

View sets
---------

The indoor camera part uses the base revision. The outdoor part uses the
hold and transition ECO of that database, which is repaired to 60 ps of
hold uncertainty (110 ps between the two clocks) and a 0.8 ns transition
limit. The ECO adds buffers and delay cells and resizes cells, so both sets
have the same outline, pins, supply straps and register map. Take every
view of a part from its own set, because the Liberty, SPEF and netlist of
one revision do not match the GDS of the other.

.. list-table::
   :header-rows: 1

   * - part
     - revision
     - folder
     - make target
   * - indoor
     - base
     - ``build/views/base``
     - ``make views-base``
   * - outdoor
     - ECO
     - ``build/views/outdoor``
     - ``make views-outdoor``
   * - full-rate derivative
     - four lanes
     - ``build/views/lanes4``
     - ``make views-lanes4``

``make views`` builds all three. Each folder contains these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``riverain_ilu.gds``
     - layout with the standard cells and SRAMs merged
   * - ``riverain_ilu.lef``
     - abstract with pins, supply straps and obstructions
   * - ``riverain_ilu_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model in ``func`` at the slow, typical and fast corners (corners
       below)
   * - ``riverain_ilu.v``
     - routed netlist
   * - ``riverain_ilu_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted wires, with the corner's capacitance scale (1.12, 1.0, 0.88)
       in ``C_UNIT``
   * - ``riverain_ilu_func_slow.sdc`` to ``riverain_ilu_shift_fast.sdc``
     - the block's constraints by mode and corner, each port budget counted
       from the clock port with the clock arrival of the register that the
       block's constraints count from (a register near the mean arrival)
       added at that corner (late arrival in ``-max``, early in ``-min``);
       each file states that register, its arrivals and the mean

.. list-table:: Models combined in each corner
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - 1.08 V 125 C
     - 1.08 V 125 C
   * - typical
     - 1.2 V 25 C
     - 1.2 V 25 C
   * - fast
     - 1.32 V -40 C
     - 1.32 V -55 C, the kit's only fast SRAM models

Each Liberty file was written in a session with only its own corner loaded,
and without port drivers and loads, so the arcs contain no driver delay, the
clock-to-output tables start from zero load, and the fast file has the fast
clock-to-output. After building a set, make reads it back in a fresh session
with ``scripts/check_views.tcl``, which checks every port of the LEF, the
three Liberty files and the netlist against the routed database, and
refuses an SDC that states no corner or still ties a budget to a register.
It then times the set with ``scripts/time_views.tcl``, one session for each
corner and mode: the netlist, SPEF and that corner's SDC must give
sign-off's worst setup and hold, and its worst setup and hold to an output,
within 5 ps, and the Liberty port arcs must match flat timing of the same
boundary paths within 5 ps. Read the SDC of the corner that you time, since
the mean arrival differs by corner (2.08 ns at slow and 0.89 ns at fast for
``clk`` in release 1.2).

Pins and layers
---------------

Horizontal-edge pins are on Metal3 (0.72 um by 0.2 um) and vertical-edge
pins on Metal4 (0.2 um by 0.72 um). The LEF of each set is the reference for
pin positions. The positions below are those of the release 1.8 layout of
the released block, at pin centres. The
sample, mode and output pins stand 8.4 um apart, and the AXI4-Lite pins are
spread evenly over their span.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position in release 1.8
   * - ``base_valid``, ``base_ready``, ``base_data``
     - west
     - Metal3
     - y = 880.3 to 1191.1 um
   * - ``mode_valid``, ``mode_ready``, ``mode_data``
     - west
     - Metal3
     - y = 478.4 to 621.2 um
   * - ``out_valid``, ``out_ready``, ``out_data``
     - east
     - Metal3
     - y = 466.6 to 928.6 um
   * - ``clk``, ``clk_ctrl``, ``rst_n``
     - north
     - Metal4
     - x = 1324.8 to 1326.7 um
   * - ``s_axi_*``
     - north
     - Metal4
     - x = 1343.0 to 1954.6 um
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - Metal4
     - x = 1969.0 to 2082.2 um

The south edge has no pins. The block routes signals on Metal2 to Metal5 and
uses TopMetal1 for its supply straps. TopMetal2 is left entirely to the chip,
and the LEF has no obstruction on it.

Keep-out
~~~~~~~~

The 347.76 um square at the southwest corner of the outline is reserved for
the chip's process and temperature monitor. The block places no cells there
(its placement blockage reaches one row higher, to 351.54 um) and has routing
blockages over the square on Metal1 to Metal5. The block's TopMetal1 straps
cross it.

The LEF leaves the square open on Metal1 to Metal5, with an L-shaped
obstruction on each of these layers, and gives the same L shape on the
OVERLAP layer as the block's true outline. Set your placer to use the
OVERLAP shape, so that the monitor can be placed inside the block's
rectangle. Route to the monitor from the south or west on Metal1 to Metal5,
and keep TopMetal1 over the square free of your own shapes, because the
block's straps run there.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, and the SRAMs'
array supply is tied to ``VDD`` inside. Its supply pins are 54 ``VDD`` and 55
``VSS`` vertical TopMetal1 straps, 2.2 um wide and running from y = 10.71 um (``VSS``) and 11.12 um (``VDD``) to
1383.70 um and 1384.11 um, with one ``VSS`` and one ``VDD`` strap every 37.8 um (``VSS``
centred at x = 28.98 um plus multiples of 37.8 um, ``VDD`` 18.9 um east of
each). Connect them from TopMetal2 straps that cross the block, with TopVia2
at every crossing.

The IR-drop limit of 2% a rail covers the chip's grid and the block's own
grid together, because their drops add. The block's own static drop was
0.16% (1.94 mV, the worse rail) at 108.70 mW, the typical corner with the
workload's activity (release 1.8). That figure assumes
every strap is held at the supply along its whole length, so your grid
must feed every strap, and its drop up to the block's straps must stay
within 1.84% (22.1 mV at 1.2 V).

Clocks
------

Deliver ``clk`` at 140 MHz (7.142 ns) and ``clk_ctrl`` at half that rate from
the chip's clock unit, so that ``clk_ctrl`` rises with every other rising
edge of ``clk``. The rising edges of the two clocks must arrive at the
block's clock pins within 50 ps of each other, either way, at every corner.
The block's own timing adds those 50 ps to the uncertainty between the two
clocks, and its Liberty view contains no path between them, so chip timing
does not flag a larger skew.

To check it, take from your timing run with propagated clocks the early and
late arrival of the rising edge at the instance's ``clk`` and ``clk_ctrl``
pins, at the slow and fast corners, and compare each pair. Deliver the two
clocks equal at the pins. The block balances its own trees behind them.

The Liberty clock pins carry the block's insertion delay (minimum and maximum
clock tree path). The port budgets below count from a register near the
mean arrival at the block's registers, which was:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``clk_ctrl``
   * - slow
     - 1.773 ns
     - 1.908 ns
   * - typical
     - 1.123 ns
     - 1.174 ns
   * - fast
     - 0.757 ns
     - 0.773 ns

These are the base's figures in release 1.8, from its sign-off run. In scan shift both clocks run at 25 MHz (40 ns),
in phase, from their ports.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
   * - ``rst_n``
     - asserted asynchronously, released through the block's synchronizer
     - 8 ``clk`` cycles
   * - ``s_axi_aresetn``
     - synchronous to ``clk_ctrl``, sampled on its rising edges
     - 4 ``clk_ctrl`` cycles

*Riverain-ILU interface*, section *Resets*, gives what each reset clears and
keeps. While the core is in reset, ``base_ready``, ``mode_ready`` and
``out_valid`` are low, and while the control domain is in reset no AXI4-Lite
channel accepts a transfer.

The streams carry no picture marker. The block counts base words, mode
words and output words from the sizes that it copies at start. The base and
mode read agent and the encoder's input must therefore be reset together
with ``rst_n``, so that all three begin again at the first word of a
picture. The ``rst_n`` wire from the port into the synchronizer is bounded to
one ``clk`` period and has no hold check.

Streams
-------

The read agent sends the base picture in the order of *Riverain-ILU
interface*, section *Base sample stream*, and the mode words in macroblock
raster order on their own port. The two streams are independent, so the
agent must not hold one back until the other is taken.

An aborted picture still delivers every output word. Words from the abort on
carry zero data, so the encoder can count words without knowing about the
abort.

Port budgets
------------

The budgets give the time outside the block, counted from the clock
arrival of a register near the mean arrival at the block's registers (the
table above; each SDC of a view set names the register and its arrival),
against the clock of the port. The minimum is 0 for every port. Every input reaches its first
register through a few gates and every output leaves from a register, with a
buffer at every port. The block was timed with ``sg13g2_buf_4`` drivers and
20 fF loads. The Liberty arcs are exact and should be used for chip timing.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``base_valid``, ``base_data``, ``mode_valid``, ``mode_data``, ``out_ready``
     - ``clk``
     - 3.2 ns
     -
   * - ``base_ready``, ``mode_ready``, ``out_valid``, ``out_data``
     - ``clk``
     -
     - 2.9 ns
   * - ``s_axi_*``
     - ``clk_ctrl``
     - 7.1 ns
     - 7.1 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (``shift``)
     - 40 ns shift clocks
     - 10 ns
     - 10 ns

In ``func`` the scan ports are held by case analysis, so the functional
Liberty has no arcs on ``scan_en``, ``test_mode`` and ``scan_out``. Bit 0 of
``s_axi_bresp`` and ``s_axi_rresp`` is a constant 0 and has no arc either.

Register map
------------

Registers are 32 bits wide at 4-byte offsets in the 8-bit AXI4-Lite address
space. *Riverain-ILU interface*, section *Register map*, gives the behaviour
of each field, the answer to other addresses and the rules of a valid
configuration.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - write-only
     - 0
     - 0 ``START``, 1 ``ABORT``
   * - 0x04
     - ``STATUS``
     - read-only
     - 0
     - 0 ``BUSY``, 1 ``ERROR``, 2 ``PENDING``, 31:16 ``DONE_COUNT``
   * - 0x08
     - ``CAPABILITY``
     - read-only
     - 0x00000022
     - 3:0 ``LUMA_LANES`` (2), 7:4 ``CHROMA_LANES`` (2)
   * - 0x0C
     - ``CONFIG``
     - read/write
     - 0x00000220
     - 0 ``CONSTRAINED_INTRA``, 1 ``FIELD``, 2 ``BOTTOM``,
       4 ``CHROMA_PHASE_X_PLUS1``, 6:5 ``CHROMA_PHASE_Y_PLUS1``,
       8 ``REF_CHROMA_PHASE_X_PLUS1``, 10:9 ``REF_CHROMA_PHASE_Y_PLUS1``
   * - 0x10
     - ``BASE_SIZE``
     - read/write
     - 0
     - 9:0 ``BASE_WIDTH``, 25:16 ``BASE_HEIGHT``
   * - 0x14
     - ``SCALED_SIZE``
     - read/write
     - 0
     - 11:0 ``SCALED_WIDTH``, 27:16 ``SCALED_HEIGHT``
   * - 0x18
     - ``OUT_SIZE``
     - read/write
     - 0
     - 11:0 ``OUT_WIDTH``, 27:16 ``OUT_HEIGHT``
   * - 0x1C
     - ``OFFSET``
     - read/write
     - 0
     - 11:0 ``LEFT_OFFSET``, 27:16 ``TOP_OFFSET``

Test
----

``test_mode`` high opens every clock gate, bypasses the reset synchronizer
and disables the SRAMs. ``scan_en`` selects shift. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, each on one clock. Hold both low in
functional use.

Open points
-----------

* The SRAMs' abstracts carry no antenna values. In release 1.8 the kit's
  stricter antenna deck passes on all three layouts: no marker on the
  released block, 10 markers up to a ratio of 200.3 on the outdoor
  revision, and 30 up to 200.6 on the four-lane derivative, all within the
  allowed 220. The four-lane layout reached 230.8 on a mode-map address net
  before its flow put diodes at the SRAM inputs (run record *Stricter
  antenna check*).
* The block's LEF carries no antenna values either, so the chip's own
  antenna check cannot see the gates behind the block's input pins. Place an
  ``sg13g2_antennanp`` beside each input pin before global routing, and run
  the kit's stricter deck on the chip's GDS.
* The DRC run treats the SRAMs as black boxes.
