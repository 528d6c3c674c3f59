Resampling against the H.264 SVC annex
=====================================

The block's resampling rules were read against the annex's processes for
residual samples, for reference sample locations and for interlaced
reference layers, with the SVC reference software (JSVM, ``DownConvert`` and
``ReconstructionBypass``) as the worked form of the annex. The model, the
testbench's model, the cases and the RTL had all followed the plan, so every
comparison passed while four rules departed from the annex, and a STATUS
read could contradict itself. This record gives what each check found and
what changed.

Residual samples at transform-block edges
-----------------------------------------

The plan replaced every residual tap outside the reference tap's transform
block by a tap inside it, whatever the phase. The annex interpolates across
the pair of taps only when both lie in one transform block and otherwise
takes the nearer one, row by row and then down the kept column. It also
reads the residual of an intra macroblock as 0, where the block stores
texture. On the picture with luma 40 in columns 0 to 7 and -40 beyond
(32x32 to 64x64, all inter), luma ``x`` = 16 of row 0 has ``xRef16`` 124:

.. list-table::
   :header-rows: 1

   * - sample
     - old rule
     - annex and new rule
   * - luma ``x`` = 16, row 0
     - 40
     - -40
   * - Cb of the same word
     - 20
     - -20
   * - words that differ
     - 64 of 1024
     - 0

The new rule keeps the single filter formula. A row step and a column step
choose the source of each centre tap, and a source in an intra macroblock
reads as 0. The model matched a separate implementation of the annex's rule
on 15,399,709 residual samples of 1,206 random pictures (frame and field,
mixed intra, 4x4 and 8x8 macroblocks, odd ratios and offsets), and the
three faults planted in copies of the model (no intra zeroing, ``py > 8``,
the column step judged in row ``a``) were each caught. The decision modules
now need the row phase and the lower row's transform flag, and the window
forces zeroed taps after substitution.

Positions above level 3
-----------------------

The plan fixed the shift of the positions at 16, which the annex uses only
up to level 3. At 960x544 to 1446x820 with the level's shift of 21, luma
``x`` = 116 of row 0 has ``xRef16`` 1230 where shift 16 gave 1229, and 96 of
the 1,446 luma columns, 38 of the 820 luma rows and 24 chroma columns move.
At exactly 1.5 and 2 both shifts give the same positions. ``CONFIG`` bit 3,
``LEVEL_ABOVE_3``, now selects the annex's shift. The generator divides at
the configuration's shift and aligns every quantity to shift 28, so that the
phase always sits in bits 27:24 of its accumulators:

.. list-table::
   :header-rows: 1

   * - quantity
     - before
     - after
   * - divider dividend, quotient, steps
     - 26, 16, 16
     - 38, 28, 28
   * - scale and offset registers (eight)
     - 16 bits
     - 28 bits
   * - accumulators and rewinds
     - 29 bits (16 + 13)
     - 41 bits (16 + 25)
   * - setup cycles a picture, two lanes and four lanes
     - 415, 473
     - 569, 627, with the two steps of the fetch limit below

The RTL's positions matched the plan's formulas for every column and row of
20 configurations (widths 16 to 960, both fields, every chroma phase, the
bit set and clear).

Picture structures
------------------

The plan resampled frame pictures with field macroblock pairs as
progressive frames. The annex never does. It resamples an interlaced
reference frame one field at a time, and a progressive enhancement frame
over it takes the top field and fills its other rows by vertical
interpolation between resampled field rows. Those rows need storage that the
eight row buffers do not have (about 70 to 100 kbit, or 7 luma and 4 chroma
row buffers if the field rows are computed again for each output row). The
block now supports two structures, a progressive frame over a progressive
base frame and a field over the base field picture of the same parity, and
``CONFIG.REF_INTERLACED`` must equal ``FIELD``. The field flag of the mode
words is stored and not used, and the field-pair logic went out of the
generator.

Intra samples in non-intra macroblocks
--------------------------------------

The annex constructs every macroblock that is not intra from its intra
neighbours, by 8x8 quadrant, before the texture filter runs, with
``CONSTRAINED_INTRA`` clear as well as set. The block takes the stored
residual as texture when the flag is clear, and the reference macroblock's
nearest sample when it is set. A separate implementation of the annex's
construction reproduced the differences (84 of 1,024 words on the picture
with an inter macroblock among intra ones, 17 with ``CONSTRAINED_INTRA``
set). The sources that a texture output depends on reach three luma rows
below the tap rows and three above, so the window would read 10 luma and 6
chroma rows. With the rows above kept as about 9 kbit of edge samples, the
block would still need 8 luma and 5 chroma row buffers, where the
requirements fix five and three. This rule was not changed (design review,
rows 75 and 76).

STATUS at the end of a picture
------------------------------

``BUSY`` was read live from the core while ``DONE_COUNT`` took the done
toggle at the ``clk_ctrl`` edge that also captured the read data, so one read
per picture returned ``BUSY`` 0 with the old count. STATUS now returns the
count with a pending toggle included.

Rows of narrow crops
--------------------

The new level test drew a crop much narrower than its base row (144x64
scaled to 246x108, cropped to 64x96) and failed its row spacing check at
both lane counts::

    ERROR level: level_random_1: output row 1 started 58 clk cycles after row 0, expected 34

