S13: scan enable timed in capture, decoded with test_mode, and distributed for its windows
========================================================================================

Release 1.0.2 held ``scan_en`` by case analysis in every sign-off mode, so its fall before the
capture edge and its rise after it were timed nowhere, and the SCE pins took the pad directly,
so ``scan_en`` acted in modes 00, 01 and 11 as well. We first rebuilt release 1.0.2 at commit
87c06f5 in a fresh clone (run B1, ``make gds JOBS=8``). Its final database has the released
hash, ``9a38ccdc…``, so release 1.0.2 still rebuilds exactly from a later commit that changes no
stage input. We then timed it in capture with ``scan_en`` free (``scripts/scan_enable_report.tcl``
with the flow's own extraction, scaled per corner as sign-off's):

.. code-block:: text

    SCE          5363    0.203 ...next_loop0_count[0]/SCE    -0.430 ...b_bitmap_address[7]/SCE   18 misses (slow)
    gate enable    92   -0.685 ...b3c3_gates19_u_grp_gate0    2.516                               67 misses (slow)
    other           3   -0.131 u_core.fail_flag/D              1.540                                1 miss  (slow)
    SCE          5363    3.188                               -0.380 ...b_bitmap_address[7]/SCE  261 misses (fast)
    SCE pins: earliest arrival 0.689 ns, latest register clock 1.335 ns, -0.646 ns apart (fast)

These are the figures of the review finding (68 setup misses, -0.685 ns; 18 and 261 hold misses,
-0.430 and -0.380 ns). The SCE tree was the one that placement's repair had built on a net of
5,363 pins, reaching them from 0.69 ns (fast) after the pad, and the gate enables hung deep in
it.

Design
------

The plan's section Scan enable derives the windows. The stitch stage now builds the whole
distribution: a ``sg13g2_buf_8`` beside the pad, a trunk to the clocking logic ending in a
receiver, one ``dont_touch`` delay cell and a driver for the RTL's decode, a NAND3B and inverter
decoding ``scan_en`` with ``test_mode`` = 10, and an H-tree from the core's centre to every SCE
pin. The clock stage drives each group's gate enables from a ``sg13g2_buf_8`` beside their
decode gate. Capture leaves ``scan_en`` free, every mode first takes the constants off the mode
pins, and the constraint reader stops a stage whose mode pins read otherwise.

Trials at the clock tree
------------------------

Each trial ran the stages from the stitch to the clock tree at eight threads and read the
scan-enable report on the placement estimate (hold margin 0.45 ns at the SCE pins).

.. list-table::
   :header-rows: 1

   * - Trial
     - What the report and logs showed
     - Change that followed
   * - 1: two delay cells at the pad, three more after the decode, a tree by bisection of
       ``sg13g2_buf_2``
     - Placement's capture repair removed all five delay cells (``UnbufferMove``) and showed
       -3.07 ns into the SCE pins: before the clock tree the register clocks are ideal.
     - Delay cells and root ``dont_touch``; placement leaves setup into the SCE pins to the
       repair after the clock tree.
   * - 2: as 1, held
     - Placement's repair put 14 ``sg13g2_buf_1`` in series on group 1's gate enable, which
       showed -1.00 ns against its ideal clock.
     - Placement leaves setup from ``scan_en`` to every endpoint to the repair after the clock
       tree.
   * - 3: as 2, to the clock tree
     - SCE arrival 8.7 to 11.6 ns after the pad at the slow corner (setup -4.8 ns). The root
       cells, placed at the pad's projection into the core, lay on bitmap 1, and the legalizer
       scattered them up to 400 um apart (the NAND3B drove 0.145 pF in 1.58 ns). The bisection
       tree, grown from the loads up, put up to 13 buffers between root and pin.
     - Root cells at the nearest point outside every macro and its halo, the decode beside the
       clocking logic, ``sg13g2_buf_8`` above the leaves.
   * - 4: as 3
     - ``RSZ-3006``: repair cannot buffer a long net in front of a ``dont_touch`` load.
     - The trunk ends in a receiver buffer, and only cells with local inputs are held.
   * - 5: as 4
     - SCE arrival 5.5 to 7.3 ns after the pad (setup -0.658 ns), 1.8 ns between near and far
       pins. Gate enables -3.08 ns: an ``sg13g2_o21ai_1`` drove its enable tree's 0.395 pF with
       a 5.8 ns slew.
     - An H-tree over the core; one trunk delay cell and none after the decode; a
       ``sg13g2_buf_8`` in front of each group's enable tree.
   * - 6: H-tree
     - SCE setup 0.064 ns: repair split the level-3 nodes' nets of up to 19 leaves with
       ``sg13g2_buf_1`` cells.
     - At most eight leaves to a net under a level-3 node.
   * - 7: as built in S13
     - Slow: SCE setup 0.624, hold 1.824; gate enables setup 0.502, hold 1.431. Fast: SCE hold
       0.632, gate enables hold 0.448, phase counter hold 0.017. Earliest SCE arrival 0.518 ns
       after the latest register clock at the fast corner.
     - None. The phase counter's 0.017 ns is below the hold repair's 0.05 ns target, which
       repair then met.

The same report fails on release 1.0.2's database at the clock tree (SCE tree -1.042 ns slow
and -0.724 ns fast after the latest clock), and the floorplan check fails on its placed database
(``FAIL chains: 5363 scan registers take SCE from elsewhere than a decode of scan_en and
test_mode``).

Routed
------

Run S13 built the tree of trial 6 through the final database at eight threads. The first
timing ECO found 2,227 SCE pins missing setup at the slow corner by up to 0.486 ns on the
extracted routes (the placement estimate had given +0.624 ns), and met them by sizing up 28
cells; the second found none. The final database with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints (capture)
     - Release 1.0.2 (B1): setup slow / hold slow / hold fast (ns)
     - S13: setup slow / hold slow / hold fast (ns)
   * - 5,363 SCE pins
     - 0.203 / -0.430 / -0.380
     - 0.381 / 1.634 / 0.550
   * - 92 gate enables
     - -0.685 / 2.516 / 0.764
     - 0.520 / 1.344 / 0.370
   * - phase counter and ``fail_flag`` register
     - -0.131 / 1.540 / 0.322
     - 0.710 / 0.570 / 0.077
   * - earliest SCE arrival after the latest register clock, fast
     - -0.646
     - 0.464

Two hold buffers lie on paths from ``scan_en``, ``hold_capture_51`` and ``hold_eco_fast_17``, in
front of the phase counter, as the plan expects. 32 cells between the decode and the SCE pins
are repair's wire buffers on the H-tree's long nets. The hold-buffer share is 1.53% with the 193
scan delay cells counted (0.51%). S13 has 31,455 cells against G9's 31,577.

Sign-off's timing group on S13's final database passed slack (66 items), clocks, corners,
parasitics, electrical, sdc and constrained, and failed ``exceptions``: the capture multicycle
paths to ``pat_data``, written from ``clk_core`` through the pads' ``c2p`` pins to ``clk_core``,
"match no path in any mode". Capture now times ``pat_data`` against ``clk_core`` alone, where it
carries the first scan-out bit, with the multicycle paths written to the ports, and the same
checks then passed on S13's database (commit f58967f).

Open
----

The placement estimate was 1.1 ns optimistic on the slowest SCE paths, so setup into the SCE
pins rests on the timing ECO's sizing. The tester's 40 ns cycle after capture is a rule of the
interface specification: the scan flush bench, which is zero-delay and locked, does not stretch
it, and nothing in the project checks the tester.
