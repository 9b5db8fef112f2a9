G17: releases 1.0.4 and 1.3.1
=============================

Releases 1.0.4 and 1.3.1 are run G17: ``make signoff JOBS=8``, then ``make handoff JOBS=8``, in a
fresh clone of commit 2532741 whose ``build/`` was seeded with run G15's flow stages up to
``5_10_eco2_route`` and the ECO's patched copy and synthesis (G15 is a fresh clone of d81d125
with an empty ``build/``, and d81d125 and 2532741 differ only in the antenna stage's script), and
then ``signoff run signoff/ovada.toml --release`` and ``signoff run signoff/ovada_eco.toml
--release`` side by side at four jobs each, with nothing changed in between. Release 1.0.4 is release 1.0.3 with diodes at
every SRAM pin and 5 um between the TopMetal2 ring sides; release 1.3.1 is release 1.3's ECO on
it. RTL, testbench, constraints and ECO patches are unchanged.

Faults of release 1.0.3
-----------------------

Run B2 is a fresh clone of 75788e5 (the last commit before the change) built here with ``make gds
eco-gds JOBS=8``. Its six final files have G14's hashes (``6_final.odb`` ``68c65ecf…``, ``.def``
``f2268cb8…``, ``.gds`` ``0fd060dc…``; ``7_final.odb`` ``f881aabc…``, ``.def`` ``975db792…``,
``.gds`` ``6b0e72ac…``), so B2 is releases 1.0.3 and 1.3 on a third machine of the project's kind.

Antennas. ``make antenna-strict`` writes a copy of the kit's antenna deck at run time in which a
layer's ratio counts until a diode of more than 0.16 um² (a driver's diffusion counts) joins the
gate through that layer or the layers below, and no net counts as protected as a whole. On B2's
``6_final.gds`` the deck ran 1,023 s at four threads and the check failed::

    FAIL Ant.b_TopMetal2 at (897.41, 1042.38) in RM_IHPSG13_2P_1024x32_c2_bm_bist at (582.72, 990.36): ratio 271.8 over 220
    FAIL Ant.b_TopMetal2 at (950.97, 1037.93) in RM_IHPSG13_2P_1024x32_c2_bm_bist at (582.72, 990.36): ratio 263.2 over 220
    FAIL Ant.b_TopMetal2 at (909.65, 715.67) in RM_IHPSG13_2P_1024x32_c2_bm_bist at (582.72, 748.25): ratio 247.2 over 220
    ...
    Markers: 90; over 220 or of another rule: 36 (at 6 places); standing at 220 or less: 54
    FAIL: 36 antenna markers

The macros at (582.72, 990.36) and (582.72, 748.25) are bitmaps 2 and 0; the three inputs are
bitmap 2's ``B_ADDR[8]`` and ``A_ADDR[6]`` and bitmap 0's ``B_BIST_ADDR[0]``. Each input is marked
at two gate polygons and on each layer from Metal2 up, which makes 36 markers; 270.9 of the worst
ratio of 271.8 is Metal2's. Five more inputs stand between 200 and 220 (four SRAM inputs and one
NAND2 input, 200.3 to 214.1). Sign-off's ``check_antennas`` had passed the same database.

TopMetal2. ``make tm2-wide-space`` measures the space between merged TopMetal2 polygons of under
5 um over a run of more than 50 um and keeps the pairs where one side is a line wider than 5 um.
On both of B2's GDS files it failed::

    FAIL TM2.bR at (1403.52, 2460.88): space 4.000 um over 2121.28 x 4.00 um
    FAIL TM2.bR at (1531.47, 343.88): space 4.000 um over 1865.38 x 4.00 um

These are the gaps between the VDD and VSS ring sides on the north and south edges. The kit's
``run_drc.py`` with its recommended rules on (table topmetal2, deep and flat) marked nothing on
either file; its TM2.bR is a separation check between TopMetal2 and its wide lines, and
KLayout's separation check between those two layers found no pair at these gaps.

Development builds
------------------

Runs E5 to E8 are builds in the working checkout's own ``build/`` at eight threads, on the way to
d81d125.

