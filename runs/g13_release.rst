G13: releases 1.0.3 and 1.2
===========================

Releases 1.0.3 and 1.2 are run G13: ``make signoff JOBS=8``, then ``make handoff JOBS=8``, in a
fresh clone of commit 1f46f6b with an empty ``build/``, and then ``signoff run
signoff/ovada.toml --release`` and ``signoff run signoff/ovada_eco.toml --release`` side by side
at four jobs each, with nothing changed in between. Release 1.0.3 is G12's, rebuilt. Release 1.2
is one ECO on release 1.0.3's database with release 1.1's change and a new one: a write of 1 to
``STATUS`` bit 4 no longer clears a FIFO error raised in its own decode cycle.

Cause and fix
-------------

The register file registers its command pulses, so a clear decoded in cycle ``d`` reaches the
receive FIFO at the end of ``d`` + 1. The FIFO gives a fault priority over a clear in the same
cycle only. An error raised in ``d``, which a read of ``STATUS`` in ``d`` still returns as 0, was
therefore set at the end of ``d`` and cleared one edge later by the write that did not see it
(interface specification, Receive FIFO and receive valid). Releases 1.0.3 and 1.1.2 both do this.

``eco/release_1_2.patch``, applied after release 1.1's patch, takes the read side's fault to the
register file, which registers the clear only when no fault is raised in the decode cycle. Its
bench run ``test=error_clear`` stops ``clk_rx`` 1 ns after a ``clk_core`` edge, so the error falls
in one known cycle ``e``, and loads a ``STATUS`` read, and in a second trial a write of 0x10 and a
read back, at eleven offsets of the ``ring_load`` edge from the stop. On release 1.1's RTL and on
the released RTL (with the new bench) the run fails, at one offset only::

    CHECK FAILED: STATUS write of 0x10 loaded 3 cycles after the clk_rx stop cleared a FIFO error
    raised in its decode cycle or later (STATUS 0x00, expected 0x10, a read there returned 0x0c)
    error_clear: 1 failed checks, 551882.3 ns simulated
    BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Load after the stop (cycles)
     - Decoded in
     - ``STATUS`` read there
     - After a write of 0x10, release 1.2
     - After the write, releases 1.1 and 1.0
   * - -2 to 1
     - ``e`` - 5 to ``e`` - 2
     - 0x0c
     - 0x10
     - 0x10
   * - 2
     - ``e`` - 1
     - 0x0c
     - 0x10
     - 0x10
   * - 3
     - ``e``
     - 0x0c
     - 0x10
     - 0x00
   * - 4 and 5
     - ``e`` + 1 and ``e`` + 2
     - 0x10
     - 0x00
     - 0x00
   * - 6 to 8
     - ``e`` + 3 to ``e`` + 5
     - 0x10
     - 0x00
     - 0x00

With the mend every run of the patched copy passes: 12 runs, 12.3 s together on the RTL, the new
one 0.52 s. The seed does not move this run's schedule, so seeds 1 to 3 ran the same sweep. A
review of the change worked every other command that acts one cycle after its decode and found
no other place with the fault, and two faults elsewhere (design review V1 and V2, open).

The layout change
-----------------

The released netlist has the fault as a NOR2 output beside the FIFO and its complement as an
inverter with two ``buf_4`` copies that repair put toward the FIFO error's register, which stands
beside the clear register. ``eco/find_fault.py`` finds all four by simulating every gate fed by the
read side's 13 registers over 4,096 random samples against the RTL's fault (474 samples set). On
a copy of the netlist without the fault's NOR2 it stops with ``Error: no net of the read side
equals the FIFO fault or its complement``.

Run E2, the first form, put the spare mux's select on the NOR2's own output. With the flow's own
extraction at the slow corner the NOR2 then drove 1,001.7 um (0.188 pF) with a slew of 2.372 ns,
against the kit's 2.507 ns limit, and the paths through the fault lost 2.15 ns of setup (5.874 to
3.725 ns). Run E3, the form committed, takes the copy of either polarity with a pin nearest to the
mux, the ``buf_4`` output ``net12203``, and feeds the clear to the mux input that the complement
selects:

.. list-table::
   :header-rows: 1

   * - Setup at the slow corner, flow's own extraction (ns)
     - Release 1.0.3
     - E2
     - E3 and G13
   * - through the fault
     - 5.874
     - 3.725
     - 5.560
   * - through the clear's D net
     - 2.107
     - 0.833
     - 0.798
   * - worst, func / mbist / capture
     - 0.162
     - 0.162
     - 0.162

G13's stage logs::

    Spare: spare_20_mux, 176.5 um from u_core.u_regfile.fifo_error_clear$_SDFF_PN0_ (Manhattan)
    Select: net12203 (complement), a pin 192.3 um from the mux
    Touched net                   before um   after um   added um
    _01679_                             6.7      177.4      170.7
    eco_error_clear                     0.0      192.7      192.7
    net12203                          368.6      560.0      191.4
    spare_20_tie_low_0_net             34.0       34.1        0.1
    Antenna round 1: 0 nets break a rule

``7_1_connect`` gives exactly release 1.1.2's final database (sha256 ``e57daa2f…``), so release
1.2 is release 1.1.2 with this stage. ``eco/layer_changes.py`` finds 13 nets changed against
release 1.0.3 and five against release 1.1.2 (the four touched and one neighbour, ``_10248_``), on
Metal1 to Metal5 and Via1 to Via4 in both cases. Sign-off counts 13 nets rerouted and no cell
added, removed, moved or resized.

Sign-off
--------

