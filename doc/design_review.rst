Riverain-ILU design review
==========================

The plan was read by engineers who had no part in it and saw only the
requirements and the plan. Each finding below was worked through a concrete
case, the plan was changed, and the test or run named in the last column
shows the fix. Rows 1 to 9 come from the first review of the plan and rows 10
to 15 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 1080p, word 100 of luma row 2j+1 has its luma taps in base words 49
       and 50, but with chroma row j split into halves it carried chroma column
       580 from words 144 and 145, so chroma got the wrong words and flags.
     - high
     - Word n of row 2j carries chroma column 2n and word n of row 2j+1 column
       2n+1, so luma and chroma share one word address and one flag set.
     - bench ``test=modes`` (pictures ``ci_corners`` and ``residual_edges``,
       chroma checked in every word of both rows of a pair), model cases
       ``constrained_corners`` and ``residual_edges``
   * - 2
     - The map was read every cycle with priority, so the writes of macroblock
       rows 4 to 33 never got the port and later rows used row 0's flags.
     - high
     - The map is read only when a new macroblock column comes within reach,
       four words a column, and reads leave most cycles to writes.
     - bench ``test=modes`` (picture ``mb_rows``, eight macroblock rows with a
       different pattern in every row), model case ``mode_rows``
   * - 3
     - First 720p picture after idle: output row 1 read the buffer of base row
       2 while the writer was still filling it.
     - medium
     - A registered ``rows_ready`` holds the front until every row and mode
       word of the next output row is complete.
     - bench ``test=workload`` and ``test=ratio15`` (first picture after
       reset at full rate, ratio 2 and 1.5), ``test=stalls`` (input gaps and
       output stalls)
   * - 4
     - Holding the whole pipeline for a missing row held words already read
       and broke the 10-cycle read-to-output bound.
     - high
     - Only the generator and the read address wait for ``rows_ready``. The
       capture and window registers and later stages move on ``advance`` with
       valid bits.
     - bench ``test=stalls`` (random input gaps), latency measured by
       ``scripts/latency.sh``
   * - 5
     - ``clk_ctrl`` samples every other ``clk`` edge, so a one-cycle core pulse
       at an odd edge was lost and a two-cycle start was seen twice.
     - high
     - Start and abort cross as toggles, done as a toggle, busy and error as
       live levels, and ``rst_n`` is synchronized on assertion and release.
     - bench ``test=sequence`` (start, done and error at both ``clk``
       phases), ``test=reset_sweep`` (``rst_n`` in every cycle of a transfer
       between the clocks)
   * - 6
     - A control reset at row 300 of a cropped picture returned the
       configuration to reset values, and the rest of the picture used crop 0.
     - high
     - The configuration is copied at start into shadow registers that only
       ``rst_n`` resets.
     - bench ``test=control_reset`` (control reset alone in mid-picture, the
       picture checked to its end)
   * - 7
     - Constrained intra at a corner: taps in the diagonal macroblock, not
       intra, while both side neighbours were intra kept residual values when
       each axis was decided alone.
     - high
     - Every tap is judged by its own macroblock on the whole array, and the
       plan defines the replacement for every case, corners included.
     - bench ``test=modes`` (pictures ``ci_corners`` and ``ci_corners_15``,
       all four corner orientations), model case ``constrained_corners``
   * - 8
     - An abort at base row 200 left the old picture's words in the read agent,
       and the next start took them as its first rows.
     - medium
     - After an abort the writers discard words up to the counts latched at
       start, and the read agent must be reset with ``rst_n``.
     - bench ``test=sequence`` (``abort_a`` then ``after_abort``)
   * - 9
     - Budgeted from their arithmetic the units came to about 39,000 cells with
       four lanes, and the first floorplan had too little area for the scan
       flops.
     - medium
     - Unit budgets raised, die sized from the first synthesis at both lane
       counts, shared work between lanes allowed where the model shows it
       bit-exact.
     - run record *Synthesis at two and four luma lanes*
   * - 10
     - After a start and a finished picture, a reset of one domain alone
       returned one side of the start toggle to 0, so the other side saw a
       change and started a picture nobody asked for. A core reset alone could
       likewise count a false picture done.
     - high
     - Each domain passes its reset to the other as a registered level, and
       while either reset is active every toggle receiver copies the live
       toggle and raises no event.
     - bench ``test=core_reset``, ``test=control_reset`` and
       ``test=reset_sweep`` (each reset alone after a finished picture, done
       count and pending start checked)
   * - 11
     - An inter macroblock with the 8x8 flag and chroma columns 3 and 4 of 40
       and -40 gave 20 at position 3 + 4/16, because the 8x8 flag was applied
       to chroma, whose transform blocks are always 4x4. The correct value is
       40.
     - medium
     - The 8x8 flag selects the luma block size only. Chroma residual taps
       always stop at 4x4 chroma block edges.
     - model case ``chroma_residual_8x8`` with an explicit check, bench
       ``test=modes`` (picture ``residual_edges``)
   * - 12
     - With the capture and window registers in the front, a 300-cycle pause
       of the read agent at a row boundary froze the last read words for 300
       cycles, far past the 10-cycle bound.
     - high
     - ``rows_ready`` gates only the generator and new reads. Capture and
       window move on ``advance`` with valid bits, and a buffer is released
       only after its last read has been captured.
     - bench ``test=stalls``, latency measured by ``scripts/latency.sh``
   * - 13
     - Field macroblock pairs in macroblock rows 0 to 3: output rows 63 and 64
       use base rows 30 to 33, which lie in four macroblock rows, but only two
       rows of flags were kept.
     - high
     - Flags of two columns by four macroblock rows (two pairs) are kept, four
       words are fetched a column, each tap row's macroblock follows the pair's
       field flag and the row parity, and ``rows_ready`` waits for both rows of
       a pair.
     - bench ``test=modes`` (pictures ``field_pairs`` and
       ``field_pairs_15``), model case ``field_pairs``
   * - 14
     - An abort after 100,000 of 518,400 words sent no more words, so the
       encoder took the next picture's first words as the rest of the aborted
       one.
     - medium
     - An aborted picture delivers all of its words, with zero data from the
       abort on. The encoder's input must be reset with ``rst_n``, like the
       read agent.
     - bench ``test=sequence`` (``abort_a``: word count and zero data
       checked)
   * - 15
     - The block timed the two clock ports as coincident. A ``clk_ctrl`` that
       arrives 120 ps late breaks hold on a core-to-control path that signs off
       at zero slack.
     - medium
     - The integration notes bound the port skew to 50 ps, and the SDC adds it
       to the uncertainty between ``clk`` and ``clk_ctrl`` in both
       directions.
     - ``flow/func.sdc`` (0.26 ns setup and 0.09 ns hold uncertainty between
       the clocks), sign-off timing
