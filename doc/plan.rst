Riverain-ILU plan
=================

Riverain-ILU is the inter-layer upsampler of the camera encoder's spatial
enhancement layer. It resamples one base-layer picture at a time to the
enhancement resolution, at ratios from 1.5 to 2 in each direction, following
the spatial-scalability resampling of the H.264 SVC annex, except for the
texture samples that *Substitution* names. Enhancement macroblocks predicted
from the base layer's intra texture (I_BL) take the 4-tap texture filter on
luma and the bilinear filter on chroma. All other macroblocks take bilinear
residual upsampling. The block delivers four
luma samples and one Cb and one Cr sample per ``clk`` cycle at 140 MHz.

It is one flat hardened block, ``riverain_ilu``, in IHP SG13G2, with eight
256x48 and one 256x16 single-port SRAMs. The ports and registers are in
*Riverain-ILU interface*. This document gives the resampling rules, the
architecture, the floorplan and the clocking.

Resampling
----------

The rules below are exact. The reference model in ``model/`` implements them,
and the RTL matches the model bit for bit. ``//`` is integer division of
non-negative numbers, ``>>`` an arithmetic shift (rounding toward minus
infinity), and ``clip(v, a, b)`` limits ``v`` to ``[a, b]``.

Picture structures
~~~~~~~~~~~~~~~~~~

The block supports two picture structures, which you select with
``CONFIG.FIELD``:

.. list-table::
   :header-rows: 1

   * - ``FIELD``
     - enhancement picture
     - base picture
   * - clear
     - progressive frame
     - progressive frame (``frame_mbs_only_flag`` 1)
   * - set
     - field of parity ``BOTTOM``
     - field picture of the same parity

``CONFIG.REF_INTERLACED`` states that the base layer's
``frame_mbs_only_flag`` is 0. It must equal ``FIELD``, and a start is
refused otherwise. The annex resamples an interlaced base frame one field at
a time, and a progressive enhancement frame over it takes the top field and
fills its other rows by vertical interpolation between resampled field rows.
Those rows cannot be held in the eight row buffers, so the base layer under
frame pictures must be coded with ``frame_mbs_only_flag`` 1, and interlaced
content is resampled as field pictures in both layers, one run per field.

Configuration
~~~~~~~~~~~~~

At start the core copies the registers. With ``W = BASE_WIDTH``,
``H = BASE_HEIGHT``, ``SW = SCALED_WIDTH``, ``SH = SCALED_HEIGHT``,
``LO = LEFT_OFFSET`` and ``TO = TOP_OFFSET``, each component gets these
parameters.

.. list-table::
   :header-rows: 1

   * - parameter
     - luma
     - chroma
   * - ``refW``, ``refH``
     - ``W``, ``H``
     - ``W/2``, ``H/2``
   * - ``sW``, ``sH``
     - ``SW``, ``SH``
     - ``SW/2``, ``SH/2``
   * - ``offX``, ``offY``
     - ``LO``, ``TO``
     - ``LO/2``, ``TO/2``
   * - ``phaseX``, ``phaseY``
     - 0, 0
     - ``CHROMA_PHASE_X_PLUS1 - 1``, ``CHROMA_PHASE_Y_PLUS1 - 1``
   * - ``refPhaseX``, ``refPhaseY``
     - 0, 0
     - ``REF_CHROMA_PHASE_X_PLUS1 - 1``, ``REF_CHROMA_PHASE_Y_PLUS1 - 1``
   * - samples a row
     - ``W``
     - ``W/2``

The precision of the positions follows the enhancement layer's level.
``CONFIG.LEVEL_ABOVE_3`` is set when its ``level_idc`` is above 30, which
holds for the 720p and 1080p layers. ``log2up(n)`` is the smallest ``k``
with ``2**k >= n``::

    shiftX = 31 - log2up(refW)  if LEVEL_ABOVE_3, else 16
    shiftY = 31 - log2up(refH)  if LEVEL_ABOVE_3, else 16

``refH`` is the component's frame height for field pictures too, so the
shifts run from 21 to 28 above level 3. The scales and offsets are then::

    scaleX = ((refW << shiftX) + (sW >> 1)) // sW
    scaleY = ((refH << shiftY) + (sH >> 1)) // sH
    addX   = (((refW * (2 + phaseX)) << (shiftX - 2)) + (sW >> 1)) // sW + (1 << (shiftX - 5))
    deltaX = 4 * (2 + refPhaseX)

For a frame picture (``FIELD`` clear)::

    addY   = (((refH * (2 + phaseY)) << (shiftY - 2)) + (sH >> 1)) // sH + (1 << (shiftY - 5))
    deltaY = 4 * (2 + refPhaseY)
    rows   = refH                 # base rows of the component
    top    = offY                 # first row of the scaled region
    height = sH                   # rows of the scaled region

