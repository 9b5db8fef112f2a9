G5 and G6: release 1.0
======================

Release 1.0 is run G6: ``make signoff JOBS=8`` and then ``make handoff JOBS=8`` in a fresh
clone of commit 9eeaf73 with an empty ``build/``, with nothing changed in between. It holds the
fixes of runs S10 (ring clock mux copies), S11 (SRAM input margin and antenna rounds) and S12
(bond pad load on every port), the spare-cell stage and the bench's SRAM clock check. Sign-off
gave ``SIGNOFF PASS``, every own check passed, and ``signoff run signoff/ovada.toml --release``
gave ``SIGNOFF PASS ovada: 30 passed``, with every release bar met.

G5: first pass at commit 9de114c
--------------------------------

G5 was the same procedure at commit 9de114c. Sign-off passed every check::

    SIGNOFF PASS ovada: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own clock-tree check failed all six of its reports on the spare flip-flops::

    29 sinks with no rising clock edge, the first: spare_26_flop/CLK spare_25_flop/CLK ...
    FAIL clock tree shift slow: 29 sinks unclocked (limits 3.5 ns and 0.6 ns)

The spare stage and the extended clock-tree check had been written side by side and never run
together. A spare flip-flop has its clock tied low, so it has no clock edge, and the check
judged it as a register left unclocked. The check now counts a flip-flop named ``spare_*``
whose clock is driven by a tie cell apart and does not judge it. With that change the shift
report on G5's database gave a worst skew of 0.403 ns, and a copy of the script that did not
know the spares still failed with the same 29 sinks. The reset check, which CI runs at
placement, had failed on the same flip-flops, held in reset by a tie-low cell, and counts them
apart as well. Neither script is an input of a flow stage, but the release has to be built at
one commit, so G6 ran the whole procedure again at 9eeaf73. Its databases equal G5's (the
``5_10_eco2_route`` databases of both are identical byte for byte).

Two further findings of G5 are not fixed in the release:

- ``repair_antennas`` returned true in every round, also where its check found no violation,
  so the antenna stage ran all six rounds (25, 2, 0, 0, 0 and 0 violations) and then passed on
  ``check_antennas``. The last three rounds only repeated the detailed route, which takes about
  four minutes each. Reading the count from the tool's ``GRT-0012`` line stopped a copy of the
  stage on G5's ``5_10_eco2_route.odb`` after round three with the same 239 diodes. The change
  alters the final database, so it was left out of the release and waits for the next flow
  change.
- After G5, ``make spares-report`` was started without ``JOBS=8``. Its prerequisite is the final
  database, so it began to rebuild G5's stages at four threads and was stopped at
  ``5_6_eco_route``. G5's final database, sign-off output and hand-off had been written before.
  In G6 every target after the run was given ``JOBS=8``.

Sign-off of G6
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - G4
     - G6
   * - Setup, func / mbist / shift / capture, slow (ns)
     - 0.22 / 0.22 / 0.19 / 0.14
     - 0.20 / 0.20 / 0.11 / 0.20
   * - Hold, worst of every mode and corner (ns)
     - 0.046
     - 0.042
   * - Slew and capacitance pins over their limits
     - 2 and 0
     - 0 and 0
   * - Antenna nets, diodes
     - 1, 175
     - 0, 239
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - Standard cells in the routed chip, utilization
     - 31,294, 55.8%
     - 31,619, 55.8%
   * - Power, functional march / shift load (mW)
     - 129.1 / 74.6
     - 129.5 / 74.9
   * - Static IR drop on VDD at 1.25 times the power, func / shift
     - 0.44% / 0.32%
     - 0.44% / 0.33%
   * - Mutants, all / control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst shift path is now an input, ``rtn_data[14]`` into the receive FIFO's capture
register (0.11 ns), because every port carries its bond pad since S12. The worst func, mbist
and capture path runs from the fail map's clear address into the bitmap address register. The
routed cell count is taken from the final DEF as before, without pads, fillers and macros. Of
the 325 more cells, 319 are spares. The utilization is sign-off's, cells and macros over the
core, and rose from 55.76% to 55.84%: 4,157 um² of spare cells, 64 more antenna diodes and the
SRAM input buffers of the ECO, against fewer hold buffers.