- E5 (diodes placed at global routing). In its first pass the antenna stage gave 57 pins without
  a diode within reach new diodes and legalized them, which moved 342 cells of the routed
  database, and the stage stopped on 12 pins still uncovered. The diodes are now FIRM from global
  routing on, and the antenna stage puts new ones on free sites, moving no other cell. The
  second pass finished: the strict deck found no marker at all on its ``6_final.gds`` (782 s),
  and sign-off's ``slack``, ``electrical`` and ``antenna`` checks gave setup 0.131 ns and hold
  0.007 ns but failed capacitance at bitmap 1's ``A_DOUT[18]``, 65.12 fF against 64, at the
  slow corner. That net ran from the pin to a ``sg13g2_buf_4`` and its diode; two more SRAM
  outputs read 61.6 and 54.9 fF.
- E6 (SRAM outputs over 85% of their limit buffered at the pin in each round's slow session).
  The first round's slow session buffered three outputs (54.8, 64.1 and 61.3 fF on the extracted
  routes). Its antenna stage left one violation in each of rounds 3 to 6 and stopped with
  ``net13113`` (a ``sg13g2_buf_2`` input, Metal2 ratio 385.6), having taken no net off for a new
  route. The stage now allows ten rounds and names each round's violating nets.
- E7 (ten rounds, violating nets named), from E6's ``5_10_eco2_route``. Its antenna stage named
  ``net13113`` over the rule at the start of rounds 1, 2 and 3; it was stopped in round 3. An
  attempt between E6 and E7 stopped at the antenna stage because its script was edited while
  the stage ran.
- E8 (a net still over the rule at a later round's start taken off for a new route), from the
  same database. ``net13113`` was still over the rule at the start of rounds 2 to 5. The stage
  listed it to be taken off in each round but found no wire to take off: ``repair_antennas``
  had already removed the wires of the nets that it gave diodes, and its new diode joined the net
  through Metal3 each time. The net runs 435 um down the channel between bitmaps 2 and 3, from
  ``wire13113`` (``sg13g2_buf_4``) to ``place9827/A`` (``sg13g2_buf_2``), with a Metal2 ratio
  of 385.6 at that input. E8 was stopped in round 5.
- A trial in a scratch folder on the same database gave the nets still over the rule in round 3
  jumpers in place of diodes (``repair_antennas -jumper_only`` on their global routes, wires taken
  off): it found no violation on the global routes and inserted nothing.
- E9, the antenna stage of d81d125 alone, in a scratch folder, on E6's ``5_10_eco2_route`` at
  eight threads: a buffer whose input still breaks the rule after two rounds of diodes is sized up
  to ``sg13g2_buf_8`` (or ``sg13g2_buf_16``), moved alone by detailed placement, and its nets
  routed again.

E9's antenna stage ran four rounds (24, 3 and 1 violations, then none). In round 3 it sized
``place9827`` from ``sg13g2_buf_2`` up to ``sg13g2_buf_8``; detailed placement moved it 14.3 um,
no other cell moved, and its two nets were routed again::

    Antenna round 3: nets over the rule before repair: 1 net13113
    Antenna round 3: place9827 resized from sg13g2_buf_2 to sg13g2_buf_8
    Antenna round 4: nets over the rule before repair: 0
    Macro diodes in the final database: 2952 pins (2456 SRAM inputs, 496 gates driven by SRAMs), 0 uncovered
    Antenna diodes: 3165

Sign-off's ``slack``, ``electrical`` and ``antenna`` checks on E9's final database (``-D
final=``) passed, with setup 0.146 ns and hold 0.040 ns.

- E10, the antenna and final stages of 2532741 alone, in a scratch folder, on the same database
  at eight threads: in round 3 ``place9827/A`` took ``net13113`` through a new
  ``antenna_buffer_0`` (``sg13g2_buf_8``), round 4 found no violation, and sign-off's
  ``routing``, ``parasitics``, ``slack``, ``electrical`` and ``antenna`` checks on its final
  database passed, with setup 0.146 ns and hold 0.040 ns.

G15
---

G15, a fresh clone of d81d125 with an empty ``build/``, gave the files of E5 and E6 at every stage
compared up to ``5_10_eco2_route`` (``1_synth.v``, ``2_3_pdn.odb``, ``3_4_place.odb``,
``4_9_mbist_fast.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_6_eco_route.odb``,
``5_10_eco2_route.odb``) and E9's ``5_11_antenna.odb`` and ``6_final.odb``. Its sign-off failed ``routing``, ``parasitics`` and ``lvs`` on one net::

    fail opens: 1 of 31800 signal nets open: net9827 (place9827/X on Metal1 at 1297.850 959.210 um does not reach _34985_/B)
    fail slow_1p08V_125C: 1 of 31731 loaded nets have no or partial parasitics (unrouted or open?): net9827
    fail opens: 1 opens: net9827 is in 2 pieces, the smallest with place9827/X (1298.64, 958.23)

``net9827`` is the output net of the buffer that the antenna stage sized up and moved 14.3 um (6.7 um west, two rows down).
Its wire had been taken off and routed again. G15 was stopped after the first part of its
sign-off; it ran no hand-off and no release run.

G16
---

G16, a fresh clone of 58a9450 seeded as G17 was, ran the resize inside ``global_route
-start_incremental`` and ``-end_incremental``, so that the moved cell's nets got new global
routes. Its antenna stage took the same path, and its ``6_final.def`` and ``6_final.gds`` were
G15's byte for byte (``be8cf6ed…``, ``e4683bd2…``; only the database, which also holds the global
routes, differed), so the open stayed. The router drew the same wires with or without the new
global routes. The likely cause is that it keeps the pin access that it worked out at the
session's first route, when the cell was still the old one, while the diodes that each round adds
are new cells and get routed. G16 was stopped in its ECO stages, before sign-off. In 2532741 an input that still breaks
the rule after two rounds gets a new ``sg13g2_buf_8`` in front of it instead, on the free site
nearest to it, and no cell moves.

