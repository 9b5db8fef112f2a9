G14: releases 1.0.3 and 1.3
===========================

Releases 1.0.3 and 1.3 are run G14: ``make signoff JOBS=8``, then ``make handoff JOBS=8``, in a
fresh clone of commit c771f9c with an empty ``build/``, and then ``signoff run
signoff/ovada.toml --release`` and ``signoff run signoff/ovada_eco.toml --release`` side by side
at four jobs each, with nothing changed in between. Release 1.0.3 is G13's, rebuilt. Release 1.3
is one ECO on release 1.0.3's database with the changes of releases 1.1 and 1.2 and a new one: a
receive reset no longer sets ``STATUS.FIFO error`` when the core takes ``rx_clear`` one edge after
the write pointer.

Cause and fix
-------------

At the first ``clk_rx`` edge at which the synchronized ``rst_rx_n`` is low, the released FIFO
raises ``rx_clear`` and stops its write pointer, whose increment sat under ``else if
(rst_rx_n)``. Both leave that edge and cross through separate synchronizers. The read side holds
only on ``rx_clear``, so when the core takes ``rx_clear`` one edge late it reads once more
against a pointer that did not advance. After enough late phase movement of ``clk_rx`` it sees a
single word at that point, the extra read finds the FIFO empty, and the fault sets the error
(design review V2). Releases 1.0.3 to 1.2 all do this.

``eco/release_1_3.patch``, applied after the patches of releases 1.1 and 1.2, lets the pointer
advance and store the captured word also at the edge that raises ``rx_clear``. The pointer is
zeroed one edge later, as before. The patch also adds the FIFO's own testbench
(``tb/fifo_crossing``), which ``make fifo-crossing`` runs in Icarus with a synchronizer model
that delivers one chosen crossing one core edge late. On release 1.2's FIFO it fails::

    trial 183  late rx_clear       phase 9950 ps  move late  12.0 ns  reset 430 ns at +2500 ps  FAIL  FIFO error set by the receive reset
    ...
    FIFO CROSSING FAIL: 76 of 720 trials failed, movement 50 ps per cycle

The 76 failed trials all have ``rx_clear`` late and a late movement, from 12 ns at start phases
of 9 and 9.95 ns to 20 ns at 50 ps (plan, Release 1.3). No trial with no crossing late, the
write pointer late or ``core_clear`` late fails, and no early movement does. The released FIFO,
which lacks only release 1.2's ``fifo_fault`` output, fails the same 76 trials. With the mend
all 720 pass, in about 12 s. A rerun at 5 ps of movement a cycle, in place of 50, gave the same
trial lines on both FIFOs.

The testbench was seen to fail on broken copies of the FIFO, outside the repository: with the
fault's detection removed its data check caught reads of unwritten entries, with receive valid
kept through a reset it reported that, and with a start offset of three an early movement of
20 ns failed. Its runner fails when a tool or file is missing, on a compile error, a time-out, a
crash or a missing summary line.

The layout change
-----------------

The receive reset reaches the write side through a tree of buffers and one inverter with 16
loads. ``eco/find_rx_reset.py`` finds it from the scan-mode select behind the reset's
synchronizer, checks that every load but ``rx_clear``'s gate reaches only the write pointer, its
Gray copy and the storage enables, and plans the change: ``rx_clear``'s reset pin moves to
``net12301``, where the tree fans out beside the FIFO, and the net's two other loads, an inverter
and a buffer, are tied high. It simulates all 136 write-side register inputs over 2,048 random
samples with the plan applied. A copy of the finder with the tie level inverted stops with
``Error: the plan gives 135 register inputs a wrong value``, and one that ties ``rx_clear``'s pin
instead of moving it with ``Error: the plan gives 1 register inputs a wrong value, first
u_core.u_fail.u_fifo.rx_clear$_DFF_P_``.

G14's stage logs::

    rx_clear's gate _26457_ pin B on net9471, moves to net12301
      tie _28237_.A (sg13g2_inv_1) high
      tie place9473.A (sg13g2_buf_1) high
    Checked by simulation: 136 register inputs, 135 of them depended on the reset
    Tie high: spare_15_tie_high on spare_15_tie_high_net for 2 pins
    Touched net                   before um   after um   added um
    net12301                          376.4      409.6       33.2
    net9471                            50.0       28.4      -21.6
    spare_15_tie_high_net              40.2      169.7      129.4
    Antenna round 1: 0 nets break a rule

The detailed router reported no violation. ``7_1_connect`` and ``7_2_fifo_error`` give exactly
release 1.2's final database (sha256 ``39fa4bf3…``, G13's), so release 1.3 is release 1.2 with
this stage. ``eco/layer_changes.py`` finds exactly the three touched nets changed against release
1.2, on Metal1 to Metal4 and Via1 to Via3, and 16 nets against release 1.0.3, on Metal1 to Metal5
and Via1 to Via4. Sign-off counts 16 nets rerouted and no cell added, removed, moved or resized.
Before the release run, the development build (run E4) passed sign-off's ``equiv`` and
``frozen`` and the mode-11 ``equiv`` on the new netlist and database.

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
     - Release 1.3 (``ovada_eco``)
     - Release 1.2 (G13), for comparison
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
     - 31,455; 23,727
     - 31,455; 23,692
   * - Routed wire length (um); nets rerouted
     - 2,904,953
     - 2,906,047; 16
     - 2,905,905; 13
   * - Mutants: all / control; coverage lines / branches
     - 30 of 30 / 19 of 20; 100% / 100%
     - 30 of 30 / 19 of 20; 100% / 100%
     - 30 of 30 / 19 of 20; 100% / 100%
   * - DRC markers; LVS
     - 0; clean
     - 0; clean
     - 0; clean