The power changed by less than 0.3%. The hold-buffer count fell from 463 to 401 (1.05% of the
standard-cell area in every mode).

Misses of G4
------------

.. list-table::
   :header-rows: 1

   * - Miss
     - G4
     - G6
     - Record
   * - Skew of shift group 3, slow
     - 0.682 ns, latest sink ``ring_addr[11]`` at 3.240 ns
     - 0.271 ns, latest sink at 2.951 ns; every group at most 0.403 ns in shift and capture
     - `S10 <s10_shift_group3_skew.rst>`_
   * - SRAM data-input slews
     - 0.666 and 0.5955 ns against 0.595 ns
     - none over; no SRAM input within 0.1 ns of its limit after the second ECO round
     - `S11 <s11_sram_slews_and_antenna.rst>`_
   * - Antenna nets
     - 1 (Metal2 ratio 307)
     - 0
     - `S11 <s11_sram_slews_and_antenna.rst>`_

The func tree did not stay at G4's figures. Its insertion is 2.990 ns against 2.91 ns and its
skew 0.515 ns against 0.49 ns at the slow corner, both within the 3.5 ns and 0.6 ns limits. The
latest sink is a delay-line register, not the ring, so the 0.08 ns come from the trunk, as run
S10 saw on its routes (0.04 ns there) and did not trace. The shift insertion fell from 3.24 to
2.99 ns.

Own checks of G6
----------------

Every own check passed. The clock-tree reports at the slow corner, and the worst skew at fast:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock or group
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Skew, fast (ns)
   * - func
     - ``clk_core`` / ``clk_rx`` / ``ring_clk``
     - 2.990 / 1.599 / 1.847
     - 0.515 / 0.086 / 0.202
     - 0.270 at worst
   * - shift
     - groups 0 / 1 / 2 / 3
     - 2.945 / 2.940 / 2.990 / 2.951
     - 0.403 / 0.263 / 0.328 / 0.271
     - 0.201 / 0.128 / 0.110 / 0.156
   * - capture
     - ``clk_core``, and groups 0 to 3 below their gates
     - 2.990
     - 0.448; 0.403 / 0.263 / 0.328 / 0.271
     - 0.243; 0.201 / 0.128 / 0.110 / 0.156

The other own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - G6
   * - Floorplan at placement, routing layers
     - pass, 55.3% utilization, 319 spare cells with 29 tied flip-flops, 31,671 routed nets
   * - Scan flush against the integration notes
     - pass, 16 chains of 322 to 349, 5,363 scan flip-flops (27 plain, 29 spare), 15,716 shift
       edges and a capture
   * - Self-test with the kit's SRAM models
     - pass, 2 seeds, done within 21,235 cycles
   * - Four-state reset, FIFO latency
     - pass, 8 runs; 3 register stages
   * - Scan-in hold from the pad, slow / fast
     - pass, 5.035 / 1.987 ns
   * - Hold buffers
     - pass, 401 buffers, 1.05% in every mode

Hand-off of G6
--------------

``make handoff JOBS=8`` wrote every view, and its checks passed: both timing models within
2 ps of flat timing at 30 port figures each, the LEF with every port and the die size, and each
SPEF with every routed net. The eight hold reports equal sign-off's worst hold, with no violating
endpoint (0.0423 ns at worst, func and mbist at fast). The IR reports give 5.22 mV (0.435%) on
VDD in functional mode and 3.95 mV (0.329%) in shift at 1.25 times the workload power, against
2%. Excerpts and the VDD drop maps are in ``g6_handoff``.

The release run (``signoff run signoff/ovada.toml --release``, output in
``build/signoff/release``) ran on the same build after ``make signoff`` and gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults

Records
-------

``make records RUN=g6`` wrote ``g6_setup_paths.txt`` (the ten worst setup paths of func and
capture at the slow corner, with sign-off's SPEF, each mode's WNS equal to sign-off's) and the
placement picture by unit, ``placement.png``. ``make picture JOBS=8`` drew ``layout.png`` and
``make spares-report JOBS=8`` the spare table of the integration notes, both from the final
database.

Not run or open
---------------

The mutant in the ring's request copy (``new_request`` held at 1) still survives, with the
tests listed in the mutant record. The antenna stage's round count is described above. The
bond pad's capacitance is an estimate from the technology LEF, not an extraction (S12).
