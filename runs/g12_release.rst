G12: releases 1.0.3 and 1.1.2
=============================

Releases 1.0.3 and 1.1.2 are run G12: ``make signoff JOBS=8``, then ``make handoff JOBS=8``, in a
fresh clone of commit 302f06d with an empty ``build/``, and then ``signoff run
signoff/ovada.toml --release`` and ``signoff run signoff/ovada_eco.toml --release`` side by side
at four jobs each, with nothing changed in between. Release 1.0.3 has release 1.0's RTL and
testbench, locked as released, and release 1.0.2's flow with the scan-enable decode and
distribution and the capture constraints of run S13's record. Release 1.1.2 is release 1.1's patch
and ECO stages on release 1.0.3's database.

Release 1.0.3's database hash was committed to ``eco/released_bases.txt`` before this run, from
run D4: a fresh clone of f58967f, ``make build/flow/6_final.odb JOBS=8``, which gave
``68c65ecf…``. The commits after f58967f add that line, documents, and the hand-off check below;
no stage's input changed.

Runs G10 and G11
----------------

Run G10 ran the same procedure at commit cc69f6e on an earlier machine of the project's kind. Its
``make signoff`` finished with exit status 0 and both verdicts SIGNOFF PASS, but the machine was
shut down while its ``make handoff`` and its release runs ran, and its build and logs were lost
with it. Its figures, read from its logs before the shutdown, equal G12's, and its build equalled
run D5's (below).

Run G11 repeated the procedure at cc69f6e on a new machine. ``make signoff JOBS=8`` passed (exit
status 0, 6,148 s), but ``make handoff JOBS=8`` stopped after 131 s in the timing-model check::

    FAIL timing model slow: 2 arcs missing: scan_en setup_rising, scan_en hold_rising

The check asked setup and hold arcs of every input that func does not hold by case analysis.
Release 1.0.3 frees ``scan_en`` outside shift, but in func the decode, with ``test_mode`` at 00,
leaves it without a timed path, so the model rightly has no arc for it. 302f06d changes the check
alone: an input from which flat timing finds no timed path must have no arc, and the report lists
it. On G11's build the changed check passed at both corners (``Inputs with no timed path in this
mode, and so no arc: scan_en``), and on a copy of the model SDC with ``test_mode[1]`` held at 1,
where ``scan_en`` reaches the SCE pins, it failed with ``arcs missing: scan_en setup_rising,
scan_en hold_rising``. The rest of G11's hand-off, run again with the changed check (222 s),
passed. G11's two release runs, started by its script right after the failed hand-off and run while
that hand-off was repeated and G12 built, gave SIGNOFF PASS for ``ovada`` (30 passed; 1,800 s) and
``ovada_eco`` (31 passed; 1,973 s). Since the hand-off check is no stage
input, G12 at 302f06d rebuilt the same files: G10, G11, G12 and the second clean builds D5 (of
cc69f6e, on the earlier machine), D6 (of cc69f6e) and D7 (of 302f06d) gave equal hashes for both
databases, DEFs and GDS (below).

Times
-----

On the new machine: ``make signoff JOBS=8`` 5,587 s (93 min) with exit status 0, from synthesis
through both GDS, both sign-offs side by side and both sets of own checks, while run D7 built the
same commit under ``nice -n 10``; ``make handoff JOBS=8`` 294 s with exit status 0; then the two
release runs side by side, 1,715 s (chip) and 1,824 s (ECO), both with exit status 0. Beside the
release runs, in the same clone, ``make static-pins`` for both databases, ``make spares-report``
and ``make eco-paths`` ran, which read the build and write only reports under ``build/``.

Sign-off
--------

``make signoff``'s summary::

    SIGNOFF PASS ovada: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovada_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO start database build/flow/6_final.odb sha256 68c65ecf2a54988b5fc55caedd71d35029c1701cbbd28074bb8d8dcd0d309c75: the released base of release 1.0.3 (first built in run D4 at commit f58967f)

