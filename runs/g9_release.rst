G9: releases 1.0.2 and 1.1.1
============================

Releases 1.0.2 and 1.1.1 are run G9: ``make signoff JOBS=8``, then ``make handoff JOBS=8``, in a
fresh clone of commit 9450b9a with an empty ``build/``, and then ``signoff run
signoff/ovada_eco.toml --release`` and ``signoff run signoff/ovada.toml --release`` side by side
at four jobs each, with nothing changed in between. Release 1.0.2 has release 1.0's RTL and
testbench, locked as released, and release 1.0.1's flow with the changes that make it repeat
(D1's record). Release 1.1.1 is release 1.1's patch and ECO stages on release 1.0.2's database.

A first start of G9 at 8b9fb99 stopped at once in sign-off (colliding content stamps), and its
build, kept as G9a, showed that the ECO sorted its nets by memory address; both are in D1's
record. G9 is the second start, after 9450b9a fixed both.

Times
-----

On this machine: ``make signoff JOBS=8`` 6,231 s (104 min) with exit status 0, from synthesis
through both GDS, both sign-offs side by side and both sets of own checks; ``make handoff
JOBS=8`` 317 s; the two release runs side by side 2,170 s (36 min). A second fresh clone, run D3, built the
same commit through both GDS at the same time under ``nice`` (see below).

Sign-off
--------

``make signoff``'s summary::

    SIGNOFF PASS ovada: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovada_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO start database build/flow/6_final.odb sha256 9a38ccdc177f9692922dc501f86d3e638f4ea198a2ae08c3782ff962c7b942aa: the released base of release 1.0.2 (first built in run D1 at commit beeaf49)

The two runs with the shift workload gave power and IR only (``SIGNOFF PARTIAL``, by design of
``--only power,ir``), and every own check passed on both databases and netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.2 (``ovada``)
     - Release 1.1.1 (``ovada_eco``)
     - G7 / G8, for comparison
   * - Setup, slow: func / mbist / shift / capture (ns)
     - 0.100 / 0.100 / 0.289 / 0.100
     - 0.100 / 0.100 / 0.289 / 0.100
     - 0.106 / 0.106 / 0.166 / 0.106
   * - Hold, worst (fast corner, ns)
     - 0.047
     - 0.047
     - 0.048
   * - Power, functional march / shift (mW)
     - 129.55 / 74.85
     - 129.55 / 74.85
     - 129.5 / 74.9
   * - Static IR drop at the workload power, func / shift (VDD)
     - 0.349% / 0.248%
     - 0.349% / 0.248%
     -
   * - Cells placed, synthesized; cell area
     - 31,577; 23,776; 612,151 um2
     - 31,577; 23,770; 612,151 um2
     - 31,544; 23,776; 612,188 um2
   * - Routed wire length (um)
     - 2,892,463
     - 2,892,837
     - 2,893,220 (G7)
   * - Antenna rounds (violations); diodes; fillers
     - 21, 1, 1, 1, 0; 208; 123,218
     - one round, 0; none added
     - 22, 2, 0; 158; 123,190
   * - Clock trees, slow: insertion; skew func / shift / capture (own check, ns)
     - 2.942; 0.485 / 0.426 / 0.485
     - 2.942; 0.485 / 0.426 / 0.485
     - 2.879; 0.407 / 0.310 / 0.351
   * - Scan-in hold from the pad, slow / fast (ns)
     - 5.085 / 2.016
     - 5.085 / 2.016
     - 5.133 / 2.037
   * - Hold buffers
     - 402, 1.06%
     - 402, 1.06%
     - 398, 1.04%

Every other own check passed on both: floorplan (utilization 55.3% placed), routing layers, scan
flush through 16 chains of 322 to 349 (15,716 shift edges and a capture), the self-test with the
kit's SRAM models, four-state reset (8 runs), FIFO to ``fail_flag`` in 3 core cycles, and 975
rows filled edge to edge.

The ECO
-------

``eco/find_nets.py`` found the same nets as in G8 (``_35486_``, ``_14773_``, ``_08782_``,
``net12233``), and ``7_1_connect`` took ``spare_21_inv_0`` and ``spare_21_nand2_0`` again, 134.8 um
from the NAND4. Touched nets, from the stage's log::

    Touched net                   before um   after um   added um
    _14773_                            29.9      140.6      110.7
    eco_failing                         0.0        9.7        9.7
    eco_failing_n                       0.0      143.3      143.3
    net12233                          394.9      508.0      113.1
    spare_21_tie_high_net              24.7       24.7        0.0
    spare_21_tie_low_1_net             38.8       38.8        0.0

``7_2_antenna`` found no violation. ``eco/layer_changes.py`` on the two DEFs::

    Components equal
    Special nets equal
    Nets with changed wiring: 8 (_14773_, eco_failing, eco_failing_n, net12233, spare_21_tie_high_net, spare_21_tie_low_1_net, tie_high_483_net, u_core.cfg_bitsel\[18\])
      Metal1         7 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Metal2         8 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Metal3         8 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Metal4         2 nets, for example eco_failing_n, net12233
      Metal5         1 nets, for example net12233
      Via1           7 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Via2           8 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Via3           2 nets, for example eco_failing_n, net12233
      Via4           1 nets, for example net12233

Unlike G8, the detailed router also moved two neighbouring nets that the ECO did not touch,
``tie_high_483_net`` and ``u_core.cfg_bitsel[18]``, on Metal1 to Metal3. Sign-off's ``frozen``
check found no change of ports, pins, pin order, outline, placement, base layers, clock tree,
TopVia1, TopMetal1, TopVia2 or TopMetal2, with 8 nets rerouted, and the goals hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. The routed wire
length grew by 373.9 um. The masks that change are Metal1 to Metal5 and Via1 to Via4, as in G8.

``make eco-paths JOBS=8`` (54 s, after the release runs) timed the worst path through each gate
of the change with each database's sign-off parasitics, as in G8; ``g9_touched_paths.txt`` holds
the whole table. Setup and hold slack in ns, before and after, where a path is timed:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Through
     - Before, setup / hold
     - After, setup / hold
   * - func, slow
     - compare gate (and the new NAND2 and inverter after)
     - 2.647 / 1.087
     - 1.876 / 1.484
   * - func, fast
     - compare gate (and the new gates after)
     - 7.146 / 0.416
     - 6.894 / 0.549
   * - func, slow
     - copy of ``running``
     - 0.760 / 2.562
     - 0.760 / 2.411
   * - free (flow's own mode), slow
     - ``test_mode[1]`` into the compare stage
     - 1.009 / -0.329
     - 0.974 / 0.066
   * - free, fast
     - ``test_mode[1]`` into the compare stage
     - 3.343 / -0.337
     - 3.331 / -0.205

The paths through the new gates keep 1.876 ns of setup slack at the slow corner (2.30 ns in G8,
whose routes differed). The static-input paths are timed only in the flow's own mode, which no
sign-off mode is: there hold is negative before and after the change, as in G8 (R15 in the design
review).

Hand-off
--------

``make handoff JOBS=8`` wrote both sets of views and reports in 317 s, and every hand-off check
passed for both: both timing models within 2 ps of flat timing at 30 port figures each, the LEF
with every port and the die size, each SPEF with every routed net, and the eight hold reports
equal to sign-off's worst hold with no violating endpoint (0.0473 ns at worst, func and mbist at
fast). The IR reports give 5.23 mV (0.436%) on VDD in functional mode and 3.73 mV (0.310%) in
shift at 1.25 times the workload power, against 2%, for both databases. Excerpts are in
``g9_handoff``.

The ECO's IR reports of this hand-off name ``build/flow/6_final.odb`` and the released chip's hash
in their header, as G8's did: ``flow/scripts/ir_reports.py`` wrote that name for every set. Their
figures are the ECO's, read from its own sign-off output (``build/signoff/ovada_eco``). From
6740693 the script names the database beside its DEF and fails when sign-off did not read it; run
with that script on G9's build, into a folder outside it, the ECO's header reads
``build/eco/7_final.odb, sha256 23812720...`` with the same figures. The hand-off set of G9 was
not written again.

Release runs
------------

``signoff run signoff/ovada_eco.toml --release`` and ``signoff run signoff/ovada.toml --release``
ran side by side on the same build, right after ``make handoff``, at four jobs each, and took
2,170 s together::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ovada_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check held each run's figures to ``runs/signoff.csv`` as ``make signoff`` had just
written it in the clone; that file is the one committed with this record.

Second clean build: run D3
--------------------------

Run D3 cloned 9450b9a into a folder of another name length (``/work/ovada-alpg-clean-rebuild-d3``
against ``/work/g9``), with an empty ``build/``, and ran ``make gds eco-gds eco-synth JOBS=8`` under
``nice -n 19`` while G9 signed off (63 min). ``scripts/compare_builds.py`` on the two builds::

    first stage that differs: none
    sha256 flow/6_final.odb: 9a38ccdc177f9692922dc501f86d3e638f4ea198a2ae08c3782ff962c7b942aa
    sha256 flow/6_final.def: adce0d4411a4061a22558523ae2b99c54da8f765fd75fd595fe9927681a74b5f
    sha256 flow/6_final.gds: 4e21d0695c74df58b66d56792aedee9a62d0b2942091cbc692da5e08e2087cda
    sha256 eco/7_final.odb: 23812720c54fca716fc9e1f5a9e6d2407d2a0f6bcde37d85fe1abac1f2ce959f
    sha256 eco/7_final.def: ae260854d4427666511661b2854bf4d1553f624e91f12563a4502f03302a5034
    sha256 eco/7_final.gds: 0830749db36c346182f2dc54474ba865c0ee37c6caadb666121e30ccce5b80ac
    COMPARE PASS: 42 of 42 files equal

Every file from the synthesized netlist to both GDS was equal byte for byte, the ECO's
databases included, which at 8b9fb99 had followed the memory layout. The GDS needed no
comparison by content. The released chip's database, DEF and GDS are those of D1 and D2 (beeaf49
and 8b9fb99); the ECO's DEF and GDS are too, and its database now stores the same routes in name
order. D3's ECO logged the released base of release 1.0.2, as G9's did.

Records
-------

After the release runs, in the same clone: ``make records RUN=g9 JOBS=8`` (25 s) wrote
``g9_setup_paths.txt`` (WNS 0.1005 ns in func and capture, equal to sign-off's) and the placement picture by
unit, whose bytes equal G7's ``placement.png`` (the unit picture does not show mirroring);
``make picture`` drew ``layout.png`` and ``make eco-picture`` ``layout_eco.png``; ``make
spares-report`` wrote the spare table of the integration notes, whose cluster centres moved by a
few um from G7's. ``signoff.csv`` is the one that ``make signoff`` recorded in the clone.

Not run or open
---------------

The mutant in the ring's request copy (``new_request`` held at 1) still survives. The ECO's mutant
draw again did not pick the mutant that drops ``running`` from the compare enable (mutant
record). Whether the layout repeats at another thread count, or on another machine at this
commit, was not tried. The flow's own ``free`` mode still shows negative hold on the static
inputs into the compare stage, outside every sign-off mode. G9's hand-off set of the ECO carries
the old IR report header (above).
