Repair in both modes (P2, P3)
=============================

P2 added ``repair_timing`` in the flow's own mode, where ``test_mode`` and ``scan_en`` are free.
Repair then stopped on ``ring_sdo`` at -15.7 ns: with the clock muxes unresolved, the ring's
output register is also clocked by a group clock, and the core-to-ring crossing bound of 10 ns
met the 20 ns output delay. That path does not exist in any mode, so repair now runs with the
func constraints and then with the capture constraints. The sequencer path closed to -0.05 ns
in P2, while capture kept the reset fanout at -0.88 ns.

For P3 the placement reports also give ``pat_clk`` the rising delay of its own clock gate and pad
(0.33 + 4.37 ns, measured by ``report_dcalc`` on the database) as source latency, because the
tree does not exist yet. The output paths then close with margin. This is an estimate. The tree
will tap ``pat_clk`` at least 0.5 ns ahead of the output registers for output hold, which moves
that much from setup to hold.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func (ns)
     - TNS func (ns)
     - WNS capture (ns)
     - TNS capture (ns)
     - Worst path
   * - P2
     - -1.46
     - -13.5
     - -1.46
     - -181.9
     - ``fail_flag`` against ideal ``pat_clk``; capture ``rst_core_n`` fanout -0.88
   * - P3
     - -0.05
     - -0.05
     - -0.21
     - -6.73
     - sequencer ``data_index`` to ``ram_addr``; capture ``rst_core_n`` fanout

Both modes are now within 0.5 ns of the 10 ns period. Hold is -0.61 ns on the descriptor
table's data inputs, which need 0.94 ns of hold. It is left to hold repair after the tree, and
counts against the hold-buffer limit. An excerpt of the reports is in ``p3_place_excerpt.txt``.

The floorplan check on P3 passes. It was also run once on a copy of the database with bitmap 0
turned to R0, and failed as it should::

   FAIL macros: u_bitmap0 is R0, wanted MX
   FAIL macros: u_bitmap0 is not on the core's south edge
   FLOORPLAN FAIL: 2 rules broken

``signoff run --early`` on P3 (after the analog pads got their 10% derate) passes lock, sdc,
constrained and exceptions in all four modes. Not checked at this stage: clock trees, routing,
parasitics, IR drop, DRC and LVS.