The runs with the shift workload gave power and IR only (``SIGNOFF PARTIAL``), and every own
check passed on both databases and netlists: floorplan, routing layers, scan flush through 16
chains of 322 to 349 (15,716 shift edges and a capture), the self-test with the kit's SRAM models,
four-state reset (8 runs), FIFO to ``fail_flag`` in 3 core cycles, clock trees (insertion at most
2.913 ns slow, skew at most 0.471 ns), scan-in hold (5.102 ns slow, 2.023 ns fast), the
scan-enable reports below, ``equiv`` in mode 11 (``SIGNOFF PARTIAL``, equiv passed), hold
buffers (585, 1.53%) and 975 rows filled edge to edge.

Shift setup at the slow corner is 0.129 ns, on ``rtn_data[14]`` into the receive capture
register as in G6, against 0.289 ns in G9: the routes differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.3 (``ovada``)
     - Release 1.1.2 (``ovada_eco``)
     - G9 (releases 1.0.2 and 1.1.1), for comparison
   * - Setup, slow: func / mbist / shift / capture (ns)
     - 0.162 / 0.162 / 0.129 / 0.162
     - 0.162 / 0.162 / 0.129 / 0.162
     - 0.100 / 0.100 / 0.289 / 0.100
   * - Hold, worst (fast corner, ns)
     - 0.046
     - 0.046
     - 0.047
   * - Power, functional march / shift (mW)
     - 129.5 / 74.9
     - 129.5 / 74.9
     - 129.5 / 74.8
   * - IR drop at 1.25 times the power, VDD: functional / shift
     - 0.435% / 0.315%
     - 0.435% / 0.315%
     - 0.436% / 0.310%
   * - Cells: placed; synthesized; cell area
     - 31,455; 23,776; 615,713 um2
     - 31,455; 23,770; 615,713 um2
     - 31,577; 23,776; 612,188 um2
   * - Utilization: placed (floorplan check) / routed (sign-off)
     - 55.4% / 55.9%
     - 55.9% routed
     - 55.3% / 56.3%
   * - Routed wire length (um)
     - 2,904,953
     - 2,905,349
     - 2,892,463
   * - Global route overflow; antenna rounds (violations); diodes
     - 0; 19, 0; 154
     - one round, 0; none added
     - 0; 21, 1, 1, 1, 0; 208
   * - DRC markers; LVS
     - 0; clean
     - 0; clean
     - 0; clean

Scan enable
-----------

The scan-enable report of ``make signoff``'s own checks times every endpoint of ``scan_en`` in
capture with sign-off's parasitics (``make scan-enable-check``), and the same report at the clock
tree uses the placement estimate with the 0.45 ns hold margin (``make scan-enable-cts``). Release
1.0.2's figures are those of run B1's database with the flow's own extraction, which equals
sign-off's (S13's record). Slack in ns:

.. list-table::
   :header-rows: 1

   * - Endpoints in capture
     - Release 1.0.2, extracted (B1): setup slow / hold slow / hold fast
     - Release 1.0.3 at the clock tree, estimate: setup slow / hold slow / hold fast
     - Release 1.0.3, sign-off's parasitics (G12): setup slow / setup fast / hold slow / hold fast
   * - 5,363 SCE pins
     - 0.203 / -0.430 / -0.380 (18 and 261 misses)
     - 0.624 / 1.824 / 0.632
     - 0.381 / 2.935 / 1.634 / 0.550
   * - 92 clock-gate enables
     - -0.685 / 2.516 / 0.764 (67 misses)
     - 0.502 / 1.431 / 0.448
     - 0.520 / 2.937 / 1.344 / 0.370
   * - phase counter and ``fail_flag`` register
     - -0.131 / 1.540 / 0.322 (1 miss)
     - 1.526 / 0.475 / 0.017
     - 0.710 / 3.209 / 0.570 / 0.077
   * - earliest SCE arrival after the latest register clock, slow / fast
     - -1.105 / -0.646
     - 1.554 / 0.518
     - 1.371 / 0.464