``make signoff``'s summary::

    SIGNOFF PASS ovada: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovada_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO start database build/flow/6_final.odb sha256 68c65ecf2a54988b5fc55caedd71d35029c1701cbbd28074bb8d8dcd0d309c75: the released base of release 1.0.3 (first built in run D4 at commit f58967f)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.3 (``ovada``)
     - Release 1.2 (``ovada_eco``)
     - Release 1.1.2 (G12), for comparison
   * - Setup, slow: func / mbist / shift / capture (ns)
     - 0.162 / 0.162 / 0.129 / 0.162
     - 0.162 / 0.162 / 0.129 / 0.162
     - 0.162 / 0.162 / 0.129 / 0.162
   * - Hold, worst (fast corner, ns)
     - 0.046
     - 0.046
     - 0.046
   * - Power, functional march (mW); IR drop at the workload power, VDD
     - 129.5; 0.348%
     - 129.5; 0.348%
     - 129.5; 0.348%
   * - Cells: placed; synthesized
     - 31,455; 23,776
     - 31,455; 23,692
     - 31,455; 23,770
   * - Routed wire length (um); nets rerouted
     - 2,904,953
     - 2,905,905; 13
     - 2,905,349; 8
   * - Mutants: all / control; coverage lines / branches
     - 30 of 30 / 19 of 20; 100% / 100%
     - 30 of 30 / 19 of 20; 100% / 100%
     - 30 of 30 / 19 of 20; 100% / 100%
   * - DRC markers; LVS
     - 0; clean
     - 0; clean
     - 0; clean

The survivor is the ring's ``new_request`` held at 1 in the request-data logic, as in every
release before. Every own check passed on both databases and netlists, with the figures of G12:
floorplan, routing layers, scan flush through 16 chains of 322 to 349, the self-test with the
kit's SRAM models, four-state reset (8 runs), FIFO to ``fail_flag`` in 3 core cycles, clock trees,
scan-in hold, the scan-enable reports, ``equiv`` in mode 11, hold buffers (585, 1.53%) and 975
rows filled edge to edge.

Paths through the change
------------------------

``make eco-paths JOBS=8`` (74 s, beside the release runs) times the worst path through each gate
of both changes before and after, with each database's sign-off parasitics
(``g13_touched_paths.txt``). Slack in ns, func, setup and hold:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - clear's NOR4 (``_35613_/Y``)
     - 2.107 / 1.721
     - 0.798 / 2.326
     - 6.829 / 0.569
     - 6.404 / 0.775
   * - spare mux (``spare_20_mux/X``)
     - 
     - 0.798 / 1.795
     - 
     - 6.404 / 0.685
   * - fault's NOR2 (``_28206_/Y``)
     - 5.874 / 1.230
     - 5.560 / 1.230
     - 8.148 / 0.458
     - 8.037 / 0.458
   * - buffered complement (``wire12203/X``)
     - 6.005 / 1.349
     - 5.560 / 1.465
     - 8.188 / 0.537
     - 8.037 / 0.579
   * - release 1.1's spare NAND2
     - 
     - 1.951 / 1.515
     - 
     - 6.880 / 0.459

Capture gives the same figures, and mbist and shift no worse. The paths of release 1.1's change
are within 0.3 ps of G12's.

Hand-off and other reports
--------------------------

``make handoff JOBS=8`` passed in 337 s (``g13_handoff/excerpts.txt``, with the ECO's IR maps). Both
sets of per-mode hold reports equal sign-off's to 0.1 ps (worst 0.046 ns fast, func), the timing
models lie within 0.01 ps of flat timing at both corners, and the IR reports give release 1.2
5.22 mV (0.435%) on VDD at 1.25 times the functional march and 3.78 mV (0.315%) with the shift
workload, the figures of release 1.0.3. ``make static-pins`` on both databases gave G12's figures:
release 1.2 differs from release 1.0.3 only in ``rst_core_n`` with ``test_mode`` freed in func
(3.041 against 3.048 ns slow, 7.185 against 7.188 ns fast). ``make records RUN=g13`` wrote the
setup paths of G12's file again, and ``make picture`` and ``make eco-picture`` wrote the committed
``layout.png`` and ``layout_eco.png`` byte for byte, and ``layout_eco_fifo.png``.

Times
-----

``make signoff JOBS=8`` 6,294 s (105 min) with exit status 0, while run E3's sign-off finished in
another folder; ``make handoff JOBS=8`` 337 s with exit status 0; then the two release runs side
by side at four jobs each, with the reports above beside them::

    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ovada_eco: 31 passed; not applicable: rebuilt, levels, faults

in 1,814 s (chip) and 2,041 s (ECO), both with exit status 0.

Repeat
------

Run E3 is the development build in ``/work``'s checkout: the released chip from an empty
``build/``, and the ECO stages rebuilt as they were written, the last time with the stage inputs
of 1f46f6b. ``scripts/compare_builds.py`` on E3 and G13 gave ``COMPARE PASS: 44 of 44 files
equal``, from ``1_synth.v`` to both GDS. E3's ``make signoff-eco JOBS=8`` gave ``SIGNOFF PASS
ovada_eco: 30 passed`` and every own check PASS, before G13 started its sign-off.

CI
--

``bash .ci/run`` on a fresh clone of the record's commit (bfc0856), with an empty ``HOME``: ``ci: 6
passed, 0 failed``, in 871 s.

Not checked
-----------

- The second error in a clear's decode cycle while bit 4 already reads 1 is covered by the
  review's simulation only, not by a bench run.
- Design review V1 (the text of *stop*) and V2 (a receive reset that sets the FIFO error after
  about 20 ns of phase movement, when the core takes the clear one edge after the pointer) stay
  open; release 1.2 changes neither.
- ``test=error_clear`` ran at ``period_ns`` 10 only, where ``ring_clk`` is exactly five core
  periods, as sign-off runs it.
