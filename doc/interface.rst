Riverain-ILU interface
======================

This document gives everything that is visible at the ports and registers of
``riverain_ilu``. You can build a testbench from it alone, together with the
resampling rules in the plan (section *Resampling*).

Ports
-----

All data ports except AXI4-Lite are valid/ready ports on ``clk``. A transfer
happens on a rising ``clk`` edge at which both valid and ready are high. An
input's valid may fall before its transfer, and the block takes only the word
present at a transfer edge. Every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz (7.142 ns)
   * - ``clk_ctrl``
     - in
     - 1
     -
     - control clock, ``clk`` divided by 2, rising together with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``base_valid``, ``base_ready``
     - in, out
     - 1, 1
     - ``clk``
     - base sample handshake
   * - ``base_data``
     - in
     - 36
     - ``clk``
     - four 9-bit base samples, sample 0 in bits 8:0
   * - ``mode_valid``, ``mode_ready``
     - in, out
     - 1, 1
     - ``clk``
     - mode word handshake
   * - ``mode_data``
     - in
     - 16
     - ``clk``
     - one mode word per base macroblock
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - output handshake
   * - ``out_data``
     - out
     - 54
     - ``clk``
     - four luma samples in 35:0, Cb in 44:36, Cr in 53:45
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_ctrl``
     - control reset, active low, synchronous
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``clk_ctrl``
     - AXI4-Lite, 8-bit address, 32-bit data, no ``prot`` signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chains, one per bit

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[7:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Sample formats
--------------

Every sample is 9 bits wide. A sample of an intra macroblock is reconstructed
texture from 0 to 255, with bit 8 clear. A sample of any other macroblock is
residual in two's complement, from -256 to 255. The block interprets each
stored sample by the intra flag of the macroblock that holds it.

An output luma or chroma sample is texture (0 to 255) when its enhancement
macroblock is I_BL, that is when all 16 sample points of the macroblock map
into intra base macroblocks, and residual (-256 to 255) otherwise. The plan's
section *Enhancement macroblocks* gives the mapping. Samples outside the
scaled reference region are 0.

Base sample stream
------------------

After a start is taken, the block expects exactly the words of one base
picture, in this order. For each base chroma row ``k`` the stream carries
chroma row ``k``, then luma rows ``2k`` and ``2k+1``. Each row is
``BASE_WIDTH/4`` words.

* A luma word ``w`` of a row holds luma samples ``4w`` to ``4w+3``, the lowest
  in bits 8:0.
* A chroma word ``w`` holds Cb of column ``2w`` in bits 8:0, Cr of column
  ``2w`` in 17:9, Cb of column ``2w+1`` in 26:18 and Cr of column ``2w+1`` in
  35:27.

A frame picture has ``BASE_HEIGHT`` luma rows. A field picture
(``CONFIG.FIELD`` set) has ``BASE_HEIGHT/2`` luma rows, those of the field
that ``CONFIG.BOTTOM`` selects, and the stream carries only that field.

``base_ready`` is low until a start is taken, and low again once the last word
of the picture has been taken. While a picture runs it is low whenever no row
buffer of the component of the next word is free. The stream has no picture
marker, so the block counts words.

Mode stream
-----------

One 16-bit word per base macroblock, in raster order, ``BASE_WIDTH/16`` words
a macroblock row. A frame picture has ``BASE_HEIGHT/16`` macroblock rows, a
field picture ``BASE_HEIGHT/32``.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - intra
     - the macroblock is intra coded, its samples are texture
   * - 1
     - transform8x8
     - the luma residual uses 8x8 transform blocks
   * - 2
     - field
     - stored, not used
   * - 15:3
     - reserved
     - stored, not used

``mode_ready`` is low until a start is taken and after the last word of the
picture. While a picture runs it is low when the map slot of the next word is
still in use, or when the previous word still waits for the map port, on which
reads come first.

The base and mode streams must be offered independently. The block can need
the mode words of a macroblock row before it takes all base rows of that
row, and base rows before it takes more mode words, so a sender that holds
one stream back until the other has been taken can stop both.

Output stream
-------------

The block delivers the enhancement picture in raster order, one word per
transfer, ``OUT_WIDTH/4`` words a row and ``OUT_HEIGHT`` rows (a field
picture: ``OUT_HEIGHT/2`` rows). Word ``n`` of row ``y`` holds luma samples
``4n`` to ``4n+3`` of row ``y`` in bits 35:0, the lowest in 8:0. Bits 44:36
hold Cb and bits 53:45 Cr of chroma row ``y/2`` (rounded down) and chroma
column ``2n + (y mod 2)``. The values follow the plan's section
*Resampling* exactly.

``out_valid`` stays high until the word is taken, with ``out_data`` held.
``out_ready`` may stay low for any number of cycles.

A 720p picture runs with ``OUT_HEIGHT`` 736. Its rows 720 to 735 lie outside
the scaled region and carry zero.

An aborted picture still delivers all of its words, so the encoder stays in
step with the picture count. A word that ``out_valid`` first presents more
than 4 ``clk`` cycles after the ``clk`` edge at which ``s_axi_bvalid`` of the
abort write rises carries zero data. An earlier word carries its normal value,
or zero if the abort reached it first. Once a word carries zero, every later
word of the picture does.

Register map
------------

Registers are 32 bits wide on 4-byte addresses. ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` are ignored. An address that is not in the table answers
``SLVERR`` (``2'b10``) on reads and writes, and a read of it returns 0. Every
other access answers ``OKAY``. A write to a read-only register is ignored, and
a read of ``CTRL`` returns 0. Bits not named in a field read as 0 and ignore
writes.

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
     - ``LUMA_LANES`` \| 0x20
     - 3:0 ``LUMA_LANES``, 7:4 ``CHROMA_LANES`` (2)
   * - 0x0C
     - ``CONFIG``
     - read/write
     - 0x00000220
     - 0 ``CONSTRAINED_INTRA``, 1 ``FIELD``, 2 ``BOTTOM``,
       3 ``LEVEL_ABOVE_3``, 4 ``CHROMA_PHASE_X_PLUS1``, 6:5 ``CHROMA_PHASE_Y_PLUS1``,
       8 ``REF_CHROMA_PHASE_X_PLUS1``, 10:9 ``REF_CHROMA_PHASE_Y_PLUS1``,
       11 ``REF_INTERLACED``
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

The reset value of ``CONFIG`` gives the usual 4:2:0 chroma siting in both
layers (``CHROMA_PHASE_X_PLUS1`` 0, ``CHROMA_PHASE_Y_PLUS1`` 1). Set
``LEVEL_ABOVE_3`` when the enhancement layer's ``level_idc`` is above 30, as
for the 720p and 1080p layers. It selects the position precision of that
level (plan, section *Configuration*).

Sizes and offsets are in luma samples of the frame. In a field picture the
heights and ``TOP_OFFSET`` still count frame rows.

Control
~~~~~~~

Writing 1 to ``CTRL.START`` requests a picture. The request stays pending
(``STATUS.PENDING``) until the core takes it. The core takes it when it is
idle, and copies ``CONFIG``, ``BASE_SIZE``, ``SCALED_SIZE``, ``OUT_SIZE`` and
``OFFSET`` at that moment. Later writes to these registers only affect the
next picture, so you can program the next picture while one runs.

Writing 1 to ``CTRL.ABORT`` ends the running picture early. The block stops
using base samples, emits the remaining output words with zero data, and
discards the remaining base and mode words of the picture as they arrive.
``BUSY`` stays high until all three counts are reached. An aborted picture is
not counted in ``DONE_COUNT``. ``ABORT`` while idle has no effect. ``ABORT``
leaves a pending start pending.

``STATUS.BUSY`` is high from the start being taken until the last output word
has been taken and the last base and mode words have been received.
``STATUS.DONE_COUNT`` counts pictures that ended normally, wrapping at 65536.
``STATUS.ERROR`` is set when the core refuses a start because the copied
configuration breaks a rule below, and clears when a start is taken. A refused
start ends the request, so ``PENDING`` clears and ``BUSY`` stays low.

A STATUS read accepted after the response of a ``START`` write to an idle
core shows the start taken (``BUSY``) or refused (``ERROR``). A read whose
data is captured 3 or more ``clk`` cycles after the last transfer of a
picture, the last of its output, base and mode transfers, shows the picture
ended, with ``BUSY`` low and ``DONE_COUNT`` counting it. Unless a core reset
begins as the picture ends (section *Resets*), a read never shows ``BUSY``
low for a picture that ended normally without counting it.

A configuration is taken when all of these hold, otherwise the start is refused:

* ``BASE_WIDTH`` is a multiple of 16 from 16 to 960, and ``BASE_HEIGHT`` a
  multiple of 32 from 32 to 992.
* ``OUT_WIDTH`` is a multiple of 16 from 16 to 1920, and ``OUT_HEIGHT`` a
  multiple of 32 from 32 to 2016.
* ``2 * SCALED_WIDTH >= 3 * BASE_WIDTH`` and ``SCALED_WIDTH <= 2 * BASE_WIDTH``,
  and the same for the heights.
* ``SCALED_WIDTH`` and ``LEFT_OFFSET`` are even, and ``SCALED_HEIGHT`` and
  ``TOP_OFFSET`` are multiples of 4.
* ``CHROMA_PHASE_Y_PLUS1`` and ``REF_CHROMA_PHASE_Y_PLUS1`` are at most 2.
* ``REF_INTERLACED`` equals ``FIELD`` (plan, section *Picture structures*).

The block cannot see the layers' structures beyond these bits. With ``FIELD``
clear, both layers must be coded with ``frame_mbs_only_flag`` 1. With
``FIELD`` set, the base picture must be a field picture (``field_pic_flag``
1) of the enhancement field's parity. Other structures are neither detected
nor supported.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write address before, with or after its write data
     - all three are accepted; the write is made once both have arrived
   * - read and write ready in the same ``clk_ctrl`` cycle
     - the write is made first, then the read; the read returns the new value
   * - a second write or read before the response of the first
     - not accepted: ``awready``, ``wready`` or ``arready`` stays low until
       the response handshake of the same channel
   * - byte strobes
     - only the byte lanes whose ``wstrb`` bit is set are written; a write
       with no strobe set changes nothing and answers ``OKAY``
   * - ``START`` with byte lane 0 not strobed
     - no effect
   * - ``START`` while a start is pending
     - no effect, one start stays pending
   * - ``START`` while busy
     - pending until the running picture ends, then taken
   * - ``START`` and ``ABORT`` in one write
     - the running picture is aborted and the start is taken after it
   * - configuration written while a picture runs
     - used by the next start only
   * - configuration written in the cycle that the start is taken
     - the write is made on a ``clk_ctrl`` edge and the copy is taken on a later
       ``clk`` edge, so the new value is used
   * - mode word meeting a map read
     - the read is made first and the word is written in a later cycle
   * - base word for a row whose buffer is still in use
     - ``base_ready`` is low until the buffer is free

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the running picture, the pipeline, row buffer and map state, the
       shadow configuration, ``BUSY``, ``ERROR`` and a pending start
     - all registers and ``DONE_COUNT``
   * - ``s_axi_aresetn``
     - 4 ``clk_ctrl`` cycles
     - all registers, ``DONE_COUNT``, a pending start that the core has not
       taken, the AXI4-Lite endpoint
     - ``ERROR``, and the running picture, which finishes with its copied
       configuration and is counted if it ends normally after the reset

``rst_n`` is asserted asynchronously and synchronized to ``clk`` by two
registers. Counting the first rising ``clk`` edge at which ``rst_n`` is
sampled low as edge 1, the synchronized reset is asserted at edge 2 and the
core's registers take their reset values at edge 3. On release, counted the
same way from the first edge at which ``rst_n`` is sampled high, the
synchronized reset is released at edge 2 and the core works normally from
edge 3. The core is in reset from edge 3 of the assertion to edge 3 of the
release. ``s_axi_aresetn`` is sampled on rising ``clk_ctrl`` edges, and the
control registers take their reset values at the first edge at which it is
sampled low.

While the core is in reset, ``base_ready``, ``mode_ready`` and ``out_valid``
are low. While the control domain is in reset, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
low. No port therefore accepts a transfer while the logic behind it is in
reset. An access in the first ``clk_ctrl`` cycle after ``s_axi_aresetn`` rises
is accepted.

A reset of one domain alone raises no event in the other. A core reset drops a
pending start, so no picture starts when it ends, and a control reset neither
starts a picture nor counts one as done. A picture whose end (the ``clk``
edge at which ``BUSY`` falls) is edge 2 of a core reset's assertion is not
counted, and neither is one that ends at edge 1 when ``clk_ctrl`` does not
rise at edge 2, because the control domain already sees the core in reset
when it would count it. A start that the core takes on the
same ``clk`` edge at which the control reset begins runs as usual.

The block has no picture marker at its ports, so the base and mode read agent
and the encoder's input must be reset together with ``rst_n``.

Clocking
--------

``clk_ctrl`` must rise with every other rising edge of ``clk``. The arrival
skew between the two clock ports must stay within 50 ps, either way. The
block's own timing includes this skew between the two clocks, on top of the
usual uncertainty.
