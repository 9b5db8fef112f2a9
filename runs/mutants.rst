Mutants (M1, M2, M3)
====================

``signoff run --only mutants`` on the RTL with the ten-run bench. The control-logic draw passes
(at least 14 of 20); the draw over all modules stays at 25 of 30, one short of the 85% bar.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench change
     - All modules
     - Survivors (all)
   * - M1
     - first passing bench
     - 25 of 30
     - 15, 18, 19, 25, 29
   * - M2
     - tables read back after the workload filled the map
     - 25 of 30
     - 15, 18, 19, 25, 29
   * - M3
     - three-element inner loop with count 5; table rewrites must leave the map alone
     - 25 of 30
     - 15, 18, 19, 25, 29

What the survivors change:

- 15 turns the FIFO's empty test into a test for eight words. An empty read still wraps the fill
  level to 15, which the overflow test flags one cycle later, so the error status and the
  suppressed compares look the same at the pins.
- 18 clocks the core reset synchronizer's first stage on the falling edge, so the core leaves
  reset half a cycle early. Nothing at the pins depends on that half cycle.
- 19 holds the descriptor table's clock gate open. The macro sees clock edges with its enables
  low, which only costs power.
- 25 clears bit 20 (a loop count bit) of the third loop-register copy. The new loop case replays a
  three-element loop with count 5 and still passes, so the copy appears not to be the one that
  feeds the sequencer there. It needs a closer look at the sequencer's replay.
- 29 makes the fail map answer every ring access. The owning unit answers first, the register
  file takes the first answer, and the map's own write enables stay decoded by address.

The row stands in the pending list with these reasons until a test catches one more.
