Riverain-ILU integration notes
==============================

``riverain_ilu`` is a flat hardened block with its supply pins on TopMetal1.
TopMetal2 is left free for the chip. The hand-off views (GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF and SDC) are built by
``make views`` and named after the block.

Clocks
------

Deliver ``clk`` at 140 MHz and ``clk_ctrl`` at half that rate from the chip's
clock unit, so that ``clk_ctrl`` rises with every other rising edge of
``clk``. The two ports must not arrive more than 50 ps apart in either
direction. The block's own sign-off adds those 50 ps to the uncertainty
between the two clocks, and its Liberty view does not contain the transfers
between them, so chip timing cannot see a larger skew. Check the skew at the
two ports in the chip's clock tree report.

In scan shift both clocks run at 25 MHz from their ports.

Resets
------

``rst_n`` may be asserted asynchronously and must stay low for at least 8
``clk`` cycles. ``s_axi_aresetn`` is synchronous to ``clk_ctrl`` and must
stay low for at least 4 ``clk_ctrl`` cycles. *Riverain-ILU interface*,
section *Resets*, gives what each reset clears.

The streams carry no picture marker. The block counts base words, mode words
and output words from the sizes copied at start, so the base and mode read
agent and the encoder's input must be reset together with ``rst_n``.

Streams
-------

The read agent sends the base picture in the order of *Riverain-ILU
interface*, section *Base sample stream*, and the mode words in macroblock
raster order on their own port. The two streams are independent, so the
agent must not hold one back until the other is taken.

An aborted picture still delivers every output word. Words from the abort on
carry zero data, so the encoder can count words without knowing about the
abort.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``base_*``, ``mode_*``, ``out_*`` inputs
     - ``clk``
     - 3.2 ns
   * - ``base_*``, ``mode_*``, ``out_*`` outputs
     - ``clk``
     - 2.9 ns
   * - ``s_axi_*``
     - ``clk_ctrl``
     - 7.1 ns in and out
   * - scan ports
     - 40 ns shift clocks
     - 10 ns in and out

The budgets count from the mean clock arrival at the block's registers. Every
input reaches its first register through a few gates and every output leaves
from a register, with a buffer at every port. The block was timed with
``sg13g2_buf_4`` drivers and 20 fF loads.

Test
----

``test_mode`` high opens every clock gate, bypasses the reset synchronizer and
disables the SRAMs. ``scan_en`` selects shift. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, each on one clock.