For a field picture (``FIELD`` set, ``BOTTOM`` = b)::

    phaseY'    = phaseY + 4 * b
    refPhaseY' = refPhaseY + 4 * b
    addY   = (((refH * (2 + phaseY')) << (shiftY - 3)) + (sH >> 1)) // sH + (1 << (shiftY - 5))
    deltaY = 2 * (2 + refPhaseY')
    rows   = refH / 2
    top    = offY / 2
    height = sH / 2

The core computes nine divisions with a sequential divider after the copy:
``scaleX``, ``scaleY``, ``addX`` and ``addY`` for each component, and the
luma ``pointScaleY`` of *Enhancement macroblocks*. A division takes 31
cycles. In RTL simulation of the generated cases the setup ends 716 cycles
after the start at two lanes and 774 at four. The row writer fills the first
rows meanwhile, so the setup lengthens the stall at picture start only where
the fill is shorter.

Positions
~~~~~~~~~

For an output sample at column ``x`` and row ``y`` of its component::

    xRef16 = (((x - offX) * scaleX + addX) >> (shiftX - 4)) - deltaX
    yRef16 = (((y - top)  * scaleY + addY) >> (shiftY - 4)) - deltaY
    xRef = xRef16 >> 4      px = xRef16 & 15
    yRef = yRef16 >> 4      py = yRef16 & 15

The sample lies in the scaled region when ``offX <= x < offX + sW`` and
``top <= y < top + height``. A sample outside the region is 0.

Output word ``n`` of output luma row ``y`` carries luma columns ``4n`` to
``4n+3`` of row ``y``, and Cb and Cr of chroma column ``2n + (y mod 2)`` of
chroma row ``y >> 1``. A frame picture has ``OUT_HEIGHT`` output rows, a
field picture ``OUT_HEIGHT/2``.

Taps
~~~~

``cx(c)`` clamps a column to ``[0, samples a row - 1]`` and ``cy(r)`` a row to
``[0, rows - 1]``. ``S(r, c)`` is the stored base sample of the component.

* Luma taps form a 4x4 array ``T[i][j] = S(cy(yRef - 1 + i), cx(xRef - 1 + j))``
  for ``i, j`` in 0 to 3. The reference tap is ``(1, 1)``.
* Chroma taps form a 2x2 array ``T[i][j] = S(cy(yRef + i), cx(xRef + j))`` for
  ``i, j`` in 0 to 1, taken from Cb for the Cb sample and from Cr for the Cr
  sample. The reference tap is ``(0, 0)``.

Each tap is identified by its clamped row and column.

Macroblocks
~~~~~~~~~~~

A macroblock is ``u`` samples square, with ``u`` = 16 for luma and 8 for
chroma. A sample at row ``r`` and column ``c`` of the stored picture lies in
macroblock row ``r // u`` and column ``c // u``, at ``ry = r mod u`` and
``rx = c mod u`` within it. In a field picture the rows are those of the
stored field. The field flag (bit 2) of the mode words is stored and not
used, because neither supported structure has field macroblock pairs.

The reference macroblock of an output sample is the macroblock of its
reference tap. *Substitution* uses it.

Enhancement macroblocks
~~~~~~~~~~~~~~~~~~~~~~~

The kind of an output sample follows its enhancement macroblock, the
macroblock of the output picture (of the output field in a field picture)
that holds it. Luma column ``x`` of row ``y`` lies in enhancement macroblock
``(x // 16, y // 16)``, and chroma column ``xc`` of chroma row ``yc`` in
``(xc // 8, yc // 8)``, so the samples of one output word share it.

Enhancement macroblock ``(m, n)`` is I_BL when all 16 of its sample points,
luma ``(16m + 4i + 1, 16n + 4j + 1)`` for ``i, j`` in 0 to 3, lie in intra
macroblocks of the base picture. A point maps with the luma parameters of
*Configuration* to base column ``xP`` and row ``yP``, which lie in base
macroblock ``(xP // 16, yP // 16)``. The rows map with the heights of the
picture as coded, the field's in a field picture (``rows``, ``height`` and
``top`` of *Configuration*), also for the shift::

    pointShiftY = 31 - log2up(rows)  if LEVEL_ABOVE_3, else 16
    pointScaleY = ((rows << pointShiftY) + (height >> 1)) // height

    xP = clip(((x - offX) * scaleX + (1 << (shiftX - 1))) >> shiftX, 0, refW - 1)
    yP = clip(((y - top)  * pointScaleY + (1 << (pointShiftY - 1))) >> pointShiftY, 0, rows - 1)

In a frame picture ``pointShiftY`` and ``pointScaleY`` are ``shiftY`` and
``scaleY``. In a field picture at level 3 and below they are too, because
``refH`` and ``sH`` are twice ``rows`` and ``height``, and
``((2 * rows << 16) + height) // (2 * height)`` equals ``pointScaleY`` for
every ``height``. Above level 3, ``pointShiftY`` of a field picture is
``shiftY + 1``, because the samples themselves take the frame height, and
``pointScaleY`` is the frame heights' quotient at that shift. The
annex's derivation of reference layer macroblocks (subclause G.6.1) maps the
points so.

Inside the scaled region, the samples of an I_BL macroblock are texture and
all others are residual. Residual samples read the taps of intra macroblocks
as 0 (*Substitution*). A texture sample whose reference macroblock is not
intra is filtered by the texture rule with that macroblock as its reference
macroblock. The annex gives the constructed intra sample there, which the
block does not build (*Substitution*).

The annex makes no inter-layer prediction for a macroblock that is not
wholly inside the scaled region. The block gives 0 for every sample outside
the region, and it gives the samples inside the region of a macroblock that
the region's edge crosses by the rules above.

A transform block is ``bs`` samples square within one macroblock, with
``bs`` = 8 for luma when the macroblock's transform8x8 flag (bit 1) is set,
and 4 otherwise. Chroma always uses ``bs`` = 4, because the 8x8 transform
applies to luma only. Two samples share a transform block when they share the
macroblock and ``ry // bs`` and ``rx // bs`` are equal.

Substitution
~~~~~~~~~~~~

The block decides each tap on the whole array, before filtering. ``(ih, jh)``
is the reference tap, ``(1, 1)`` for luma and ``(0, 0)`` for chroma.

Texture samples
  With ``CONSTRAINED_INTRA`` clear, texture taps are used as stored. With it
  set, a tap whose own macroblock is not intra is substituted. It takes the
  value of tap ``(i', j')``, where ``i'`` is the row index nearest to ``i``
  for which tap ``(i', jh)`` lies in the reference macroblock, and ``j'`` the
  column index nearest to ``j`` for which tap ``(ih, j')`` does, ties going to
  the index nearer the reference tap. At a corner, a diagonal neighbour that
  is not intra takes the reference macroblock's sample next to it even when
  both side neighbours are intra. The annex first constructs the samples of
  every macroblock that is not intra, and under
  ``constrained_intra_resampling_flag`` of every other slice, from their intra
  neighbours. The block does not, because that needs more base rows than the
  eight row buffers hold, so a texture sample whose taps reach a macroblock
  that is not intra differs from the annex. The block has no slice input and
  treats the picture as one slice.

Residual samples
  Only the centre taps carry weight, rows ``a = ih`` and ``b = ih + 1`` and
  columns ``a = jh`` and ``b = jh + 1``. Two steps choose the source of each
  centre tap by the transform blocks, in this order:

  1. Rows. The kept column ``n`` is ``b`` when ``px >= 8`` and ``a``
     otherwise. When taps ``(a, n)`` and ``(b, n)`` lie in different transform
     blocks, both rows take their taps from the nearer row, ``b`` when
     ``py >= 8`` and ``a`` otherwise.
  2. Columns. The decision is made in the source row of step 1 (``a`` when
     both rows keep their own). When the taps of that row in columns ``a``
     and ``b`` lie in different transform blocks, both columns of both rows
     take their taps from the nearer column, ``b`` when ``px >= 8`` and ``a``
     otherwise.

  A source tap that lies in an intra macroblock then reads as 0, because the
  macroblock's stored samples are texture and its residual is 0. With both
  rows kept they lie in one transform block at column ``n``, so step 2
  decides the same for either row. The bilinear weights give ``16 * t`` for
  a pair of equal taps ``t``, so a tap pair split by a transform-block edge
  contributes its nearer sample alone, as in the annex's resampling process
  for residual samples.

Filters
~~~~~~~

Every sample uses one formula. ``e`` is a row of coefficients chosen by the
phase::

    h[i] = sum over j of e(px)[j] * T'[i][j]
    v    = sum over i of e(py)[i] * h[i]
    out  = (v + 512) >> 10

``T'`` is the tap array after substitution. Texture luma uses the 4-tap table
below. Residual luma uses ``e(p) = [0, 32 - 2p, 2p, 0]`` and chroma of both
kinds ``e(p) = [32 - 2p, 2p]``, which is the bilinear filter
``((16 - p) * a + p * b)`` in each direction with ``(sum + 128) >> 8``.
Texture output is clipped to ``[0, 255]`` and residual output to
``[-256, 255]``.

.. list-table:: Luma texture coefficients
   :header-rows: 1

   * - phase
     - e[0]
     - e[1]
     - e[2]
     - e[3]
   * - 0
     - 0
     - 32
     - 0
     - 0
   * - 1
     - -1
     - 32
     - 2
     - -1
   * - 2
     - -2
     - 31
     - 4
     - -1
   * - 3
     - -3
     - 30
     - 6
     - -1
   * - 4
     - -3
     - 28
     - 8
     - -1
   * - 5
     - -4
     - 26
     - 11
     - -1
   * - 6
     - -4
     - 24
     - 14
     - -2
   * - 7
     - -3
     - 22
     - 16
     - -3
   * - 8
     - -3
     - 19
     - 19
     - -3
   * - 9
     - -3
     - 16
     - 22
     - -3
   * - 10
     - -2
     - 14
     - 24
     - -4
   * - 11
     - -1
     - 11
     - 26
     - -4
   * - 12
     - -1
     - 8
     - 28
     - -3
   * - 13
     - -1
     - 6
     - 30
     - -3
   * - 14
     - -1
     - 4
     - 31
     - -2
   * - 15
     - -1
     - 2
     - 32
     - -1

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - AXI4-Lite endpoint
     - ``ilu_axi_endpoint``
     - AXI4-Lite to a single-beat local bus
   * - register file
     - ``ilu_regfile``
     - registers, one-cycle acknowledge, synchronous reset, start and abort
       toggles, done counter
   * - row-buffer writer
     - ``ilu_row_writer``
     - packs the base stream into the free row buffer
   * - mode map
     - ``ilu_mode_map``
     - stores mode words, serves reads, arbitrates the single port
   * - position and phase generator
     - ``ilu_position``
     - picture control, divider, positions, phases, cropping, tap decisions,
       read addresses
   * - window aligner
     - ``ilu_window``
     - capture, sliding windows, per-lane tap extraction and substitution
   * - luma lane
     - ``ilu_luma_lane``
     - one luma sample per cycle, 4-tap texture or bilinear residual
   * - chroma lane
     - ``ilu_chroma_lane``
     - one Cb or Cr sample per cycle, bilinear
   * - output buffer
     - ``ilu_output``
     - two-entry output register and the registered ``advance``
   * - wrappers
     - ``ilu_sram_row``, ``ilu_sram_map``, ``ilu_clock_gate``,
       ``ilu_reset_sync``
     - macros, clock gates and the reset synchronizer

``LUMA_LANES`` is a parameter of the top, 4 or 2. With 2, the lanes compute
samples 0 and 1 of a word in one cycle and samples 2 and 3 in the next, so a
word takes two cycles. ``CAPABILITY.LUMA_LANES`` reports it. The first
synthesis counted 72,871 logic cells with four lanes and 47,354 with two (see
the run record *Synthesis at two and four luma lanes*). Two lanes come nearer
the first estimate of about 32,000 cells, so the block is built with two
lanes. It then delivers two luma samples and one chroma sample per cycle,
which takes a 1080p picture in about 1,040,000 cycles, or 7.4 ms. Four
channels at 30 pictures a second use 89% of the core clock.

Size
~~~~

The block was first estimated at about 32,000 cells, and the first estimates
of the units sum to 27,700 at two lanes. The synthesized netlist of the frozen
RTL (commit 7714592, two luma lanes) has 45,394 logic cells, of which 5,153
are flops. Each count below is the number of standard cells in the unit,
without the nine macros and without the 4,817 buffers that ABC inserted,
because the floorplan stage removes those. Sign-off reports 45,350 logic cells
for the same RTL, which is this count less its 40 tie cells and 4 delay cells.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - first synthesis
     - frozen RTL
     - flops
   * - AXI4-Lite endpoint
     - 600
     - 242
     - 242
     - 96
   * - register file
     - 1,900
     - 661
     - 659
     - 123
   * - row-buffer writer
     - 900
     - 631
     - 645
     - 120
   * - mode map
     - 600
     - 329
     - 329
     - 62
   * - position and phase generator (with divider and tap decisions)
     - 4,000
     - 11,334
     - 9,379
     - 1,639
   * - window aligner
     - 4,500
     - 19,091
     - 19,081
     - 1,716
   * - luma lanes (two)
     - 10,400
     - 11,357
     - 11,363
     - 722
   * - chroma lanes (two)
     - 3,400
     - 2,806
     - 2,814
     - 238
   * - output buffer
     - 500
     - 309
     - 312
     - 130
   * - wrappers and top
     - 900
     - 594
     - 570
     - 307
   * - total
     - 27,700
     - 47,354
     - 45,394
     - 5,153

The first synthesis ran on the RTL of commit 8fc903b. Since then the
generator has lost 1,955 cells, mainly because 21 clock gates replaced most of
its enable multiplexers, and no other unit has moved by more than 24 cells.

The choice of texture or residual per enhancement macroblock (32179e9) adds
the kind unit, ``ilu_macroblock_kind``, to the generator. It has 2,782 cells
without ABC's buffers (38,589 um2 with them), and 336 of them are flops: the
column and row walkers and the column start (41 bits each), the column and
row spans (32 bits each), the registered macroblocks of the points, the
60-bit capture and the 60-bit active vector. The mode map still keeps no
mode words in flops, because the kind pass reads them from the map.

The window aligner is more than four times its estimate because it keeps the
windows in flops (five luma rows of 12 samples and three chroma rows of six Cb
and Cr pairs, 864 flops), carries the tap descriptors of each lane through
three stages, and builds every 9-bit tap of a lane through a 5:1 row select, a
12:1 column multiplexer and two 4:1 substitution multiplexers. The generator
is more than twice its estimate because it holds 1,639 flops and the adders,
comparators and selects that update them. They are the copy of the registers,
nine 28-bit quotients and four 41-bit row-end rewinds from setup, a 41-bit
serial multiply-accumulate, split horizontal accumulators for each luma lane
and chroma component, the row engine, and the front stages that carry each
lane's positions and tap columns. The divider and the tap decisions take only
about 650 cells of it. The register file decodes eight words and stores only
103 configuration bits, a 16-bit done counter and the toggles (125 flops). The
AXI4-Lite endpoint passes one transfer at a time to the local bus, with one
32-bit data register in each direction and an 8-bit address register for
writes and one for reads. The mode map keeps no mode words in flops, only a
16-bit holding register and its column and row counters, because the words are
stored in its SRAM. The output buffer is two 54-bit entries and an 18-bit half
word behind clock gates, with one 54-bit select. The wrappers and top are
mostly the 304 capture flops of the nine macros, which sit behind clock gates
and need no enable multiplexers.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_luma_buf[0..4]``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - base luma row ``m`` in buffer ``m mod 5``, word ``w`` at address ``w``
   * - ``u_chroma_buf[0..2]``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - base chroma row ``k`` in buffer ``k mod 3``, word ``w`` at address ``w``
   * - ``u_mode_map``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - mode word of macroblock row ``q``, column ``m`` at ``(q mod 4) * 64 + m``

A 960-sample row is 240 words. Bits 47:36 of a row word are written as zero.
The wrappers tie A_BM high, A_DLY high and the BIST pins low, and hold A_MEN
low in ``test_mode``. A_DOUT goes straight into a capture register in the
wrapper.

Pipeline
~~~~~~~~

Edge 0 is the ``clk`` edge at which the row buffers take a read address.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - read address taken by the macros
   * - 1
     - A_DOUT in the capture registers
   * - 2
     - window registers updated
   * - 3
     - taps extracted and substituted per lane
   * - 4, 5
     - horizontal pass (products, then sums)
   * - 6, 7
     - vertical pass, then rounding, clipping and kind select
   * - 8
     - output register

The latency of an output word counts from edge 0 of the read issued with it
(with two lanes, with its first part) to the edge at which the word enters the
output register. It is 8 cycles with four lanes and 9 with two, because the
second part follows one cycle later, within the bound of 10 that the
encoder's skid buffer allows. ``scripts/latency.sh`` measures it in
simulation, without backpressure and with the base stream starved in
mid-row. Near the right edge of a row the window stops moving, so the last
words of a row reuse window words read up to 17 cycles before they leave.
Those reads were already delivered with earlier words.

The pipeline moves on one registered signal, ``advance``, which the output
buffer computes from its fill and ``out_ready``. No port reaches a stage enable
in the same cycle. The row buffers read only in cycles in which ``advance`` is
high. When ``advance`` is low every stage holds and no buffer reads, so each
A_DOUT keeps the word of the last read and the capture registers take it at
the next advance. The window is therefore frozen without a replay. Each
stage's registers sit behind clock gates enabled by ``advance``.

The generator and the read address also wait for ``rows_ready``, a register
that is high only when every base row and mode word that the current output
row needs has been written. The capture and window registers and all later
stages move on ``advance`` alone and carry a valid bit, so words already read
always reach the output within the latency bound. A row buffer is released to
the writer only after the last read of it has been captured.

The window holds three words of each tap row. For output word ``n`` its first
word is::

    wb = clip(min(xRefL(4n) - 1, 2 * xRefC(2n)) >> 2, 0, W/4 - 3)

where ``xRefL`` and ``xRefC`` are the luma and chroma reference columns. All
luma taps of the word then lie in samples ``4wb`` to ``4wb + 11`` and all
chroma taps in chroma columns ``2wb`` to ``2wb + 5``, which the model checks
for every supported configuration. ``wb`` grows by 0 or 1 from word to word,
so one read per cycle keeps the window filled, and each output row starts with
two extra reads.

Read-address loop
~~~~~~~~~~~~~~~~~

The row-buffer read address advances in the same cycle as the lane position
accumulators. The generator computes one cycle ahead whether the next advance
moves the window, and keeps ``address + 1`` in registers. The path in the
cycle is then the front enable AND the registered flag, a 2:1 select and the
buffered wire to the address pins. The mode map's address is computed a
macroblock column ahead and is off this loop. Tap and kind selects are
registered per lane one stage ahead of extraction, so the shared flags fan
out through registers.

Streams
~~~~~~~

The writer takes a row only into a free buffer of its component, so no buffer
is read and written in the same cycle. A row is released as soon as the front
has issued, and the capture registers have taken, the last read of an output
row that uses it, and before the front waits for the next output row. A
release that waited for the next row to start would deadlock: with
``CHROMA_PHASE_Y_PLUS1`` 0 and ``REF_CHROMA_PHASE_Y_PLUS1`` 2 at 960x544 to
1446x820, the front would wait at output row 76 for luma row 52, queued behind
chroma row 26, whose buffer frees only when row 76 starts. Map slots are
released by the same rule.

With the stream order of the interface (chroma row ``k``, then luma rows
``2k`` and ``2k+1``) and this release rule, the model's stream check finds no
deadlock for any supported ratio, phase, field parity and crop. At ratio 2 with
the default phases, luma row ``m`` is first needed at output row ``2m - 3``
and its buffer is free from output row ``2m - 5``. Some configurations still
stall at row boundaries, mostly near ratio 1.5 with uncommon vertical phases,
because chroma row ``k`` comes before luma row ``2k`` in the stream and only
three chroma buffers exist.

.. list-table:: Stream check at one word per cycle (model)
   :header-rows: 1

   * - picture
     - stall at picture start (cycles)
     - later stalls (cycles)
     - words per cycle
   * - 1080p (960x544 to 1920x1088)
     - 721
     - 0
     - 0.994
   * - 720p (864x480 to 1296x720, output 1280x736)
     - 649
     - 110
     - 0.991
   * - 1080p, vertical chroma phases 0 and 2
     - 721
     - 269
     - 0.994
   * - 720p, vertical chroma phases 0 and 2
     - 649
     - 13,557
     - 0.938

The generator keeps the flags of two macroblock columns of four macroblock
rows in registers, and fetches each new column's four words ahead of use. That
takes four reads every 8 output words at ratio 2 and every 6 at ratio 1.5.
Reads have priority, and a mode word waits with ``mode_ready`` low when it
meets a read. A macroblock row's map slot is free once no tap of the current
output row can reach it. Every row ends at the same window, so the fetcher
stops one macroblock column after the column that holds the first tap of
that window, which the setup finds from the position of the row's last word.
The window is then covered whether or not it crosses into the next column,
and when it does not, one column is read that no tap uses. A crop narrower
than its base row is not held back by map reads of columns that it does not
use.

The kind of an enhancement macroblock needs the intra flags of up to two
base macroblock rows and two base macroblock columns, which the fetcher's
slots do not always hold. Two more multiply-accumulate steps of the setup
give the positions of point 1 of the first enhancement macroblock column and
row. A row walker holds the map rows of point rows 1 and 13 of a macroblock
row. The first output row of each macroblock row records them, its map need
covers point row 13 as well, and the walker then moves on by 16 output rows.
Once the decisions have taken a macroblock row's kinds, the fetcher reads
both point rows of the next macroblock row in every map column that a row
reaches, two reads a column, in cycles that its slot reads leave free, and
stores the AND of each column's two intra flags in a 60-bit capture. It
takes the first output row of that macroblock row only after this pass, so
the row's slot responses follow the pass's and the capture is complete when
the row's first word is decided. The capture then becomes the active vector
for the 16 rows of the macroblock row. Point row 1 lies at or below the top
luma tap of the macroblock row's first output row, and point row 13 at most
11 base rows below that tap, so both lie among the map row that the output
row before it releases and the three after it, and the map keeps them
through the pass. A column walker moves with the words entering the
decisions, one enhancement macroblock every four words, and gives the base
macroblock columns of point columns 1 and 13. Twelve output samples span at
most eight base samples, so the 16 points lie in at most two base columns
and two base rows, and the macroblock is I_BL when the active vector is set
at both columns. The pass takes two map reads a base macroblock column every
16 output rows, 120 reads at 1080p, and the bench sees no change in the row
spacing or the throughput.

Control, resets and clocks
--------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.142 ns
     - core, everything but the endpoint and the register file
   * - ``clk_ctrl``
     - 14.284 ns, ``clk`` divided by 2 by the chip's clock unit
     - AXI4-Lite endpoint and register file

Both clocks rise together at the ports. Transfers between the domains are
synchronous and timed at 7.142 ns, with no synchronizer. A ``clk_ctrl``
register sees only every other ``clk`` edge, so nothing crosses as a one-cycle
pulse. A start and an abort cross to the core as toggles, and the core answers
each with a toggle of its own. Picture done crosses back as a toggle. Busy and
error are levels read live from the core.

Each domain passes its own reset to the other as a registered level. While
either reset is active, the receiver of each toggle loads its stored copy from
the live toggle and raises no event. A reset of one domain alone therefore
never creates a start, an abort or a done count.

``rst_n`` is synchronized by ``ilu_reset_sync`` on assertion and release, so
no core register changes between ``clk`` edges, and the core registers reset
synchronously. ``s_axi_aresetn`` is synchronous to ``clk_ctrl``, as the
endpoint and register file expect. The shadow configuration in the generator
and the writer is reset only by ``rst_n``.

Floorplan
---------

The die is a rectangle of 1.5:1, wider east-west. Its size follows from the
synthesized netlist, so the floorplan stage measures the cells after ABC's
buffers are removed, every flop is replaced by its scan twin and every tied
pin has its own tie cell. Cells and macros must fill 52% of the core less the
keep-out. With die height ``h``, width ``1.5h``, core margins ``mx`` and
``my`` and a keep-out of side ``h/4``, that area is::

    (1.5h - 2mx)(h - 2my) - (h/4 - mx)(h/4 - my) = (cells + macros) / 0.52

The margins are whole sites and rows (``mx`` = 10.08 um, ``my`` = 11.34 um),
and the core is snapped to whole rows (3.78 um) and sites (0.48 um). With two
luma lanes the RTL of cebef18 gives 825,991 um2 of cells and 594,926 um2 of
macros at the floorplan stage. 52% then needs a die of 2092.32 um by
1394.82 um (2,918,410 um2), within the die goal of 2,960,000 um2, and that
outline is frozen (``DIE_HEIGHT``). Four lanes give a die of 2330.40 um by
1553.58 um (section *Four-lane derivative*).

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2092.32 um x 1394.82 um
   * - core
     - 2072.16 um x 1372.14 um
   * - keep-out (southwest, a quarter of the die height in whole rows)
     - 347.76 um square
   * - core less keep-out
     - 2,729,691 um2, 52.05% filled at the start
   * - row buffer (RM_IHPSG13_1P_256x48_c2_bm_bist)
     - 596.48 um x 118.78 um
   * - mode map (RM_IHPSG13_1P_256x16_c2_bm_bist)
     - 236.8 um x 118.78 um
   * - channels N and S
     - 100 um
   * - seam between rows 2 and 3
     - 20 um
   * - spine
     - 60 um
   * - west column (between the west core edge and the west macros)
     - 50 um
   * - macro halo (rows cut around every macro)
     - 10 um

The outline stays fixed with ``DIE_HEIGHT``, so an RTL change moves the
utilization, and ``scripts/check_floorplan.py`` holds it to 52% within half
a point. The floorplan stage prints the height that 52% would need.

Keep-out
~~~~~~~~

The keep-out square at the southwest corner of the die is reserved for the
chip's process and temperature monitor. It carries routing blockages on Metal1
to Metal5 and a placement blockage that reaches one row higher, so that no row
or rail touches its edge. It therefore takes no cells, rails or vias.
TopMetal1 straps may cross it.

Macros
~~~~~~

The eight row buffers form two columns of four against the north core edge,
50 um in from the west core edge, which leaves the keep-out 307 um below the
block. From the north,
row 1 is in R0 with its pins facing south, channel N follows, row 2 is in MX
facing north, row 3 in R0 faces row 2 across a 20 um seam, channel S
follows, and row 4 is in MX facing north. Every channel is therefore served
by four macros, whose pins all lie on one long edge. The seam is two halos
wide because the macros' Metal2 stubs end 25 nm from their north edges, and
two abutted rows break the Metal2 spacing rule (M2.b) along the whole seam.

.. list-table::
   :header-rows: 1

   * - row
     - west column
     - east column
     - orientation
   * - 1
     - ``g_luma[0]``
     - ``g_luma[4]``
     - R0
   * - 2
     - ``g_luma[1]``
     - ``g_chroma[0]``
     - MX
   * - 3
     - ``g_luma[2]``
     - ``g_chroma[1]``
     - R0
   * - 4
     - ``g_luma[3]``
     - ``g_chroma[2]``
     - MX

The mode map sits 20 um under row 4, centred on the spine, in R0 with its pins
facing south.

A channel holds the capture registers of its four macros (144 flops), their
address selects and the window registers of its rows (about 330 flops). At
scan-flop size and twice that area again for the selects and the write-data
and address buffers, that is about 60,000 um2, or 48 um of the 1253 um channel
length at full density. At the placement density of 60% it needs 80 um, and
the two halos take 20 um more, so each channel is 100 um wide. Global
placement later kept the window registers out of the channels (section
*Placement*), so a channel now holds only its macros' wrapper cells, about a
third of its rows. The released block keeps 100 um, because its layout is
frozen. The spine is
60 um wide, so 40 um of rows remain between the halos for the clock roots and
the nets that join the two channels.

The read address reaches every row buffer over the channels and the spine.
The farthest address pin (the west end of row 1) lies about 1000 um of wire
from the generator where the spine meets channel S, which is more than the
700 um that the budget allows.

The write data takes the other way in. Each sample bit is registered once
(``u_row_writer``'s ``write_data``) and drives the same ``A_DIN`` pin of all
eight row buffers, four in each channel. The sample pins face the 50 um
column of standard cells along the west edge, between the mouths of the two
channels, and the write registers stand in that column beside their pins. A
write-data net therefore runs about 180 um up and down the column to the west
mouth of each channel and then east along the channel, past the west
column's pins and on to the east column's. No write-data net crosses the
spine, and the repair buffers on it stand in the column and the channels,
which are open to them once global placement is done. The column holds
about 200 registers and buffers, under a quarter of its rows. The mode
registers (``u_map``'s ``sram_write_data``) stand in the same column below
row 4, level with the mode map's pins, and their nets run east under row 4
to the map.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``base_valid``, ``base_ready``, ``base_data``
     - west
     - centred between the mouths of channels N and S, 8.4 um apart
   * - ``mode_valid``, ``mode_ready``, ``mode_data``
     - west
     - centred on the mode map's pin edge, 8.4 um apart
   * - ``out_valid``, ``out_ready``, ``out_data``
     - east
     - centred, 8.4 um apart
   * - ``clk``, ``clk_ctrl``, ``rst_n``
     - north
     - first 20 um of the east region
   * - ``s_axi_*``
     - north
     - from one halo past the clocks to 85% of the east region
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - east 15% of the east region

The AXI4-Lite pins are spread evenly between the clock pins and the scan
pins.
Signal pins are on Metal3 (west and east) and Metal4 (north). Signals route
on Metal2 to Metal5.

Each register that a data port reaches through buffers and at most one gate
(200 registers) is set at the core edge beside its pin and held there during
global placement. Packed pins and free registers had crowded the port logic
into one spot or left it far from the pins, up to 2,986 um for a sample
register, with long clock leaves and late clocks at the ports. A held
register is moved only a few rows by legalization, so
``scripts/check_floorplan.py`` holds every port register to 60 um of its pin,
the column's width and one halo. The pins stand 20 tracks (8.4 um) apart on
the west and east edges, two rows a register, so that the registers and
their port buffers do not crowd a bin.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, vertical TopMetal1 straps (2.2 um wide, one pair
every 37.8 um), which are also the block's supply pins, and horizontal Metal5
straps (2 um wide at a 20.16 um pitch) over the macros and their halos. The
TopMetal1 pitch is set by the spine, whose 40 um of rows between the halos must
be crossed by a strap of each supply, since no other layer joins those rails. The Metal5
straps cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and join the TopMetal1 straps. In the core the rails join the
TopMetal1 straps directly, because Metal5 straps there would run parallel to
the rails and join none of them. Nothing is drawn on TopMetal2.

Placement
~~~~~~~~~

Global placement aims at a density of 50%, and detailed placement adds one
site of padding on each side of every cell. The placed design must stay under
70% in every bin of 10 rows square (37.8 um) that is at least half placeable,
so that the later change can add delay cells anywhere.

Each row buffer's own cells (address multiplexer, tie cells, capture gate and
capture registers) are set in the half of the channel that its pins face,
beside the pins that they connect to, and held there during global placement,
while the channels are blocked for every other cell. Without this, half of
one row buffer's capture registers were placed beyond the macro and window
logic filled the channels, so that nets ran around the macros.

The register file, the configuration copy and the divider that reads it
gather below the AXI4-Lite pins. With the wider divider and position setup
of the annex changes they filled five bins between the macro columns to
75.4%, so a strip two bins deep along the north core edge, from the row
buffers' east edge to the core's, is held to 55% during global placement
(``NORTH_EDGE_DENSITY``).

The outline of the per-macroblock kinds leaves a last column of bins only
half a bin wide along the east core edge. The output registers beside their
pins and the output buffer's registers filled seven of those bins to up to
77.5%, so a strip one bin wide along the east core edge is held to 35%
during global placement (``EAST_EDGE_DENSITY``).

Clock trees
~~~~~~~~~~~

Both trees are built by the project's own stage (``flow/clock_tree.tcl``)
from the placed registers, under one rule at every level: a clock net drives
at most eight loads, the kit's fanout limit. A domain is the set of
registers behind one clock gate, or a group of ungated registers. ``clk`` has
54 gated domains in the RTL (4,196 registers) and 738 ungated registers,
``clk_ctrl`` 219 ungated registers.

Domains by region
^^^^^^^^^^^^^^^^^

No domain spans more than 600 um of half-perimeter, the distance at which a
clock wire needs a repeater (``CTS_DOMAIN_SPAN``, the same as
``CTS_MAX_WIRE``). A gated domain whose registers spread further gets a copy
of its gate for each region of its registers (``flow/gate_clones.tcl``, on
the placed database, before the domains are built). The registers are cut
at the middle of the longer side of their bounding box, and each half again,
until every group fits in 600 um. The cut is by position, not by count, so
that registers that stand apart from the rest get a copy of their own
rather than widening a group. With a span of 1,200 um, halving by count
gave the position generator's record gate (93 registers over 1,747 um) 15
copies and the block 116 domain roots, where cutting by position gave 2 and
78. Each copy is an ``sg13g2_slgcp_1`` on the same
clock, enable and test-enable nets as the gate that it copies, and the
original cell stays as the copy of the group nearest to it. Copies are
named after the gate (``u_window/u_window_gate/u_cell_copy_3``). The
ungated registers of ``clk`` are cut into regions in the same way.

The span is the repeater step. Within 600 um a domain needs no repeater:
each buffer stands at the centre of its group, within 300 um of every load,
so every register is at most the gate, the gate's buffer and two or three
levels below the trunk. A register far from the clock pin is then reached
by repeaters on the trunk along the straight line, not through a gate at the
centre of its domain's span and back, which is what set the deepest path of
release 1.3 (the window domain: 864 registers from x = 15 um to 1,638 um
behind one gate at the centre, nine stages from the pin).

The span also meets the arrival that the release needs, a mean ``clk``
arrival of at most 2.0 ns at sign-off. Sign-off read 0.07 ns below the tree
stage's estimate in releases 1.2 and 1.3 (2.082 against 2.153 ns). On
release 1.3's placement the estimate at slow was 2.005 ns with a span of
1,200 um, 1.974 ns with 900 um, 1.923 ns with 750 um and 1.865 ns with
600 um (run record *Clock trees of release 1.4*). With 900 um about 0.1 ns
would be left at sign-off, and with 600 um about 0.2 ns, which also covers
a routed tree that comes out slower than the last one.

.. list-table:: Gate copies on release 1.3's placement
   :header-rows: 1

   * - gates
     - registers
     - span of the registers
     - copies
   * - ``u_window/u_window_gate``
     - 864
     - 2,569 um
     - 16
   * - 4 other window gates (stages 1 to 3, output)
     - 153 to 387
     - 1,979 to 2,105 um
     - 8 or 9 each
   * - 7 position generator gates
     - 36 to 153
     - 606 to 2,033 um
     - 2 to 9 each
   * - 8 lane gates (stages 4 to 6 of both luma lanes, stages 4 and 5 of
       the blue chroma lane)
     - 32 to 199
     - 602 to 1,769 um
     - 2 to 4 each
   * - 34 gates whose registers fit in 600 um
     - 8 to 128
     - up to 548 um
     - none

The 20 copied gates became 101 cells, so ``clk`` has 135 clock gates.

A copy is equivalent to the gate that it copies. Each computes the same
function of the same three nets: its latch is transparent while ``CLK`` is
low and holds ``GATE or SCE`` while it is high, and ``GCLK`` is ``CLK`` and
that latched value. Every copy therefore passes or blocks the same edges of
``clk`` as the one gate did, provided the enable meets the gate's setup and
hold at each copy's own clock arrival, which sign-off's timing checks at
every copy and ``make gate-enable`` reports. Sign-off's equivalence check
compares each register's clock, and passed on a tree database with the
copies (``signoff run ... --only equiv``, 6 of 6 items). The connection that
the argument rests on is checked by ``make gate-enable`` below. LVS and the
hand-off netlist take the copies as cells like any other.

Scan needs the same test enable at every copy, so that shift passes every
clock edge to all registers of the domain. The copies share the gate's
``SCE`` net, and ``scan_en`` reaches them through the buffers that repair
adds for the fanout limit. The chains are stitched by placement before the
tree and do not change; a chain that runs from a register under one copy to
one under another crosses two clock paths of the same clock, as any chain
between domains does, and its hold in shift is timed in sign-off's ``shift``
mode and simulated on the final netlist (``scripts/scan_shift.sh``).

Registers under different copies of one gate exchange data as registers
under different gates always did: the balancing below pads each copy to the
latest, and hold between them is timed at the fast corner and repaired with
the rest.

Enable timing at the copies
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each copy's clock arrives at the trunk's level, earlier than the registers
that launch its enable by the copy, its buffer and the domain's levels
(about 0.5 ns at slow on the tree estimate), as the one gate's did. The enable and test-enable
nets now reach several copies across the die, so they exceed the fanout
limit and are buffered by the repair after the tree, which also repairs the
clock-gating setup at each copy as at any endpoint.
Sign-off times the clock-gating setup and hold at every copy's ``GATE``
in both modes and at every corner, and holds ``SCE`` constant in both
(``scan_en`` is 0 in ``func`` and 1 in ``shift``). ``scripts/gate_enable.tcl``
(``make gate-enable``, part of ``make signoff`` on both levels) traces every
copy's ``GATE`` and ``SCE`` back through buffers and delay cells and fails
unless all copies of a gate reach the same sources as the gate. It also
gives sign-off's slack at every gate's enables by gate, mode and corner, and
fails if sign-off's report has no setup or hold row for some gate's
``GATE``.

Levels, trunk and repeaters
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree of each domain is built from its registers up. The registers are
cut into groups of at most eight by halving the set along the longer side of
its bounding box, and a group whose registers spread over more than 250 um
of half-perimeter is halved again, so that no register hangs on a long leaf
wire. A leaf buffer is placed at the centre of each group's bounding box.
The leaf buffers are grouped again in the same way, without the spread
limit, until eight or fewer remain, and these are driven by the domain's
root. The gate is a cell of unit drive, so it drives one buffer beside it,
which drives the domain's top level, and the gate is placed at that buffer.
A capture gate's input gets a buffer of its own, which also drives the
SRAM's clock buffer, so that the macro is clocked ahead of its capture
registers by the gate's delay. Where the centre of a group falls on a
macro or on the southwest keep-out, its buffer goes to the nearest point
beyond the edge and the halo that lies in the core; taking the load nearest
the centre put one domain's root at the west
edge of the die, 660 um from the middle of its loads.

The trunk of ``clk`` groups the domain roots by region in the same way: a
group of more than eight roots or wider than 600 um is cut at the middle of
its longer side. A trunk buffer at the centre of each group then stands
within 300 um of its roots, and no root's path runs past it and back. (The
trunk of release 1.3 grouped the roots by count, and its deepest unpadded
path ran from the pin about 1,500 um to a trunk buffer at x = 294 um and
650 um back east to a capture gate.) Buffers beside the ``clk`` pin drive
the trunk, three trunk buffers each, but at most eight pin buffers, since
the port has the fanout limit too. On release 1.3's placement the trunk has
31 buffers, so eight pin buffers drive three or four each. ``clk_ctrl`` has one pin buffer over its two levels.

A load that lies more than 600 um from its driver gets a chain of
repeaters, evenly spaced, with as few as keep each step within 600 um,
since wire alone gives about 0.15 ns of slew at 600 um. A nearer load of the
same net gets none. (Halving the wire until each half fitted, as release 1.3
did, put up to seven repeaters on a 2,600 um path where four serve.)

Each buffer is then sized to its load. It becomes the smallest of
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose slew at its loads on
placement estimates at the slow corner stays under 0.14 ns for a leaf and
0.08 ns for a buffer that drives buffers. The leaves are the most numerous
cells of the tree, so their target holds power down, while the few upper
buffers are sized for delay.

The tree is then balanced from the registers up on legal positions. At
every node (a buffer or a gate), each child whose registers arrive earlier
on average than those of the latest child gets a chain of ``sg13g2_buf_2``
at its input, one for each 0.1 ns, the delay of one such buffer at slow.
The pin buffers of a clock are padded the same way at the end. The
``clk_ctrl`` tree then gets a chain of buffers at its root. The chain stops
when, on placement estimates, the mean ``clk_ctrl`` arrival at the registers
that transfer between the domains is ``CTS_CTRL_LEAD`` (0.3 ns) ahead of
``clk``, within half a buffer. The lead is kept because ``clk_ctrl`` came out
later than estimated on routed wires, and the first repair on routed wires
can only add buffers to the chain, which it does from the extracted offset.

The clock pins stand on the north edge at the west end of the east region,
near the registers' centre of mass (x = 1,363 um), rather than above the
spine. They take 4 um there, which leaves the AXI4-Lite pins a pitch of 12
tracks.

Each idea was judged on the tree database by ``make tree-report``, which
gives the arrival and slew at every register and tree input per corner, the
deepest unpadded path, the buffers by size, the delay buffers and clock
gates, and the power at typical with the workload's activity, also by
buffer size (run records *Clock trees of release 1.2* and *Clock trees of
release 1.4*).

Timing repair and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold are repaired after the tree, slew and setup again on
global-route wires, and everything in three more rounds on the extracted
wires of the detailed route. After the setup repair of the first two, every
run of four or more buffers that each drive one buffer within 50 um is
removed, because such a chain buffers nothing: setup repair on global routes
once strung 25 in a row on a position generator path (2.9 ns), which the
rounds, which keep every buffer, could no longer take out. Placement and global-route wire models carry
the same capacitance scale per corner as the extraction below. Setup repair
after the tree keeps 0.2 ns of margin, because the first routed run lost
0.23 ns between placement estimates and global routes, and repair on global
routes and on extracted wires keeps 0.1 ns, with 30% slew and 10%
capacitance margin on extracted wires.

Each round on extracted wires legalizes the changed cells, reroutes only the
nets whose pins changed or moved, repairs antennas on the final wires and
fills the rows again. The first round times the nets that it changes on
global routes, which go around the macros. The second and third time them on
placement estimates, because the first round's legalization leaves some
saved routes off their pins, and each repairs what the reroutes of the round
before left (49, 18 and 0 misses at the start of the three rounds). The
rounds also give an SRAM output over its capacitance limit a buffer at the
pin, give registers more than 400 um from their clock leaf buffer a buffer
of their own (a 600 um leaf adds about 140 ps of slew at typical), one for
each group of such registers within 300 um of the group's centre, so that
registers on opposite sides of the leaf buffer do not share one, and give
a transfer register that is ahead of all its partners in the other clock,
by more than 0.1 ns at its worst pair, a clock buffer of its own where the
buffer's delay (0.18 ns at slow) brings that pair closer. Extraction uses the kit's
rules, with the slow corner's wire capacitance 12% over nominal and the fast
corner's 12% under, as the sign-off reads them.

Every round reads the extraction of the round before, and a net whose pins
changed since that extraction (a new clock buffer's net, a buffered SRAM
output) is estimated on placement beside the extracted wires of the rest,
since reading a SPEF drops every parasitic that a corner held. The rounds
keep every buffer that is in (``-skip_buffer_removal``): removing one
merges the saved routes of two nets, and with the gate copies a round
stopped where a route did not reach the removed buffer's pin (``GRT-0703``).

The flow's constraints (``flow/repair.sdc``) free ``scan_en`` and
``test_mode``, so that the shift paths get hold repair with the functional
ones. Once the tree is built, they time no setup from those two ports. Both
are constant in every sign-off mode, so no sign-off check times a path from
them, and against the gate copies, which the tree clocks early, ``test_mode``
to a copy's ``SCE`` read -1.54 ns in route repair and drew chains of
buffers. Placement still times them, which leaves its result as in release
1.3.

A last stage repairs setup on the third round's extracted wires by resizing
and pin swaps alone, with 0.3 ns of margin, then repairs hold, which can
insert delay buffers, and reroutes the few nets that these steps move. With the release 1.2 tree, each round lost about 0.2 ns on the
nets that it rerouted, and the third round left the block 0.106 ns short at
sign-off (estimated +0.092 ns).

Every round repairs slew before its reroute, and the antenna diodes that the
reroute adds can load a net again: in the first release build of the
per-macroblock kinds, the second and third rounds left 15 pins at up to
1.41 ns against 1.2 ns at slow, on a four-load net into the luma row
buffers' wrappers and on one window net, besides an SRAM write enable over
its own limit. The transition stage of the outdoor change (below,
``eco/slew_repair.tcl``) therefore ends the routing of every level
(``5_9_slew_repair``), with the flow's own constraints and their limit of
1.2 ns, read from ``flow/func.sdc``. It works on the last stage's
extraction and fails the build if a pin is still over its limit on its last
extraction. The nets that a pass mends on their routed wires are held while
its last ``repair_design`` works on placement estimates, which had split
the resized driver's net again with a ``sg13g2_buf_1`` (1.60 ns once
routed). Timing counts an antenna diode as a load, where sign-off counts it
as capacitance only, so the stage's check counts a fanout miss only where
the loads other than diodes are over the limit (four loads and seven
diodes on that net).

Outdoor change
~~~~~~~~~~~~~~

The outdoor revision tightens the transition limit from 1.2 to 0.8 ns and
the hold uncertainty from 40 to 60 ps (``eco/func.sdc.patch``). It may only
add buffers and delay cells and change sizes, on at most 4% of the
instances. Two rounds repair it on the base's routed database and then on
their own extraction (``eco/eco.tcl``). Each round runs ``repair_design``
with 10% slew and capacitance margin, setup repair, hold repair with 50 ps
to spare, delay cells in front of the endpoints that hold repair leaves,
and ``repair_design`` again on the nets that hold repair changed. It then
reroutes only the nets whose pins changed. Each round writes the step that
made or resized every instance to ``<stage>.made``.

The rounds time the nets that they change on placement estimates, which run
straight across the SRAMs. The worst nets after them were routed 2.2 to
4.6 times their pin span around the macros, mostly from
``sg13g2_dlygate4sd3_1`` cells that hold repair had just put in, and read
0.24 to 0.39 ns estimated against 0.77 to 0.91 ns extracted (run record
*Releases*, section *Release 1.3*). A timing of the changed nets on global
routes, which follow the detours, stopped on saved routes that miss moved
pins (``RSZ-0074``).

A last stage therefore works on extracted wires only
(``eco/slew_repair.tcl``). Every pin over the limit less a margin of 5%
(0.76 ns, and 0.565 ns at the SRAM inputs, whose own limit is 0.5952 ns at
slow) has its driver stepped up one size at a time, each size judged on the
routed wire, since a resize keeps the net's extraction. Where no size
reaches the target, as for a delay cell, a register at its largest size or
an SRAM, a ``sg13g2_buf_8`` goes in beside the driver and takes the whole
wire, because the wire, not the far end, is what a weak driver cannot
carry. A driver that an earlier pass put in is not resized again: its net
is buffered halfway along its routed path where that path is over twice
as long as the pins are apart, since the wire's own resistance then sets
the slew (a net from a repeater in a row-buffer channel ran 2.5 mm to a
load 600 um away, and read 0.80, 0.84 and 0.88 ns after three passes of
buffers beside its driver). The stage then repairs any hold that this broke with no margin,
reroutes the changed nets, and extracts again. It repeats until no pin is
over the target, at most three times, and ``make eco`` fails with the list
of pins if any pin is over its limit on the last extraction.

The margin is 5% because the project's extraction gave the same figure as
sign-off's to 0.1 ps on the two pins that failed release 1.2, so it only
has to cover the nets that the last pass reroutes, which keep their pins and
their route. Three passes are enough for a change of a few nets each
(8 pins on 3 nets before the first pass in the trial), and each pass takes
about 10 minutes.

Test
----

The modes are ``func`` and ``shift``. Every register is scanned, in eight
chains of one clock each, stitched by placement. ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]`` are ports of the RTL, with the outputs
tied low until insertion. In ``shift`` both clocks run at 40 ns from their
ports. ``test_mode`` opens every clock gate through its test enable and
bypasses the reset synchronizer. No chain ends on the reset synchronizer's
first stage.

Four-lane derivative
--------------------

The derivative ``riverain_ilu_lanes4`` is the same RTL built with four luma
lanes, for the full rate of four luma and two chroma samples per cycle. Its
design description (``designs/riverain_ilu_lanes4.json``) sets the define
``ILU_LUMA_LANES`` to 4, which gives the top's ``LUMA_LANES`` its default,
so sign-off's simulations, the flow's synthesis and the bench all see four
lanes, and ``CAPABILITY.LUMA_LANES`` reads 4. Ports, clocks, modes, macros,
port budgets and the sign-off limits are those of the released block, apart
from the die goal and the cell ceiling. The derivative has no outdoor
revision.

Throughput
~~~~~~~~~~

Each output word takes one cycle, and each output row starts with two extra
reads, so a row of ``n`` words takes ``n + 2`` cycles once its base rows and
mode words are written. A 1080p enhancement picture (480 words a row) then
takes about 520,000 cycles plus row refills, 3.7 ms at 140 MHz.

The generator needs about 24 cycles to prepare a row. With two lanes a row
of 16 words or more takes 34 cycles or more, which hides that time. With
four lanes it does not, so the head starts each row from a record of its
own, loaded when the row starts, and the row engine prepares the next row
while this one issues. The mode-map fetcher frees the map rows of the
previous row as soon as it takes a row, and begins the next macroblock column
in the last request of the current one, so one row's four macroblock rows of
mode words arrive within the row time. The fetcher takes the next row only
after it has issued every map read of the current one, and it then frees the
map rows that the next row no longer needs without waiting for the reads in
flight, because the single map port serves those reads before any later
write. The head reads mode flags from the fetcher's slots, never from the
map itself. The first read of a row waits in the generator's stage 4, ahead
of the read address, until ``rows_ready``, so no read of the row reaches a
row buffer before its rows are written, and the latency from a read is not
affected. These changes exist only with four lanes.

Rows of 16 words or more then take exactly ``n + 2`` cycles, which the bench
checks. Shorter rows can take up to the 24 cycles of preparation.

Floorplan
~~~~~~~~~

The rules of the released block apply: a 1.5:1 rectangle at 52% starting
utilization, the keep-out a quarter of the height at the southwest corner,
and the pins on their edges. With the RTL of 32179e9 the floorplan stage
measures 1,168,053 um2 of cells and 594,926 um2 of macros, which need a die
height of 1552.74 um at 52%. Snapped to whole rows that is the outline
below, which stays fixed from then on (``DIE_HEIGHT``), so later RTL changes
move the utilization instead.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2330.40 um x 1553.58 um
   * - core
     - 2310.24 um x 1530.90 um
   * - keep-out (southwest, a quarter of the die height in whole rows)
     - 389.34 um square
   * - channels N and S
     - 60 um
   * - spine, west column, seam, halo
     - 60, 50, 20 and 10 um, as the released block

The macros stand as in the released block, in two columns of four against
the north core edge, with the mode map under the spine. The logic of the
extra lanes goes east and south of them, where the die has grown. The east
region is 997 um wide, against 748 um in the released block.

A channel holds the cells of its row buffers' wrappers, which are set in the
half channel that their pins face during global placement (271 cells and
4,028 um2 for each row buffer). That is a third of a 20 um half channel, so
the channels are 60 um wide, and the 80 um that they give up go to the
logic. The released block keeps the 100 um channels of its first
floorplan.

In the first four-lane placement, with 100 um channels, 15 bins of 37.8 um
were over 70%, the worst at 77.9%, all where the window meets the generator
and the lanes. The half channels are blocked for every other cell during
global placement, so with four lanes the free cells saw a uniform density of
52%, above the 50% that the released block's placer aims at. The fanout repair of the window's
taps, which reach four lanes, then added 13.7% of cell area against 11.3%,
and the placer's target rose to 0.590 against 0.554. The narrower channels
lower the target to 0.572 and leave two bins over 70%, at the south edge of
the macros. Cells that load the capture registers in the blocked channels
are pressed against the macros' halo there, so during global placement a
strip of one bin outside the south and east edges of the row buffers is held
to 50% (``MACRO_EDGE_DENSITY``). On the frozen RTL that left two bins at
70.6% and 71.5%, and on the RTL with the row-gap change six bins, the worst
at 75.3%, east of the block's south-east corner. The placer stops at 10%
overflow by default, so a tenth of the cell area may stay in bins above its
target. The derivative stops it at 7% (``PLACE_OVERFLOW``), below which the
placer's wire length climbs steeply (+1.2% at 7%, +7.3% at 6%, +59% at 5%).
That left no bin over 70% at 4 threads (69.0%), and one at 70.1% with the
final RTL at the level's 7 threads. The run record *Four-lane derivative*
gives each placement.

The 52% outline of the per-macroblock kinds has a core 40.5 bins high, so
the last row of bins along the north edge is half a bin. The register file
and endpoint below the AXI4-Lite pins filled 15 of those bins to up to
82.3%, so the north strip east of the row buffers, two bins deep, is held to
40% during global placement (``NORTH_EDGE_DENSITY``).

Timing
~~~~~~

At placement, with scan flops and clock gates in, ideal clocks and OCV, the
worst setup path of four lanes reads -1.122 ns, from the window's stage 3
row registers to its tap registers through unrepaired buffer chains. The
released block reads -1.425 ns at the same point with the same flow, on a
luma lane's vertical sum, and signs off at +0.102 ns. Four lanes are
therefore judged after the clock tree and repair (``4_2_repair``), where the
first four-lane run read -0.169 ns against +0.101 ns for the released block.
No RTL change was made for timing. The routed stages of the released block
close the rest, with three additions at four lanes. Repair on global routes
keeps every buffer, because a buffer removal there stopped the router on an
edge usage that wrapped below zero (``GRT-0228``). The reroutes of the
repair stages pass global-route overflow to the detailed router, which
routed the 1,297 nets of the setup repair's resizing to no violation. A
second setup repair by resizing (``5_8_setup_repair``) works on the first
one's extraction, because the first one's estimate of the nets that it
resizes left one endpoint 2.4 ps short at sign-off.
The read-address loop keeps 5.18 ns at placement and 4.53 ns after repair,
and the row-buffer read 1.04 ns and 1.33 ns. The narrower channels make the
macro block 80 um shorter, so the address pins lie no farther apart than in
the released block, and the loop does not bind at four lanes.

Static IR drop is judged by sign-off as for the released block, with the
grid fed at every TopMetal1 strap. On the same grid rules the derivative's
higher power density and longer straps give about 1.8 times the released
block's 0.11%, which is still far under 2%.

Clock trees
~~~~~~~~~~~

The tree stage is the released block's, with its gate copies by region. With
four lanes the registers spread wider, and the stage builds 140 clock gates
in all, against 135. The window's gate has 14 copies and its output gate 10. The
stage's estimate of the mean ``clk`` arrival at slow was 1.986 ns in the
first run, which reads about 0.12 ns high against extracted wires.
