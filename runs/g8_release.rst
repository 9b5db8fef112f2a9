G8: release 1.1
===============

Release 1.1 is run G8: release 1.0.1's routed database after the metal-only ECO that enables a
compare only while ``running`` is 1 (plan, Release 1.1). It ran in a fresh clone of commit
2a69557 whose build was seeded with G7's finished build of the released chip (``build/flow``,
``build/checks``, ``build/handoff`` and ``make signoff``'s two sign-off outputs). The flow scripts
are those of G7, so every stamp of the released chip matched and no stage of it ran again. In
the clone ``make signoff-eco JOBS=8``, ``make handoff-eco JOBS=8`` and ``make eco-paths JOBS=8``
ran one after another, and then ``signoff run signoff/ovada_eco.toml --release`` and
``signoff run signoff/ovada.toml --release`` side by side at four jobs each, with nothing changed
in between.

The parts took, on this machine: the seeding 5 s, ``make signoff-eco JOBS=8`` 3,670 s (61 minutes:
the patched copy and its synthesis, the net finder, the three ECO stages and the GDS, the ECO's
sign-off with both workloads, and every own check), ``make handoff-eco JOBS=8`` 156 s,
``make eco-paths JOBS=8`` 66 s, and the two release runs side by side 2,237 s and 2,144 s. Every
part passed::

    SIGNOFF PASS ovada_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco exit 0
    make handoff-eco exit 0
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovada_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first line is ``make signoff-eco``'s recorded run, the last two the release runs. With G7's
98 minutes for ``make signoff`` of the released chip, a whole ``make signoff`` from a clean checkout
takes about 2 hours 40 minutes here, ``make handoff`` about 6 minutes, and the two release runs
about 37 minutes side by side. G8 resumed from G7's build because G7 had already run in this
session.

