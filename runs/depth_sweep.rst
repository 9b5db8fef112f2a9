Delay-line depth
================

The delay line is the one unit whose size is a choice, so we synthesized the chip at the ends and
the middle of its allowed range with the flow's synthesis settings (ORFS, ABC area script, slow
corner) and counted standard cells from ``synth_stat.txt``, pads and macros left out.

.. list-table::
   :header-rows: 1

   * - ``DELAY_DEPTH``
     - Standard cells
     - Logic cells (no buffers, no ties)
     - Flip-flops
   * - 16
     - 18,366
     - 16,693
     - 3,718
   * - 32
     - 20,662
     - 18,761
     - 4,568
   * - 48
     - 23,285
     - 21,215
     - 5,418

Each 16 entries add about 2,500 cells and 850 flip-flops. Even the deepest line stays under the
30,000 estimate, so ``DELAY_DEPTH`` is 48, which comes nearest to it and also gives the longest
round trip (``L`` up to 47). No logic was added to reach the estimate.