At the fast corner on the extracted database the earliest SCE arrival comes 0.464 ns after the
latest register clock, above the 0.45 ns that the estimate aimed for. Two hold buffers lie on
paths from ``scan_en``, ``hold_capture_51`` and ``hold_eco_fast_17``, both in front of the phase
counter, and no hold cell lies between the decode and an SCE pin. The 32 cells of other names on
the SCE tree are repair's wire buffers on its long nets. The first timing ECO sized up 28 cells on
the SCE tree, where the extracted routes had missed setup by up to 0.486 ns (S13's record), so
the SCE setup of 0.381 ns rests on that ECO. Every figure equals run S13's, whose database is
the same.

Static pins
-----------

``make static-pins`` on release 1.0.3's database with sign-off's parasitics gives the worst slack
from each static pin in each mode (``held`` where the mode holds it by case analysis, ``no path``
where it reaches nothing):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``test_mode[0]``
     - ``test_mode[1]``
     - ``scan_en``
     - ``rst_core_n``
     - ``rst_rx_n``
     - ``rst_ring_n``
   * - func, slow
     - held 0
     - held 0
     - no path / no path
     - 7.751 / no path
     - 8.248 / no path
     - 7.687 / no path
   * - func, fast
     - held 0
     - held 0
     - no path / no path
     - 9.072 / no path
     - 9.292 / no path
     - 9.078 / no path
   * - mbist, slow
     - held 1
     - held 0
     - no path / no path
     - 7.751 / no path
     - 8.248 / no path
     - 7.687 / no path
   * - mbist, fast
     - held 1
     - held 0
     - no path / no path
     - 9.072 / no path
     - 9.292 / no path
     - 9.078 / no path
   * - shift, slow
     - held 0
     - held 1
     - held 1
     - held 1
     - held 1
     - held 1
   * - shift, fast
     - held 0
     - held 1
     - held 1
     - held 1
     - held 1
     - held 1
   * - capture, slow
     - held 0
     - held 1
     - 0.381 / 0.570
     - held 1
     - held 1
     - held 1
   * - capture, fast
     - held 0
     - held 1
     - 2.935 / 0.077
     - held 1
     - held 1
     - held 1
   * - func, slow (``test_mode`` freed)
     - -1.708 / -1.595
     - -2.417 / -1.621
     - -1.739 / 0.570
     - 3.048 / no path
     - 6.042 / no path
     - 5.354 / no path
   * - func, fast (``test_mode`` freed)
     - 2.376 / -0.815
     - 2.170 / -0.812
     - 2.076 / 0.077
     - 7.188 / no path
     - 8.428 / no path
     - 8.096 / no path
   * - capture, slow (``test_mode`` freed)
     - -0.655 / -1.595
     - -0.863 / -1.621
     - 0.381 / 0.570
     - held 1
     - held 1
     - held 1
   * - capture, fast (``test_mode`` freed)
     - 2.752 / -0.815
     - 2.649 / -0.812
     - 2.935 / 0.077
     - held 1
     - held 1
     - held 1

Each cell gives setup / hold in ns, or the constant that the mode holds. The same reports on
release 1.1.2's database (``make static-pins`` with the ECO's database, netlist and sign-off
output) give the same figures but for ``rst_core_n`` with ``test_mode`` freed in func: 3.041 ns
of setup at the slow corner and 7.185 ns at the fast one. The reports were run after ``make
handoff``, beside the release runs, as were ``make spares-report`` (the table of the integration
notes, unchanged) and ``make eco-paths`` (below).

``test_mode`` is held in every mode, because the interface specification lets it change only while
``rst_core_n`` is low, and the reset that follows sets the state it starts from. Freed, it would
miss, as the last rows show: setup into the receive FIFO and the ring's write data in func and
into the delay line's clock-gate enables in capture, and hold at the bitmaps' memory enables,
which a change in reset never exercises. With ``test_mode`` freed in func, ``scan_en`` reaches
the SCE pins through the decode and misses setup too; that needs ``test_mode`` at 10 in func,
which the same rule excludes.