The survivor is the ring's ``new_request`` held at 1 in the request-data logic, as in every
release before. Every own check passed on both databases and netlists, with the figures of G13:
floorplan, routing layers, scan flush through 16 chains of 322 to 349, the self-test with the
kit's SRAM models, four-state reset (8 runs), FIFO to ``fail_flag`` in 3 core cycles, clock trees,
scan-in hold, the scan-enable reports, ``equiv`` in mode 11, hold buffers (585, 1.53%) and 975
rows filled edge to edge. ``make fifo-crossing`` passed in the ECO's sign-off::

    FIFO CROSSING PASS: 720 trials, movement 50 ps per cycle

Paths through the change
------------------------

``make eco-paths JOBS=8`` (80 s, beside the release runs) times the worst path through each gate
of the three changes before and after, with each database's sign-off parasitics
(``g14_touched_paths.txt``). Slack in ns, setup and hold:

.. list-table::
   :header-rows: 1

   * - Pin, mode
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - ``rx_clear``'s gate (``_26457_/Y``), func
     - 7.483 / 0.554
     - 7.972 / 0.554
     - 8.804 / 0.199
     - 8.995 / 0.199
   * - reset where it fans out (``wire12301/X``), func
     - 6.574 / 1.559
     - 7.972 / 1.358
     - 8.429 / 0.615
     - 8.995 / 0.532
   * - ``rx_clear``'s gate, capture
     - 8.932 / 0.554
     - 8.935 / 0.554
     - 9.392 / 0.199
     - 9.393 / 0.199
   * - ``rx_clear``'s gate, the flow's own mode with ``test_mode`` and ``scan_en`` free
     - -1.509 / 0.332
     - -1.019 / -0.065
     - 2.547 / -0.138
     - 2.739 / -0.293

mbist gives the func figures and shift no worse. The paths of the changes of releases 1.1 and 1.2
keep G13's figures to 0.1 ps. The last line is the flow's own mode, which sign-off does not time: it lets
``test_mode`` change at speed, and its misses start at ``test_mode``, which selects the reset pin
in scan mode. ``test_mode`` is held in every sign-off mode and changes only while ``rst_core_n``
is low (integration notes, Open items). ``make static-pins`` on both databases gave G13's
figures in every sign-off mode. With ``test_mode`` freed in func, release 1.3's worst setup from
``test_mode[1]`` is -1.948 ns at the slow corner, against release 1.0.3's -2.417 ns into the
FIFO's storage, which no longer sees the reset select, and ``rst_rx_n``, bounded, keeps 7.009 ns
(6.042 ns before). Hold from ``test_mode`` is -1.621 ns in both, at the bitmaps' memory enables.

Hand-off and other reports
--------------------------

``make handoff JOBS=8`` passed in 387 s (``g14_handoff/excerpts.txt``, with the ECO's IR maps).
Both sets of per-mode hold reports equal sign-off's to 0.1 ps (worst 0.046 ns fast, func), the
timing models lie within 0.01 ps of flat timing at both corners, and the IR reports give release
1.3 5.22 mV (0.435%) on VDD at 1.25 times the functional march and 3.78 mV (0.315%) with the
shift workload, the figures of release 1.0.3. ``make records RUN=g14`` wrote the setup paths of
G12's file again, and ``make picture`` and ``make eco-picture`` wrote the committed
``layout.png``, ``layout_eco.png`` and ``layout_eco_fifo.png`` byte for byte, and
``layout_eco_rx_reset.png``.

Times
-----

``make signoff JOBS=8`` 7,170 s (120 min) with exit status 0, while CI ran on another clone for
its first 14 minutes; ``make handoff JOBS=8`` 387 s with exit status 0; then the two release runs
side by side at four jobs each, with the reports above beside them::

    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ovada_eco: 31 passed; not applicable: rebuilt, levels, faults

in 1,928 s (chip) and 2,152 s (ECO), both with exit status 0.

Repeat
------

Run E4 is the development build in ``/work``'s checkout: the released chip from an empty
``build/`` (run E3), and the ECO's stages rebuilt since, the last time with the stage inputs of
c771f9c. ``scripts/compare_builds.py`` on E4 and G14 gave ``COMPARE PASS: 46 of 46 files
equal``, from ``1_synth.v`` to both GDS. Release 1.0.3's final files have G13's hashes.

CI
--

``bash .ci/run`` on a fresh clone of c771f9c, with an empty ``HOME``: ``ci: 6 passed, 0 failed``,
in 846 s, and on a fresh clone of the record's commit (2e1e5e6): ``ci: 6 passed, 0 failed``, in
654 s.

Not checked
-----------

- The chip's testbench has no run for this change: its RTL runs without delays, so one crossing
  cannot arrive after another, and it may not look inside the design. The FIFO's own testbench
  covers it, on the RTL only, and sign-off's mutants do not run that testbench.
- The FIFO testbench delivers a crossing exactly one core edge late at every edge. It models no
  metastability at a single edge, and where a movement ends exactly on a core edge it takes one
  of the two possible orders.
- Its 20-cycle start bound is counted from the FIFO's own ``rst_rx_n``, behind the chip's reset
  synchronizer. The specification counts from the pin, two to three cycles earlier; the worst
  start seen was 8 cycles.
- The second error in a clear's decode cycle while bit 4 already reads 1 is still covered by the
  release 1.2 review's simulation only.