G17
---

G17's antenna stage took E10's path and its ``6_final.odb`` and ``6_final.def`` are E10's. The
ECO's stages ran unchanged on it: the start-base check named no released base, since release
1.0.4's line was added to ``eco/released_bases.txt`` after the run; release 1.3's finder found the
same nets as on release 1.0.3 (``net12301``, ``net9471``, ``spare_15``'s tie net); and the ECO's
antenna stage found no violation and every SRAM pin with its diode::

    net12301                          376.4      410.4       34.0
    net9471                            49.0       28.8      -20.2
    spare_15_tie_high_net              40.2      174.2      133.9
    Antenna round 1: 0 nets break a rule
    Macro diodes after the ECO's route: 2952 pins (2456 SRAM inputs, 496 gates driven by SRAMs), 0 uncovered

Sign-off (``make signoff JOBS=8``)::

    SIGNOFF PASS ovada: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovada_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.3 (G14)
     - Release 1.0.4 (G17)
     - Release 1.3.1 (G17)
   * - Setup, slow corner: func, mbist, shift, capture (ns)
     - 0.162, 0.162, 0.129, 0.162
     - 0.146, 0.146, 0.280, 0.146
     - 0.146, 0.146, 0.280, 0.146
   * - Hold, worst (ns)
     - 0.046 (fast)
     - 0.040 (func and mbist, fast)
     - 0.040
   * - Placed and routed standard cells
     - 31,455
     - 34,606
     - 34,606
   * - Antenna diodes (at the SRAM pins)
     - 154 (none)
     - 3,165 (2,993)
     - 3,165 (2,993)
   * - Utilization, routed (sign-off)
     - 55.9%
     - 56.3%
     - 56.3%
   * - Power over the functional march (mW)
     - 129.5
     - 129.8
     - 129.8
   * - Static IR drop at 1.25 times, functional and shift (VDD)
     - 0.435%, 0.315%
     - 0.438%, 0.319%
     - 0.438%, 0.319%
   * - Hold buffers
     - 585, 1.53%
     - 581, 1.47%
     - 581, 1.47%
   * - Insertion delay, slow and fast (ns); skew, slow (ns)
     - 2.913, 1.346; 0.471
     - 2.905, 1.355; 0.475
     - 2.905, 1.355; 0.475
   * - Nets rerouted by the ECO (sign-off's ``frozen``)
     - 
     - 
     - 18

The shift setup rose from 0.129 to 0.280 ns; the func, mbist and capture paths lost 16 ps. Release
1.3.1 has no cell added, removed, moved or resized against release 1.0.4. With sign-off's
parasitics the ECO's gates keep their slack (``make eco-paths``, ``runs/g17_touched_paths.txt``):
``rx_clear``'s gate has 8.071 ns of setup in func (7.592 ns on release 1.0.4) and 0.554 ns of hold
at the slow corner, 0.199 ns at the fast one.

Own checks (``make own-checks`` within ``make signoff``), on both layouts: floorplan, routing
layers, scan flush (16 chains of 322 to 349, 15,716 shift edges and a capture), self-test with
the kit's SRAM models, four-state reset (8 runs), FIFO latency (3 stages), clock trees (insertion
at most 2.905 ns slow and 1.355 ns fast, skew at most 0.475 ns), scan-in hold, scan-enable paths
on the final database and at the tree, mode-11 equivalence, hold buffers (581, 1.47%), filled
rows and TopMetal2 space beside wide lines (no pair) passed; ``make fifo-crossing`` passed 720 of
720. ``antenna-strict`` failed on both, since the deck could not write its report::

    ERROR: RuntimeError: Unable to open file: /var/cache/ovada/g17_build/flow//build/checks/antenna_strict/antenna_strict.lyrdb (errno=2) in ReportDatabase::save
    FAIL: the deck wrote no report build/checks/antenna_strict/antenna_strict.lyrdb

KLayout takes a relative report path from the input file's folder; the development runs had
given absolute paths. ``make signoff`` therefore exited 1 after both sign-offs had passed. The
script now makes every path absolute (the commit that adds this record), and that script, run by hand on G17's
two GDS files in the G17 clone, gave::

    Deck run: exit 0 in 635 s                                          (released chip, 6_final.gds)
    stands Ant.b_Metal4 at (2283.97, 1743.60) in sg13g2_buf_1 at (2283.36, 1746.36): ratio 200.7, up to 220
    ...
    Markers: 8; over 220 or of another rule: 0 (at 0 places); standing at 220 or less: 8
    PASS: no antenna ratio over 220 and no other antenna marker

The ECO's ``7_final.gds`` gave the same eight markers and PASS. The one input that stands is a
``sg13g2_buf_1``'s, at 200.7 from Metal4 up; no SRAM pin is marked. The reports are in
``runs/g17_handoff``.

Hand-off (``make handoff JOBS=8``, 269 s, exit 0): the per-mode hold reports equal sign-off's to
0.1 ps on both layouts (worst 0.0401 ns, func and mbist, fast; 0.0400 ns on release 1.3.1), the
timing models are within 0.01 ps of flat timing, the views check passed, and the IR reports give
0.438% (5.25 mV, VDD) in func and 0.319% (3.82 mV) in shift at 1.25 times the workload power.
Excerpts are in ``runs/g17_handoff``.

Release runs, side by side at four jobs each, started as each main sign-off ended::

    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1,823 s)
    SIGNOFF PASS ovada_eco: 31 passed; not applicable: rebuilt, levels, faults          (1,944 s)

``make static-pins``, ``make spares-report``, ``make eco-paths``, ``make records RUN=g17``, ``make
picture`` and ``make eco-picture`` ran in the G17 clone after the hand-off; their outputs are
``runs/layout.png``, ``runs/layout_eco*.png``, ``runs/g17_setup_paths.txt`` and
``runs/g17_touched_paths.txt``.

Not done, and open
------------------

- The files from the antenna stage on, the GDS files and the ECO's stages were built once at
  these stage inputs (G17), apart from E10's antenna and final stages; no second clean build of
  2532741 was made.
- G17's own ``make signoff`` did not pass as a whole (``antenna-strict`` could not run); the
  strict deck's result above is from the fixed script run by hand on the same files.
- The strict deck lets a ratio up to 220 stand (the sign-off tool's closing notes); the markers
  that stand are listed above.
- Release 1.0.4 keeps design review V2 (a FIFO error on a receive reset), as release 1.0.3 did;
  release 1.3.1 mends it.
- Only eight threads were tried.