The same picture took as long with ``LEVEL_ABOVE_3`` clear (3,438 cycles in
both cases at two lanes). The map fetcher read the flags of every
macroblock column of the base row for each output row, whatever part of it
the row used, so a row took at least about 6 cycles a base macroblock column.
Every row ends at the same window, so two more setup steps compute the
position of the row's last word, and the fetcher and the head now stop at
the last macroblock column of that window. The frame form of the picture,
cropped to 64 columns, went from 6,221 to 4,284 cycles at two lanes and
from 65 to 45 cycles a row, and the bench's runs all pass.

Trial layout
------------

A clone of a9a58e6, before the fetch limit, was built with ``make signoff``
(build ``riverain-ilu-run16``) to see what the wider generator does to the
layout. Its bench was the one before the new tests, so sign-off's function,
power and IR checks failed on it and give no figure. The released block in
its frozen outline:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (0d7444c)
     - trial (a9a58e6)
   * - setup at slow, ``func``
     - +0.102 ns
     - +0.208 ns
   * - hold at slow, typical, fast
     - +0.131, +0.083, +0.037 ns
     - +0.127, +0.079, +0.031 ns
   * - logic cells (synthesis with buffers and ties)
     - 45,350 (50,211)
     - 47,055 (52,124)
   * - placed cells, cell area after routing
     - 60,995, 829,941 um2
     - 63,846, 871,556 um2
   * - starting utilization
     - 52.12%
     - 53.38%
   * - mean ``clk`` arrival at slow
     - 1.720 ns
     - 1.818 ns
   * - port registers from the mean arrival
     - 0.143 ns
     - 0.409 ns
   * - clock-pin slew at typical
     - 100.14 ps
     - 112.72 ps
   * - skew between ``clk`` and ``clk_ctrl``
     - 88 ps
     - 159 ps (``done_toggle`` to ``done_count[9]``)

DRC, LVS, antennas, equivalence, timing at every corner and mode, scan
(8 of 8 chains), four-state, latency (9 cycles), hold buffers (0.09%) and
the floorplan check passed. Three of the project's checks failed, besides
the function checks of the old bench:

- The skew between the clocks at the transfer registers, 0.159 ns against
  150 ps.
- The stale-parasitics report stopped on a clock pin that route repair had
  moved to a buffer of its own (``u_position/picture[40]``), which its log
  reader does not explain. Every warned net met its margin.
- The outdoor change left 15 pins over its repair target after its last
  stage (worst 0.854 ns on ``SCE`` pins of the window's stage 1 registers),
  so the outdoor revision was not built.

The port registers at 0.409 ns pass sign-off's 500 ps but not the release
target of 400 ps.

The run record *Releases*, section *Release 1.6*, traces each of these
misses and gives the changes that mended them.

The four-lane derivative in its frozen outline:

.. list-table::
   :header-rows: 1

   * - figure
     - 3babe30 build
     - trial (a9a58e6)
   * - setup at slow, ``func``
     - +0.133 ns
     - +0.089 ns
   * - hold at slow, typical, fast
     - +0.125, +0.072, +0.033 ns
     - +0.139, +0.079, +0.036 ns
   * - logic cells (synthesis with buffers and ties), placed cells
     - 70,757 (81,147), 95,256
     - 72,773 (83,119), 97,583
   * - starting utilization, worst bin
     - 52.27%, 70.1%
     - 53.59%, 70.7%
   * - mean ``clk`` arrival at slow
     - 1.787 ns
     - 1.804 ns
   * - port registers from the mean arrival
     - 0.285 ns
     - 0.200 ns
   * - skew between ``clk`` and ``clk_ctrl``
     - 0.176 ns
     - 0.118 ns
   * - clock-pin slew at typical
     - 100.86 ps
     - 101.81 ps

DRC, LVS, timing, the stale-parasitics report, hold buffers (0.04%) and the
four-state check, scan (8 of 8 chains), the clock-gate enable check and
latency (8 cycles) passed. The kit's stricter antenna deck was still
running on this level when these records were written, and its result is
not read here. Sign-off's electrical check found 4 pins over the
1.2 ns transition limit at slow, worst 1.23 ns on the row buffers' address
multiplexers (``g_chroma[0].u_chroma_buf/_33_`` and
``g_chroma[2].u_chroma_buf/_33_``).

Placement density of the released block
---------------------------------------

With the fetch limit the released block's starting utilization rose to
53.59% in its frozen outline, and the floorplan check of ``make ci`` failed
on five bins over 70%::

    FAIL  worst bin density 75.4% at (1748.9, 1296.5) um over 37.80 um bins, 5 bins over 70%

Those bins lay below the AXI4-Lite pins, filled by the register file
(20%), the divider (17%) and the divider's operand registers. A strip two
bins deep along the north edge, east of the row buffers, held to 55% during
global placement cleared them, but five bins of the window and lanes then
stood over 70% (76.6% at (1295.3, 238.1) um). Stopping the placer at 7%
overflow, as at four lanes, left no bin over 70%:

.. list-table::
   :header-rows: 1

   * - placement (8 threads)
     - worst bin
     - bins over 70%
   * - default flow
     - 75.4%
     - 5
   * - north strip at 55%
     - 76.6%
     - 5
   * - north strip and 7% overflow
     - 69.3%
     - 0

The worst bin now sits within a point of 70%, as it does at four lanes.
