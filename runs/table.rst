Runs
====

Mutant runs are recorded in `Mutants <mutants.rst>`_. ``signoff.csv`` holds the main figures
of run G17 (rows ``ovada``, release 1.0.4, and ``ovada_eco``, release 1.3.1), written by ``make signoff``
(``signoff run --record``), against which later runs are compared. The ECO runs route only the
touched nets with an incremental global route, whose overflow is not reported.

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty. Up to
P4 they come from estimated placement parasitics with ideal clocks; from F1 on they are the
sign-off command's, with extracted parasitics and propagated clocks, and hold is the worst over
all three corners. Overflow is global routing's, DRC the kit's deck on the final GDS.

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
   * - P4
     - 26d3090
     - global placement in shift-group regions (failed)
     - 
     - 
     - 
     - 
     - 
     - 7,994 cells over macros
     - `Shift-group regions <p4_regions.rst>`_
   * - C1
     - ed2c178 to 3627133
     - clock trees
     - 
     - 
     - 
     - 
     - 
     - insertion 4.99 to 3.64 ns
     - `Clock trees <c1_clock_tree.rst>`_
   * - F1
     - d956870
     - GDS and sign-off
     - -1.81 / -1.81
     - -23.3 / -23.3
     - -0.27 / -0.22
     - 0
     - 431
     - 55.7%, 28,715 cells
     - `First full pass <f1_first_full_pass.rst>`_
   * - F2
     - 84d91f7
     - GDS and sign-off
     - -4.52 / -4.52
     - -130.0 / -129.3
     - -0.21 / -0.27
     - 0
     - 2
     - 56.0%, 30,063 cells
     - `Second full pass <f2_second_pass.rst>`_
   * - S1
     - f5ca1d1
     - analysis on F2, RTL change
     - -4.52 / -4.52 (F2)
     - -130.0 / -129.3 (F2)
     -
     -
     -
     - request stage in four units
     - `Ring request setup <s1_ring_setup.rst>`_
   * - S2
     - aaf3b00
     - timing ECO on F2's routed database
     - -1.23 / -1.23
     -
     - -0.22 / -0.22 (outputs)
     -
     - 0 (router)
     - 2, 18 and 64 ECO hold buffers
     - `Timing ECO <s2_hold_eco.rst>`_
   * - S3
     - 5010cde, f5ca1d1
     - GDS, sign-off timing (F2's RTL)
     -
     -
     - output hold 0.19 fast
     -
     -
     -
     - `Outputs against pat_clk <s3_outputs_pat_clk.rst>`_
   * - S4
     - 5010cde
     - GDS, sign-off timing (F2's RTL)
     -
     -
     - ring inputs 0.09 fast, capture
     -
     -
     -
     - `Ring inputs <s4_ring_inputs.rst>`_
   * - S5
     - 5010cde
     - GDS, sign-off timing (F2's RTL)
     - -2.33 / -2.33
     -
     - output hold 0.19 fast
     - 0
     -
     - insertion 2.92 ns, skew 0.41 ns
     - `Clock trees <s5_clock_trees.rst>`_
   * - S6
     - 4c9e9ee
     - detailed route, sign-off timing (F2's RTL)
     - -1.02 / -0.51
     -
     - -0.18
     - 0
     -
     - 928 tie cells
     - `Ties and capacitance <s6_ties_and_capacitance.rst>`_
   * - S7
     - c0fcd34
     - antenna repair on F2's routed database
     - -1.39 / (global routes)
     - -59.3 / (global routes)
     - 0.06 (global routes)
     - 0
     - 0 (router)
     - 321 diodes, 0 antenna nets
     - `Antennas <s7_antennas.rst>`_
   * - S8, S9
     - c442613
     - GDS, sign-off DRC, LVS, IR (F2's RTL)
     -
     -
     -
     - 0
     - 0
     - Metal5 -2.6% of tracks
     - `Supply straps and Metal5 <s8_supply_straps_and_metal5.rst>`_
   * - G1
     - d81ef05
     - GDS and sign-off
     - -0.94 / -0.94
     -
     - 0.03 / 0.03
     - 0
     - 0
     - 55.7%, 31,218 cells
     - `Closure passes <g1_closure_pass.rst>`_
   * - G2
     - 62d1d7b
     - second ECO round (stopped, STA-1670)
     -
     -
     -
     -
     -
     -
     - `Closure passes <g1_closure_pass.rst>`_
   * - G3
     - fd8bb76
     - GDS and sign-off
     - 0.11 / -0.42
     - 0.0 / -3.1
     - 0.05 / 0.05
     - 0
     - 0
     - 55.8%, 31,264 cells
     - `Closure passes <g1_closure_pass.rst>`_
   * - G4
     - e7a2ff5, 0279c2c
     - GDS and sign-off
     - 0.22 / 0.14
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.8%, 31,294 cells
     - `G4 <g4_release_pass.rst>`_
   * - S10
     - ac0f97e, 9fecfc5
     - detailed route from G4's placement
     - -0.79 (func, global routes)
     - -5.51 (func, global routes)
     - 0.10 (slow, global routes)
     - 0
     - 0 (router)
     - shift group 3 skew 0.34 ns on the detailed route (flow's extraction)
     - `Shift group 3 skew <s10_shift_group3_skew.rst>`_
   * - S11
     - 726f354
     - ECO round two to the final database, on G4's round-one route
     - 0.23 / 0.12 (own extraction)
     - 0.0 / 0.0 (own extraction)
     -
     -
     - 0 (router)
     - 0 SRAM inputs within 0.1 ns of their slew limit, 0 antenna nets
     - `SRAM slews and antennas <s11_sram_slews_and_antenna.rst>`_
   * - S12
     - e1a3e34
     - analysis of G4's final database with sign-off's SPEF and the bond pads on every port
     - 0.22 / 0.07 (own STA)
     -
     -
     -
     -
     - 73 port and analog pad drivers without parasitics
     - `Unannotated drivers <s12_unannotated_drivers.rst>`_
   * - G5
     - 9de114c
     - GDS, sign-off, own checks, hand-off
     - 0.20 / 0.20
     - 0.0 / 0.0
     - 0.04 / 0.05
     - 0
     - 0
     - 55.8%, 31,619 cells
     - `Release 1.0 <g6_release.rst>`_
   * - G6
     - 9eeaf73
     - GDS, sign-off, own checks, hand-off, release
     - 0.20 / 0.20
     - 0.0 / 0.0
     - 0.04 / 0.05
     - 0
     - 0
     - 55.8%, 31,619 cells
     - `Release 1.0 <g6_release.rst>`_
   * - G7
     - 811c61c
     - GDS, sign-off, own checks, hand-off, release
     - 0.11 / 0.11
     - 0.0 / 0.0
     - 0.05 / 0.06
     - 0
     - 0
     - 55.8%, 31,544 cells
     - `Release 1.0.1 <g7_release.rst>`_
   * - E1 (release 1.1, NOR2 form)
     - working tree before 7aa2729
     - ECO route, sign-off stopped after LVS
     - -0.47 / -0.47
     - -48.5 / -48.5
     - 
     - not reported
     - not run
     - 55.8%, 31,544 cells
     - `ECO forms <e1_eco_forms.rst>`_
   * - G8 (release 1.1)
     - 2a69557
     - ECO to GDS, sign-off, own checks, hand-off, release
     - 0.11 / 0.11
     - 0.0 / 0.0
     - 0.05 / 0.06
     - not reported
     - 0
     - 55.8%, 31,544 cells
     - `Release 1.1 <g8_release.rst>`_
   * - D1a, D1b (repeat)
     - beeaf49
     - two clean clones to both GDS, compared stage by stage
     - not signed off
     - 
     - 
     - 0
     - not run
     - 31,577 cells
     - `Repeat <d1_repeat.rst>`_
   * - G9a, D2 (repeat)
     - 8b9fb99
     - G9a stopped at sign-off (stamps collided), D2 to both GDS; compared; G9a's chip signed off on its own
     - 0.10 / 0.10
     - 0.0 / 0.0
     - 0.05 / 0.06
     - 0
     - 0
     - 56.3%, 31,577 cells
     - `Repeat <d1_repeat.rst>`_
   * - G9 (releases 1.0.2 and 1.1.1)
     - 9450b9a
     - GDS and ECO GDS, both sign-offs, own checks, hand-off, release
     - 0.10 / 0.10
     - 0.0 / 0.0
     - 0.05 / 0.06
     - 0
     - 0
     - 56.3%, 31,577 cells
     - `Releases 1.0.2 and 1.1.1 <g9_release.rst>`_
   * - D3 (repeat)
     - 9450b9a
     - second clean clone to both GDS, compared with G9
     - not signed off
     - 
     - 
     - 0
     - not run
     - 31,577 cells
     - `Releases 1.0.2 and 1.1.1 <g9_release.rst>`_
   * - B1 (rebuild of release 1.0.2)
     - 87c06f5
     - GDS; final database equal to release 1.0.2's; scan-enable paths measured with ``scan_en``
       free
     - not signed off
     - 
     - capture, freed ``scan_en``: SCE -0.430 (slow), -0.380 (fast)
     - 0
     - not run
     - 31,577 cells
     - `S13 <s13_scan_enable.rst>`_
   * - S13 (scan enable)
     - working tree of 5108db3
     - GDS; sign-off's timing group, ``equiv``, ``rtl``, ``structure``, ``crossings``,
       ``gatesim`` and ``lvs``
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - not run
     - 55.9%, 31,455 cells
     - `S13 <s13_scan_enable.rst>`_
   * - D4 (released base)
     - f58967f
     - final database, hash recorded for release 1.0.3
     - not signed off
     - 
     - 
     - 0
     - not run
     - 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - G10 (releases 1.0.3 and 1.1.2, cut off)
     - cc69f6e
     - GDS and ECO GDS, both sign-offs and own checks; the machine was shut down during the hand-off
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.9%, 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - D5 (repeat)
     - cc69f6e
     - second clean clone to both GDS, compared with G10
     - not signed off
     - 
     - 
     - 0
     - not run
     - 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - G11 (releases 1.0.3 and 1.1.2)
     - cc69f6e
     - both sign-offs and own checks; hand-off failed in the timing-model check (scan_en arcs), release runs SIGNOFF PASS
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.9%, 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - D6 (repeat)
     - cc69f6e
     - second clean clone to both GDS, compared with G11
     - not signed off
     - 
     - 
     - 0
     - not run
     - 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - G12 (releases 1.0.3 and 1.1.2)
     - 302f06d
     - GDS and ECO GDS, both sign-offs, own checks, hand-off, release
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.9%, 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - D7 (repeat)
     - 302f06d
     - second clean clone to both GDS, compared with G12
     - not signed off
     - 
     - 
     - 0
     - not run
     - 31,455 cells
     - `Releases 1.0.3 and 1.1.2 <g12_release.rst>`_
   * - E2 (release 1.2, fault's NOR2 form)
     - working tree before 1f46f6b
     - ECO database; flow's own extraction only
     - 0.16 / 0.16
     - 
     - 0.14 / 0.21 (slow only)
     - 
     - not run
     - 31,455 cells
     - `Releases 1.0.3 and 1.2 <g13_release.rst>`_
   * - E3 (release 1.2)
     - stage inputs of 1f46f6b
     - ECO GDS, ECO sign-off and own checks, compared with G13
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.9%, 31,455 cells
     - `Releases 1.0.3 and 1.2 <g13_release.rst>`_
   * - G13 (releases 1.0.3 and 1.2)
     - 1f46f6b
     - GDS and ECO GDS, both sign-offs, own checks, hand-off, release
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.9%, 31,455 cells
     - `Releases 1.0.3 and 1.2 <g13_release.rst>`_
   * - E4 (release 1.3)
     - stage inputs of c771f9c
     - ECO GDS, ``equiv``, ``frozen``, mode-11 ``equiv``, source checks; compared with G14
     - 
     - 
     - 
     - 
     - 
     - 31,455 cells
     - `Releases 1.0.3 and 1.3 <g14_release.rst>`_
   * - G14 (releases 1.0.3 and 1.3)
     - c771f9c
     - GDS and ECO GDS, both sign-offs, own checks, hand-off, release
     - 0.16 / 0.16
     - 0.0 / 0.0
     - 0.05 / 0.05
     - 0
     - 0
     - 55.9%, 31,455 cells
     - `Releases 1.0.3 and 1.3 <g14_release.rst>`_
   * - B2 (rebuild of releases 1.0.3 and 1.3)
     - 75788e5
     - GDS and ECO GDS; six final files equal to G14's; strict antenna deck and TopMetal2 space
       beside wide lines on the GDS
     - not signed off
     - 
     - 
     - 
     - strict antenna deck: 3 SRAM inputs over 220; TM2.bR: 2 places
     - 31,455 cells
     - `Releases 1.0.4 and 1.3.1 <g17_release.rst>`_
   * - E5 to E8 (diodes at the SRAM pins)
     - working checkout, on the way to d81d125
     - E5: GDS, strict antenna deck (no marker), sign-off's slack, electrical and antenna (one SRAM
       output 65.12 fF); E6 to E8: antenna stage stopped with one net over the rule
     - 0.13 (E5)
     - 
     - 0.01 (E5, capture fast)
     - 
     - 
     - 
     - `Releases 1.0.4 and 1.3.1 <g17_release.rst>`_
   * - E9 (antenna stage of d81d125)
     - d81d125, from E6's ``5_10_eco2_route``
     - antenna and final stages; sign-off's slack, electrical and antenna
     - 0.15
     - 0.0
     - 0.04
     - 
     - 
     - 
     - `Releases 1.0.4 and 1.3.1 <g17_release.rst>`_
   * - E10 (antenna stage of 2532741)
     - 2532741, from G15's ``5_10_eco2_route``
     - antenna and final stages; sign-off's routing, parasitics, slack, electrical and antenna
     - 0.15
     - 0.0
     - 0.04
     - 
     - 
     - 
     - `Releases 1.0.4 and 1.3.1 <g17_release.rst>`_
   * - G15, G16 (releases 1.0.4 and 1.3.1, not released)
     - d81d125, 58a9450
     - G15: GDS and ECO GDS, first part of both sign-offs (one net open); G16: GDS, stopped
     - 
     - 
     - 
     - 
     - 
     - 34,605 cells
     - `Releases 1.0.4 and 1.3.1 <g17_release.rst>`_
   * - G17 (releases 1.0.4 and 1.3.1)
     - 2532741, seeded with G15's stages up to ``5_10_eco2_route``
     - GDS and ECO GDS, both sign-offs, own checks (the strict antenna deck by hand, see record),
       hand-off, release
     - 0.15 / 0.15
     - 0.0 / 0.0
     - 0.04 / 0.05
     - 
     - 0
     - 56.3%, 34,606 cells
     - `Releases 1.0.4 and 1.3.1 <g17_release.rst>`_