Every own check passed on the ECO's database and netlist: floorplan (the utilization printed and
not judged on a routed database), routing layers, scan flush through the 16 chains, self-test with
the kit's SRAM models (2 seeds), four-state reset (8 runs), FIFO latency (3 stages), the clock
trees (equal to G7's), scan-in hold (5.133 / 2.037 ns), hold buffers (398, 1.04%) and the filled
rows. The floorplan check still counts the two spares that the change uses among the 319. The
hand-off checks passed: both timing models within 2 ps of flat timing, the LEF and each SPEF
complete, and the eight hold reports equal to sign-off's.

Two earlier starts of the same procedure were stopped and are not release runs. The first, at
1eb7794's parent c7ddace, was stopped during sign-off when the own floorplan check was found to
fail on any routed database (E1's record). The second, at 1eb7794, passed every check of
``signoff/ovada_eco.toml`` but power and IR, which stopped with
``error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases,
...``. The bench runs of the patched copy carry ``+cases=`` and are named after it, and the
configuration now names the workloads that way.

The change
----------

``eco/find_nets.py`` found the nets in G7's final netlist::

    Compare enable register u_core.u_fail.u_delay_line.read_compare$_SDFF_PN0_ drives _35486_, whose output _14773_ reaches the compare stage
    Complement of running: _08782_ (_27984_), 5 candidates, cone of 20 inputs
    Running: net12233 (wire12233 sg13g2_buf_8), strongest of 2 copies

``7_1_connect`` took ``spare_21_inv_0`` and ``spare_21_nand2_0``, 134.8 um from the NAND4
(Manhattan), and the detailed route of the touched nets ended with 0 violations. Their wire
lengths, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
     - Added (um)
   * - ``net12233`` (copy of ``running``)
     - 396.9
     - 515.4
     - 118.6
   * - ``eco_failing_n``
     - 0.0
     - 151.2
     - 151.2
   * - ``_14773_`` (compare net)
     - 29.9
     - 133.4
     - 103.5
   * - ``eco_failing``
     - 0.0
     - 8.8
     - 8.8
   * - ``spare_21_tie_low_1_net``
     - 39.1
     - 41.6
     - 2.5
   * - ``spare_21_tie_high_net``
     - 24.7
     - 24.7
     - 0.0

``7_2_antenna`` found no violation in its first round, and every stage found the 975 rows filled
edge to edge. ``eco/layer_changes.py`` on the released and the ECO's DEF:

::

    Components equal
    Special nets equal
    Nets with changed wiring: 6 (_14773_, eco_failing, eco_failing_n, net12233, spare_21_tie_high_net, spare_21_tie_low_1_net)
      Metal1         6 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Metal2         6 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Metal3         6 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Metal4         2 nets, for example _14773_, net12233
      Metal5         1 nets, for example net12233
      Via1           6 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Via2           6 nets, for example _14773_, eco_failing, eco_failing_n, net12233
      Via3           2 nets, for example _14773_, net12233
      Via4           1 nets, for example net12233

The touched nets gained 384.6 um of wire in all, and no other net changed.

Sign-off's ``frozen`` check found no change of ports, pins, pin order, outline, placement, base
layers, clock tree, TopVia1, TopMetal1, TopVia2 or TopMetal2, with 6 nets rerouted, and the goals
hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. The masks that
change are Metal1 to Metal5 and Via1 to Via4.

Slack of the touched paths
--------------------------

``make eco-paths`` timed the worst path through each gate of the change, with each database's
sign-off parasitics, in every mode and in the flow's own mode (``free``, with ``test_mode`` and
``scan_en`` free) at the slow and fast corners. In mbist, shift and capture the compare is held
off by case analysis (functional mode is 0), so no path through the compare gates is timed there,
and no path from ``test_mode`` or ``rst_core_n`` into the compare stage is timed in any sign-off
mode. Each mode holds ``test_mode`` constant. Outside scan mode ``rst_core_n`` reaches only its
synchronizer, and in shift and capture it is held inactive (SDC, Reset pins), so it reaches the
compare stage, through the scan-mode reset multiplexer, only in the flow's own mode. Setup and hold slack in ns, before and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Through
     - Before, setup / hold
     - After, setup / hold
   * - func, slow
     - compare gate
     - 3.0452 / 1.0924
     - 2.2995 / 1.4734
   * - func, slow
     - copy of running
     - 0.8864 / 2.5016
     - 0.8586 / 2.2706
   * - func, slow
     - spare NAND2
     - (new gate)
     - 2.2995 / 1.4734
   * - func, slow
     - test_mode[1] to compare stage
     - none / none
     - none / none
   * - func, slow
     - rst_core_n to compare stage
     - none / none
     - none / none
   * - func, fast
     - compare gate
     - 7.2147 / 0.4166
     - 6.9696 / 0.5446
   * - func, fast
     - copy of running
     - 6.2118 / 0.8900
     - 6.2088 / 0.7856
   * - func, fast
     - spare NAND2
     - (new gate)
     - 6.9696 / 0.5446
   * - func, fast
     - test_mode[1] to compare stage
     - none / none
     - none / none
   * - func, fast
     - rst_core_n to compare stage
     - none / none
     - none / none
   * - mbist, slow
     - copy of running
     - 0.8864 / 2.5016
     - 0.8586 / 2.5106
   * - mbist, fast
     - copy of running
     - 6.2118 / 0.8900
     - 6.2088 / 0.8901
   * - shift, slow
     - copy of running
     - 0.8864 / 2.5016
     - 0.8587 / 2.5106
   * - shift, fast
     - copy of running
     - 6.2118 / 0.8900
     - 6.2089 / 0.8902
   * - capture, slow
     - copy of running
     - 0.8864 / 2.5016
     - 0.8586 / 2.5106
   * - capture, fast
     - copy of running
     - 6.2118 / 0.8900
     - 6.2088 / 0.8901
   * - free, slow
     - compare gate
     - 2.8177 / -0.3527
     - 2.0999 / 0.0207
   * - free, slow
     - copy of running
     - 0.8864 / 2.5016
     - 0.8586 / 2.2706
   * - free, slow
     - spare NAND2
     - (new gate)
     - 2.0999 / 0.0207
   * - free, slow
     - test_mode[1] to compare stage
     - 1.1128 / -0.3527
     - 1.0858 / 0.0207
   * - free, slow
     - rst_core_n to compare stage
     - 4.5491 / none
     - 4.5164 / none
   * - free, fast
     - compare gate
     - 4.1242 / -0.3432
     - 3.8881 / -0.2178
   * - free, fast
     - copy of running
     - 6.2118 / 0.8900
     - 6.2088 / 0.7856
   * - free, fast
     - spare NAND2
     - (new gate)
     - 3.8881 / -0.2178
   * - free, fast
     - test_mode[1] to compare stage
     - 3.3977 / -0.3432
     - 3.3886 / -0.2178
   * - free, fast
     - rst_core_n to compare stage
     - 7.8392 / none
     - 7.8296 / none

The whole report, with the inverter's pins and ``test_mode[0]``, is ``g8_touched_paths.txt``.

The new inverter and NAND2 add about 0.75 ns to the paths through the compare gate, more than
review item R15's estimate of 0.3 to 0.5 ns, and they keep more than 2.2 ns of setup slack. The
copy of ``running`` lost under 0.03 ns. In the flow's own mode the paths from ``test_mode`` into
the compare stage show negative hold at the fast corner before and after the change. That mode is
not a sign-off mode, because ``test_mode`` is static and every sign-off mode holds it, so the plan's
fallback (the gate on the delay line's compare bit one cycle earlier) was not needed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (G7)
     - Release 1.1 (G8)
   * - Setup, func / mbist / shift / capture, slow (ns)
     - 0.106 / 0.106 / 0.166 / 0.106
     - 0.106 / 0.106 / 0.166 / 0.106
   * - Hold, worst of every mode and corner (ns)
     - 0.048 (func and mbist, fast)
     - 0.048 (func and mbist, fast)
   * - Hold per mode, slow / fast (ns), from the hand-off reports
     - func 0.119 / 0.048, mbist 0.119 / 0.048, shift 0.221 / 0.059, capture 0.221 / 0.059
     - the same
   * - Static IR drop on VDD at 1.25 times the power, func / shift
     - 5.27 mV (0.439%) / 3.78 mV (0.315%)
     - 5.27 mV (0.439%) / 3.78 mV (0.315%)
   * - Power, functional march / shift load (mW)
     - 129.55 / 74.86
     - 129.55 / 74.86
   * - Standard cells placed and routed, utilization
     - 31,544, 55.8%
     - 31,544, 55.8%
   * - Cells synthesized (sign-off's count)
     - 23,776
     - 23,770 (patched RTL)
   * - Wire length (um)
     - 2,893,220
     - 2,893,606
   * - Cells added, removed, moved, resized
     - (release 1.0.1 is the start)
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - (release 1.0.1 is the start)
     - 6
   * - Masks changed
     - (release 1.0.1 is the start)
     - Metal1 to Metal5, Via1 to Via4; TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged
   * - Clock trees, slow: func insertion and skew, shift groups' worst skew
     - 2.879 ns, 0.407 ns; 0.310 ns
     - 2.879 ns, 0.407 ns; 0.310 ns
   * - Hold buffers
     - 398, 1.04%
     - 398, 1.04%
   * - DRC, LVS, antenna nets
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, mutants
     - 100% / 100%; 30 of 30, 19 of 20
     - 100% / 100%; 30 of 30, 19 of 20

The hazard case
---------------

The patched bench's ``test=late_latency`` run (interface specification, Receive FIFO and receive
valid) fails on the released RTL and on G7's final netlist, and passes on the patched RTL and on
the synthesized and final netlists of G8. On the released RTL (Verilator, the bench's own build)
and on G7's final netlist (the ECO sign-off's gate-level build of the patched bench, with G7's
flattened netlist in place of G8's, seeds 1 and 2), it stopped in the round with the ring's map
read::

    [811920.0 ns] CHECK FAILED: fail_flag raised where no compare may act
    ... 13 such lines, to 812040.0 ns
    [812045.0 ns] %Error: bench_sram_array.v:181: Assertion failed in ovada_tb.dut.u_u_core.u_fail.u_map.u_bitmap2.u_macro.u_array: SRAM ovada_tb.dut.u_u_core.u_fail.u_map.u_bitmap2.u_macro.u_array: one port reads word 160 while the other writes it

On the released RTL each round was also run alone with a copy of the bench that selects rounds
(not committed): the ring's map write read back 0xffff8001 for 0x1 with 46 failing lines, the raise
by 15 gave one extra flag and ``FAIL_COUNT`` 17 for 16, and the raise by 14 and the raise during
clear map passed, as they must on either release. The released RTL is the mutant that drops
``running`` from the new enable, so the case kills it. Sign-off's own draw of mutants for the
patched copy did not pick that mutant.

Not run or open
---------------

The rounds of the hazard case aim the ``LATENCY`` write at the first cycle after ``running`` falls
with this bench's clock phases, which are tighter than the specification's two to three cycles of
ring latency. The run at ``L`` = 4 meets a true latency of 8 in this bench, which the generator
checks does not change its outcome. The round with ``L`` raised during clear map, like the raise by 14, passes on
release 1.0 too, because the ring can reach the map only in the natural order there (clear map at
the first accepted cycle, then ``LATENCY`` about 255 cycles later), so it shows the outcome and does
not tell the releases apart. A stale compare on release 1.0 shows only where the bench's random
idle word differs from the expected data, which it misses with a chance of 2^-16 per vector; the
released RTL and netlist failed with every seed tried (1, 2, 3 and 7 on the RTL, 1 and 2 on the
netlist). The same mutant in the ring's request copy survives as in release 1.0.1.
