Synthesis at two and four luma lanes
====================================

The first synthesis of the complete RTL was run at both values of
``LUMA_LANES``, with the settings of ``flow/config.mk`` (slang front end,
hierarchical synthesis, ABC area script, typical library)::

    make synth LUMA_LANES=4 THREADS=4     # build/flow/lanes4
    make synth LUMA_LANES=2 THREADS=4     # build/flow/lanes2

The counts come from the hierarchical ``stat`` that synthesis writes
(``1_synth_stat.txt`` in each run folder), summed over the modules of each
unit. ABC's buffers are left out, because the floorplan stage removes them
(10,672 at four lanes, 5,203 at two) and repair buffers again for the layout.
Areas are standard-cell areas before scan replacement, without the nine macros
(594,926 um2).

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells, 4 lanes
     - area, 4 lanes (um2)
     - flops, 4 lanes
     - cells, 2 lanes
     - area, 2 lanes (um2)
     - flops, 2 lanes
   * - AXI4-Lite endpoint
     - 600
     - 242
     - 6,800
     - 96
     - 242
     - 6,800
     - 96
   * - register file
     - 1,900
     - 661
     - 10,400
     - 123
     - 661
     - 10,400
     - 123
   * - row-buffer writer
     - 900
     - 639
     - 10,300
     - 120
     - 631
     - 10,400
     - 120
   * - mode map
     - 600
     - 329
     - 5,500
     - 62
     - 329
     - 5,500
     - 62
   * - position and phase generator (with divider and tap decisions)
     - 4,000
     - 13,289
     - 193,400
     - 1,921
     - 11,334
     - 164,400
     - 1,631
   * - window aligner
     - 4,500
     - 31,067
     - 375,300
     - 2,359
     - 19,091
     - 237,000
     - 1,717
   * - luma lanes (all)
     - 5,200 each
     - 22,947
     - 271,400
     - 1,444
     - 11,357
     - 135,000
     - 722
   * - chroma lanes (both)
     - 3,400
     - 2,806
     - 34,800
     - 238
     - 2,806
     - 34,800
     - 238
   * - output buffer
     - 500
     - 290
     - 7,400
     - 111
     - 309
     - 7,700
     - 129
   * - wrappers and top
     - 900
     - 601
     - 18,200
     - 307
     - 594
     - 18,000
     - 307
   * - total
     - 38,000 (4 lanes), 28,000 (2 lanes)
     - 72,871
     - 932,200
     - 6,781
     - 47,354
     - 630,200
     - 5,145

Both counts lie far above the requirements' estimate of 32,000 cells. The
window aligner is seven times its budget and the generator three times, while
the lanes are close to theirs. At four lanes the count is under the ceiling of
the specification's limits (64,000 cells, with 1.5 times that allowed in the
synthesized netlist), but two lanes come nearer to 32,000, which is the rule
that the architecture gives for choosing the lane count. The choice is left
open here. The layout run that follows uses four lanes.

These counts are from the RTL as committed at 05:53. At four lanes, after
ABC's buffers are removed, 6,761 flops are replaced by scan flops and each
tied pin gets its own tie cell, the cells took 1,090,329 um2, and the die came
out at 2279.52 um by 1519.56 um, larger than the 1.98 mm by 1.32 mm that was
planned for four lanes. The RTL changes since then brought the cells after
scan to 1,070,287 um2 at four lanes and 735,973 um2 at two, which the
placement record uses.

Not run: synthesis at the slow library, and any timing of the synthesized
netlist on its own.
