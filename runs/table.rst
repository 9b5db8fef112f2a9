Runs
====

Mutant runs are recorded in `Mutants <mutants.rst>`_.

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty, from
estimated placement parasitics. Clocks are ideal before the tree. Overflow and DRC count wait for
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / capture (ns)
     - TNS func / capture (ns)
     - Hold func / capture (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - S16, S32, S48
     - d9226a5
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,366 / 20,662 / 23,285 cells
     - `Delay-line depth <depth_sweep.rst>`_
   * - P1 (depth 32)
     - d9226a5
     - detailed placement
     - -2.32 / -2.32
     - -18.4 / -92.3
     - -0.63 / +0.23
     - 
     - 
     - 49.7% utilization
     - `First placement <p1_first_placement.rst>`_
   * - P2 (depth 48)
     - uncommitted, on the way to f8f9217
     - detailed placement
     - -1.46 / -1.46
     - -13.5 / -181.9
     - -0.61 / +0.23
     - 
     - 
     - 51.3%
     - `Repair in both modes <p3_repair.rst>`_
   * - P3 (depth 48)
     - f8f9217
     - detailed placement
     - -0.05 / -0.21
     - -0.05 / -6.73
     - -0.61 / -0.41
     - 
     - 
     - 51.3%, 25,206 cells
     - `Repair in both modes <p3_repair.rst>`_