Modes 00, 01 and 11
-------------------

Sign-off's ``equiv`` and ``rtl`` compare the final netlist with ``scan_en`` free and
``test_mode[1]`` held low, which covers modes 00 and 01, and ``make mode11-equiv`` runs ``equiv``
again with ``test_mode[0]`` held high, which covers 01 and 11. Both passed on both releases. On
release 1.0.2's netlist (run B1) both fail, with 5,344 of 5,414 registers' next states differing
from the synthesized netlist, because every SCE pin took the pad. The floorplan check traces every
SCE pin to the decode and the decode's three inputs to their pads, and fails on release 1.0.2's
placed database. In func and mbist ``scan_en`` reaches no endpoint (static pins above).

Notes that sign-off printed
---------------------------

Every note of both main runs, of the mode-11 runs and of the release runs, what it leaves
unchecked, and what covers it. ``lock`` compared the
clone with the lock beside it and passed with no note:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Check
     - Note (both runs unless named)
     - What it leaves unchecked, and what covers it
   * - coverage
     - 5 points in constant functions, or in code that constants switch off, are not counted
     - Those 5 points. Nothing else covers them; the rest is at 100% lines and branches.
   * - mutants
     - survivor 100: ``new_request`` held at 1 in the logic of ``req_wdata``
     - The copy is taken every cycle instead of once per request, which no pin shows (mutant
       record). Nothing covers it.
   * - size
     - the design has 21,569 (ECO 21,546) of the 60,000 cells planned
     - Nothing left unchecked: the bar is an upper one.
   * - equiv, rtl
     - compared only with ``test_mode[1]`` = 0
     - Modes 10 and 11. ``make mode11-equiv`` proves 01 and 11 with ``test_mode[0]`` held high
       (passed on both). Scan mode (10) is proved by nothing; the scan flush simulation shifts
       every chain and a capture on the final netlist, and gatesim runs ``test=shift``.
   * - equiv (``make mode11-equiv``)
     - compared only with ``test_mode[0]`` = 1
     - Modes 00 and 10, which sign-off's own ``equiv`` (00) and the scan flush simulation (10)
       cover as in the row above.
   * - rtl
     - not a full proof: 2 of 19,514 compare points rest on 20,000 random cycles
       (``request_addr[14]``, ``request_addr[15]``)
     - Synthesis of those two bits, below. ``equiv`` proves the final netlist equal to the
       synthesized one at every point.
   * - structure, crossings, frozen (ECO)
     - no Liberty, so the pins' directions and clocks are unknown: ``bondpad_70x70``
     - The bond pads' pins. They are metal plates on the port nets; LVS takes them as black
       boxes too. Nothing else covers them.
   * - crossings
     - mode shift only shifts scan chains, and was not searched; ``scan_en`` is taken as 0, so
       paths along the scan chains are not searched
     - Crossings in shift and along the chains. The scan flush simulation runs the receive and
       ring clocks through every shift and fails on a corrupted chain.
   * - crossings
     - an input that the SDC times against a clock is taken as synchronous unless a
       ``[[crossing]]`` names it
     - Nothing: every such input has a budget against its clock in the interface
       specification. ``test_mode`` is held in every mode (Static pins).
   * - crossings
     - listed with a reason, and not verified: other/``rst_core_n``
     - The phase counter's clear from the pin. ``test=resets``, ``test=reset_random`` and the
       own reset check (``make reset-check``) cover it.
   * - crossings
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
     - The bench runs ``test=rx_loss``, ``test=resets``, ``test=reset_random`` and ``test=ring``
       across the clocks. Gray coding is not proved.
   * - frozen (chip)
     - the configuration freezes nothing
     - Nothing: the released chip has no start database.
   * - routing
     - the router's checker skips some LEF58_ENCLOSURE rules of the LEF
     - Those rules in the router's check. The kit's DRC deck on the GDS covers the layout (no
       marker).
   * - antenna
     - not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ``bondpad_70x70``,
       ``sg13g2_IOPadOut16mA``
     - The antenna ratio at the output pads' ``c2p`` inputs and the bond pads. Nothing covers
       it.
   * - power
     - activity comes from a run without cell delays, so glitch power is left out
     - Glitch power. Nothing covers it; the IR figures keep 1.65% of their 2% at 1.25 times the
       workload power.
   * - power
     - activity is counted from 855,240 to 875,850 ns (shift: 16,390 to 32,390 ns)
     - Nothing: these are the workloads' windows, the functional march and a full shift load.
   * - ir
     - the pads' own current is left out; IOVDD and IOVSS are not analysed, since they feed no
       logic cell or macro
     - Drop caused by the pads, and on the I/O supplies. Nothing covers it.
   * - ir
     - static, with ideal supplies at the VDD and VSS pads on TopMetal2
     - Dynamic drop and the package. Nothing covers it.
   * - drc, lvs
     - black boxes, not checked inside: the four SRAMs, the bond pad, the pad cells, corners and
       pad fillers (the kit's)
     - The inside of the kit's cells. Nothing in the project covers it.
   * - drc
     - not counted: 1,047 markers inside black boxes, where a bond pad meets its I/O cell
       (``Pad.fR_M2`` to ``Pad.fR_TM2``)
     - The abutment of the kit's bond pad and I/O cells. Nothing covers it.
   * - drc (``--release`` runs only)
     - the kit's extra rules were not run: this is a release of over 10,000 cells
     - Nothing left unchecked: ``make signoff``'s main runs of the same databases ran the extra
       rules and passed (``drc``, 3 of 3).
   * - corners
     - ``IHP_rcx_patterns.rules`` is nominal only: max and min RC are its capacitance times 1.12
       and 0.88
     - True RC corners. Nothing covers them.
   * - slack
     - paths that touch ``sg13g2_IOPadAnalog`` are estimates: the timing views are typical only
     - The reserved analog pads, which connect to nothing in the core; the constraints derate
       them by 10%.
   * - electrical
     - 42 listed pad pins face the board: their load is held to their delay tables' range, and
       their slew is not judged
     - The slew into the board, which is the integrator's.
   * - electrical
     - antenna diodes count as capacitance, and not as fanout
     - Nothing: the diodes are passive.
   * - constrained
     - timed by ``set_max_delay`` alone, with no port budget: ``rst_core_n``, ``rst_ring_n``,
       ``rst_rx_n``
     - The resets outside scan mode are asynchronous into their synchronizers (interface
       specification, Resets). ``test=resets``, ``test=reset_random`` and the own reset check
       cover them.
   * - exceptions
     - not proved here, and so in need of the project's proof or assertion: the multicycle
       paths at ``flow/constraints/ovada.sdc`` lines 192, 194, 223, 225, 229 and 231
     - Lines 192 and 194 are the phase marker's two periods in shift: the scan flush simulation
       checks ``fail_flag`` before every shift edge (no marker error), so the marker changes at
       every second edge only. Lines 223 to 231 are the cycle after capture: they rest on the
       interface specification's 40 ns rule, a rule on the tester, which the zero-delay scan
       flush bench does not stretch and nothing in the project checks.
   * - rebuilt
     - no ``[[rebuilt]]`` view is listed
     - Nothing: the hand-off views are built, not committed, and ``make handoff`` checks them.
   * - levels
     - no macro is a hardened block with a gds and no netlist
     - Nothing: the chip is flat.
   * - goals
     - the design's ``goal.claimed`` (1.0) is not judged; this run gives 1
     - Nothing: the workload run gives one vector per cycle.
   * - faults
     - no ``[[fault]]`` is listed for this run
     - Nothing beyond the mutant checks.
   * - record
     - 18 figures were written to ``runs/signoff.csv``, not compared
     - The ``--release`` runs compared them (``record``).

The two compare points of ``rtl``, ``request_addr[14]`` and ``request_addr[15]`` of the fail map,
are listed as undecided in the check's ``points.txt``: the prover stopped at its conflict limit
on their next state. The fail map loads ``request_addr`` only when the request's address decodes
to one of its windows, which all need bits 15 and 14 at 0, so synthesis is free to rebuild those
two bits' next state as a hold or clear, and the proof must reach through the decode to see that
the two agree. ``equiv`` proves the final netlist equal to the synthesized one at every point, so
what rests on the random cycles is synthesis of these two bits alone.

The ECO
-------

``7_1_connect`` took ``spare_21_inv_0`` and ``spare_21_nand2_0`` again, 134.8 um from the NAND4,
and logged the released base::

    ECO start database build/flow/6_final.odb sha256 68c65ecf2a54988b5fc55caedd71d35029c1701cbbd28074bb8d8dcd0d309c75: the released base of release 1.0.3 (first built in run D4 at commit f58967f)

Touched nets, from the stage's log::

    Touched net                   before um   after um   added um
    _14773_                            32.8      136.6      103.8
    eco_failing                         0.0        8.0        8.0
    eco_failing_n                       0.0      143.5      143.5
    net12233                          397.3      514.8      117.5
    spare_21_tie_high_net              32.5       31.0       -1.5
    spare_21_tie_low_1_net             40.2       53.5       13.3

``eco/layer_changes.py`` on the two DEFs: components and special nets equal, 8 nets with changed
wiring, the 6 touched ones and two neighbours that the detailed router moved,
``scan_enable_buffer_net_714`` (a leaf net of the SCE tree) and ``tie_high_483_net``. The masks
that change are Metal1 to Metal5 and Via1 to Via4, as in G9.

``make eco-paths JOBS=8`` (57 s, beside the release runs) timed the worst path through each gate
of the change with each database's sign-off parasitics, as in G9; ``g12_touched_paths.txt`` holds
the whole table. Setup and hold slack in ns, before and after, where a path is timed:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Through
     - Before, setup / hold
     - After, setup / hold
   * - func, slow
     - compare gate (and the new NAND2 and inverter after)
     - 2.758 / 1.096
     - 1.951 / 1.515
   * - func, fast
     - compare gate (and the new gates after)
     - 7.142 / 0.321
     - 6.880 / 0.459
   * - func, slow
     - copy of ``running``
     - 0.488 / 2.517
     - 0.518 / 2.364
   * - free (flow's own mode), slow
     - ``test_mode[1]`` into the compare stage
     - 1.036 / -0.335
     - 1.022 / 0.083
   * - free, fast
     - ``test_mode[1]`` into the compare stage
     - 3.375 / -0.334
     - 3.370 / -0.195

In mbist, shift and capture the compare gate is not timed (``none``), as in G9. The static-input
paths are timed only in the flow's own ``free`` mode, which no sign-off mode is: there hold is
negative before and after the change, as in G9 (R15 in the design review).

Hand-off
--------

``make handoff JOBS=8`` wrote both sets of views and reports in 294 s, and every hand-off check
passed for both: both timing models within 2 ps of flat timing at 30 port figures each (largest
0.01 ps), with ``scan_en`` listed as the one input with no timed path in func and so no arc; the
LEF with every port and the die size, each SPEF with every routed net; and the eight hold reports
with no violating endpoint, each equal to sign-off's worst hold to 0.1 ps (0.0460 ns at worst,
func and mbist at fast). Capture's hold reports count 15,793 endpoints against 10,429 in shift,
since capture now times the SCE pins and the other endpoints of ``scan_en``. The IR reports give
5.22 mV (0.435%) on VDD in functional mode and 3.78 mV (0.315%) in shift at 1.25 times the
workload power, against 2%, for both databases, and name each database with its own hash.
``g12_handoff`` holds excerpts (the hold summaries, the checks' verdicts and the IR reports'
heads of both sets, cut from the files with ``sed`` and ``tail``) and the VDD drop maps.

Release runs
------------

``signoff run signoff/ovada.toml --release`` and ``signoff run signoff/ovada_eco.toml --release``
ran side by side on the same build, right after ``make handoff``, at four jobs each::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovada_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run compared the lock (``lock``) and held its figures to ``runs/signoff.csv`` as ``make
signoff`` had just written it in the clone (``record``); that file is the one committed with this
record. Their notes are those of the main runs less the shift workload's and the mode-11 runs',
plus one on the kit's extra DRC rules (table above).

Records
-------

After the release runs, in the same clone: ``make records RUN=g12 JOBS=8`` wrote
``g12_setup_paths.txt`` (WNS 0.1617 ns in func and capture, equal to sign-off's) and the placement
picture by unit; ``make picture JOBS=8`` drew ``layout.png`` and ``make eco-picture JOBS=8``
``layout_eco.png`` (34 s for the three). ``signoff.csv`` is the one that ``make signoff`` recorded
in the clone.

CI: ``bash .ci/run`` in a fresh clone of 8c15ad0, the commit that added this record, with an
empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, gave ``ci: 6
passed, 0 failed`` in 671 s; ``lock`` passed in its three sign-off runs.

Second clean builds: runs D5, D6 and D7
---------------------------------------

Each of these cloned a commit into a second folder with an empty ``build/`` and ran ``make gds
eco-gds eco-synth JOBS=8``:

- D5: cc69f6e on the earlier machine, under ``nice`` while G10 built and signed off (5,395 s),
  compared with G10's build;
- D6: cc69f6e on the new machine, under ``nice -n 5`` while G11 built (2,531 s), compared with
  G11's build;
- D7: 302f06d on the new machine, under ``nice -n 10`` while G12 built and signed off
  (2,921 s), compared with G12's build.

``scripts/compare_builds.py`` gave the same result each time::

    first stage that differs: none
    sha256 flow/6_final.odb: 68c65ecf2a54988b5fc55caedd71d35029c1701cbbd28074bb8d8dcd0d309c75
    sha256 flow/6_final.def: f2268cb8b3eeb293fe6ef01359be516fba1f2c0f1961f42292d98980da371c77
    sha256 flow/6_final.gds: 0fd060dc526796790d5890d2bea3e8503435b236862ff6f8b3c4046c82804358
    sha256 eco/7_final.odb: e57daa2f1b076308a20da622b62c43bc6bddf15485d2ad895f61bb072c5ba5eb
    sha256 eco/7_final.def: 437721eaa12d126c1e73f4f8754de177c351731b21ed93cce14ac885236b3531
    sha256 eco/7_final.gds: 6b0d06652f8194c399d23e312c7a45a76dfd899c73d1557266e7e17ab4bd3787
    COMPARE PASS: 42 of 42 files equal

So the layout repeated on a second machine of the project's kind at eight threads. Runs S13 and
D4 gave the same ``6_final.odb``, and S13 the same ``6_final.gds``.

Not run or open
---------------

- The mutant in the ring's request copy (``new_request`` held at 1) still survives the
  testbench of both releases (mutant record); no test kills it.
- The cycle after the last capture edge is timed to the interface specification's 40 ns rule, a
  rule on the tester. The scan flush simulation runs without delays and does not stretch that
  cycle, and nothing in the project checks a tester's waveform against it.
- Scan mode (10) has no equivalence proof: the scan flush simulation and gatesim's shift test
  cover it by simulation only.
- ``test_mode`` is held in every sign-off mode, by the specification's rule that it changes only
  while ``rst_core_n`` is low; freed, capture misses at the slow corner (Static pins).
- The SCE setup slack of 0.381 ns at the slow corner rests on the flow's first timing ECO, which
  sized 28 cells of the SCE tree after extraction (S13's record).
- The layout was repeated at eight threads only; other thread counts were not tried.
- The sign-off notes above that say "nothing covers it" stay open: glitch power, the antenna
  ratio at the output pads' ``c2p`` inputs and the bond pads, drop caused by the pads and on the
  I/O supplies, true RC corners, and the inside of the kit's cells.
