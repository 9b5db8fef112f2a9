G7: release 1.0.1
=================

Release 1.0.1 is run G7: ``make signoff JOBS=8`` and then ``make handoff JOBS=8`` in a fresh
clone of commit 811c61c with an empty ``build/``, with nothing changed in between, and then
``signoff run signoff/ovada.toml --release`` on the same build. The RTL and the testbench are
release 1.0's. The run holds one flow change, to the antenna stage, and row checks in every stage
that places fillers.

Finding: a clean-checkout rebuild of release 1.0 without fillers
-----------------------------------------------------------------

Release 1.0's commit (803384b, documents only after 9eeaf73) was rebuilt from a fresh clone with
an empty ``build/`` and ``make signoff JOBS=8`` on another machine of the project's kind. Sign-off
failed on DRC::

    FAIL  drc          3 of 8 items passed, 2548 s
      fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1403.52, 1403.52)
      fail rule/AFil.g2: 6 of '... Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (2000.00, 1200.00), (2400.00, 1200.00), (2400.00, 800.00) and 3 more
      fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
      fail rule/NW.b: 2323 of '5.1.NW.b : Min. NWell space or notch (same net) ... 0.62 um' at (1422.24, 2242.75) and 2322 more
      fail rule/pSD.b: 320 of 'Min. pSD space or notch ... 0.31' at (2168.93, 2006.08) and 319 more
    SIGNOFF FAIL ovada (not signed off): 27 passed; failed: lock, drc

The antenna stage ``5_11_antenna`` found 21, 4, 1, 0, 0 and 0 violations in its six rounds, and
in rounds 4 and 6 the filler placement placed nothing::

    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DPL-0001] Placed 0 filler instances.
    Antenna round 4: nets with diodes from an earlier round taken off for a new route: 0
    ...
    [INFO DPL-0001] Placed 123243 filler instances.
    Antenna round 5: ...
    ...
    [INFO DPL-0001] Placed 0 filler instances.
    Antenna round 6: ...

The final database then held 31,998 components and no ``sg13g2_fill_*``, and the gaps in the rows
gave the NWell and pSD notches and the low Activ and GatPoly density.

Cause and fix
-------------

The stage took the fillers out and put them back in every round. ``repair_antennas`` returns true
even when its check finds nothing, so the loop never ended early and ran all six rounds, a fault
already listed in release 1.0's record. In G6's own log the same pattern shows: a round in which
``repair_antennas`` placed diodes initialized the detailed placer's grid and the fillers then went
in (123,131 and 123,094), while a round that found nothing placed no diode, and the next
``filler_placement`` after ``remove_fillers`` placed 0 fillers in rounds 3 and 5 and 123,094 in
rounds 4 and 6. G6 happened to end on a round that placed them, and the rebuild on a round that
did not.

The stage now reads the router's own count from the ``GRT-0012`` line of each round and ends the
rounds on 0. The fillers come out once before the first round and go in once after the last, and
the stage then checks that every row is filled edge to edge, that is, that the widths of the cells
and fillers in each row add up to its length (``check_rows_filled`` in ``flow/scripts/load.tcl``).
It prints the count and stops on any row with a gap or any cell outside every row. The same check
follows the filler placement in ``route`` and ``eco_route``, and the final stage runs it again on
the database that it writes. The ECO sessions (``eco``) take the fillers out in the slow session
of each round and place none, so each session checks instead that no filler is left, and the
rows are checked after the next ``eco_route``. ``make row-fill-check`` runs the check on any
database and is one of the own checks.

The check was seen to fail on G6's final database with its fillers taken out
(``make row-fill-check CHECK_ODB=... FILLERS_OUT=1``)::

    Rows: 975, filled edge to edge 0, with gaps 975 (397592.16 um open); filler cells 0; cells outside every row 0
      not filled: ROW_1_3 (24.00 of 430.56 um)
      ...
    Error: 975 rows are not filled edge to edge and 0 cells lie outside every row

and passes on the same database as built::

    Rows: 975, filled edge to edge 975, with gaps 0 (0.00 um open); filler cells 123094; cells outside every row 0

Before the release run, the new stage ran once on G6's ``5_10_eco2_route.odb``. It took three
rounds (25, 2 and 0 violations), placed 123,094 fillers, left 975 of 975 rows filled and the same
239 diodes as G6. In G7 the stage gave::

    Antenna round 1: 22 violations
    Antenna round 2: 2 violations
    Antenna round 3: 0 violations
    [INFO DPL-0001] Placed 123190 filler instances.
    Rows: 975, filled edge to edge 975, with gaps 0 (0.00 um open); filler cells 123190; cells outside every row 0
    Antenna diodes: 158

Where the layouts part
----------------------

G7 does not equal G6, although both ran on this machine at eight threads from equal inputs. The
databases of both runs are equal byte for byte up to ``3_3_spares``. ``3_4_place`` is the first
stage that differs, and in its log only the two lines of ``optimize_mirroring`` differ:

.. list-table::
   :header-rows: 1

   * - ``3_4_place``
     - G6
     - G7
     - Rebuild on the other machine
   * - ``DPL-0021`` HPWL before (um)
     - 2,013,242.1
     - 2,013,242.1
     - 2,013,242.1
   * - ``DPL-0020`` mirrored instances
     - 12,660
     - 12,663
     -
   * - ``DPL-0022`` HPWL after (um)
     - 1,983,842.1
     - 1,983,832.8
     - 1,983,837.1
   * - ``5_1_grt`` total wirelength (um)
     - 3,646,656
     - 3,642,120
     - 3,642,415

Global placement equals the other machine's figures in all three (``Iter: 396, overflow: 0.194,
HPWL: 1598375774`` and ``Final placement area: 638825.38 (+5.96%)``). To see whether the machine
or the run decides, ``place.tcl`` was run four more times on G6's ``3_3_spares.odb`` at two
threads, one after another. A first folder gave 1,983,832.8 um, a second folder 1,983,842.1 um,
the first folder again with the same command 1,983,837.1 um, and once more with one more
environment variable 1,983,837.1 um. These are all three outcomes above. So
``optimize_mirroring`` does not repeat from run to run on one machine with the thread count
pinned. The cause inside the tool was not
traced. An order that follows memory addresses, or a parallel step whose order depends on
scheduling, would behave so. Every later stage starts from a different placement, which is why
G7's antenna rounds and diode count differ from G6's.

A rebuild therefore must sign off on its own, and does not match the release's figures to the
digit. The README names G7's figures as release 1.0.1's.

Sign-off of G7
--------------

``make signoff JOBS=8`` took 5,883 s (98 minutes) on this machine, from synthesis through the GDS,
both sign-off runs and the own checks, and ended with exit status 0::

    SIGNOFF PASS ovada: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - G6
     - G7
   * - Setup, func / mbist / shift / capture, slow (ns)
     - 0.20 / 0.20 / 0.11 / 0.20
     - 0.11 / 0.11 / 0.17 / 0.11
   * - Hold, worst of every mode and corner (ns)
     - 0.042
     - 0.048 (func and mbist, fast)
   * - Antenna nets, diodes
     - 0, 239
     - 0, 158
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Standard cells in the routed chip, utilization
     - 31,619, 55.8%
     - 31,544, 55.8%
   * - Power, functional march / shift load (mW)
     - 129.5 / 74.9
     - 129.5 / 74.9
   * - Static IR drop on VDD at 1.25 times the power, func / shift
     - 0.44% / 0.33%
     - 0.44% / 0.32%
   * - Coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - Mutants, all / control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst func, mbist and capture path now runs from the sequencer's data index into the
descriptor table's read enable register (0.106 ns), which was G6's second worst path (0.213 ns);
G6's worst, from the fail map's clear address into the bitmap address register, is fourth at
0.207 ns. The ten worst paths of func and capture are in ``g7_setup_paths.txt``, whose generator
now names files from the repository's root.

Every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - G7
   * - Floorplan at placement, routing layers
     - pass, 55.3% utilization, 319 spare cells with 29 tied flip-flops, 31,677 routed nets
   * - Scan flush against the integration notes
     - pass, 16 chains of 322 to 349, 5,363 scan flip-flops (27 plain, 29 spare), 15,716 shift
       edges and a capture
   * - Self-test with the kit's SRAM models
     - pass, 2 seeds, done within 21,235 cycles
   * - Four-state reset, FIFO latency
     - pass, 8 runs; 3 register stages
   * - Clock trees, slow: func ``clk_core`` insertion and skew; shift groups 0 to 3 skew; capture
     - 2.879 ns and 0.407 ns; 0.310 / 0.233 / 0.287 / 0.302 ns; 0.351 ns (limits 3.5 and 0.6 ns)
   * - Scan-in hold from the pad, slow / fast
     - pass, 5.133 / 2.037 ns
   * - Hold buffers
     - pass, 398 buffers, 1.04% in every mode
   * - Rows filled edge to edge
     - pass, 975 rows, 123,190 fillers

Hand-off of G7
--------------

``make handoff JOBS=8`` took 170 s and wrote every view, and its checks passed: both timing models
within 2 ps of flat timing at 30 port figures each, the LEF with every port and the die size, and
each SPEF with every routed net. The eight hold reports equal sign-off's worst hold with no
violating endpoint (0.0481 ns at worst, func and mbist at fast). The IR reports give 5.27 mV
(0.439%) on VDD in functional mode and 3.78 mV (0.315%) in shift at 1.25 times the workload power,
against 2%. Excerpts are in ``g7_handoff``.

Release run
-----------

``signoff run signoff/ovada.toml --release`` on the same build, right after ``make handoff``,
took 1,378 s and gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults

Records
-------

``make records RUN=g7 JOBS=8`` wrote ``g7_setup_paths.txt`` (WNS 0.1060 ns in func and capture,
equal to sign-off's) and the placement picture by unit, ``placement.png``. ``make picture JOBS=8``
drew ``layout.png`` and ``make spares-report JOBS=8`` the spare table of the integration notes,
both from the final database. ``signoff.csv`` is the one that ``make signoff`` recorded.

Not run or open
---------------

The mutant in the ring's request copy (``new_request`` held at 1) still survives, with the tests
listed in the mutant record. Why ``optimize_mirroring`` varies between runs was not traced inside
the tool. The bond pad's capacitance is still an estimate from the technology LEF (S12).
