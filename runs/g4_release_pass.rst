G4: full pass with the tight-net ECO and the power windows
==========================================================

Run G4 is ``make signoff JOBS=8`` in a fresh clone with an empty ``build/``. The clone was made
at commit e7a2ff5, which holds the ECO changes of run S9, and the flow ran there from synthesis
to the GDS. Before the sign-off command started, the clone was fast-forwarded to commit 0279c2c,
which changes only the testbench's power windows, the sign-off configuration's ``[power]``
window and documents, so the sign-off run, the shift-mode power run and the own checks are those
of 0279c2c. No stage input differs between the two commits. The hand-off views, the scan flush
against the integration notes and the self-test with the kit's SRAM models were then made in the
same build at commit dea49fe, which again changes no stage input.

A first attempt at the hand-off in that build was started with ``JOBS=4``. The thread count is
part of every stage's content stamp, so it began to rerun synthesis and the floorplan. It was
stopped within a minute, the two stamps were rewritten at eight threads, and the floorplan
database it had written was checked to give the same stamp downstream (the scan stage's stamp
was unchanged), so no later stage was affected. The synthesis and floorplan logs of G4 are those
of that attempt.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 25 checks passing::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net12542 on Metal2 at wire12541/A (ratio 307.40, at most 200.00)
    OPEN  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_pattern.u_scrambler.u_x_scramble_ram.u_macro/A_DIN[10] 0.6656 ns (at most 0.5952), ...A_DIN[14] 0.5955 ns (at most 0.5952)
    FAIL  slack        66 of 67 items passed
            fail pending/*: nothing fails under the pending row ovada:slack: remove the row

Setup and hold now pass in every mode and corner. The slack check failed only on its open-list
row, which G4 left with nothing under it and which was removed after the run. The capture miss
of G3 is gone: the worst capture path is still ``ring_load`` into the ring frame, now with
0.14 ns to spare. Of G3's 21 electrical pins, two remain, both SRAM data inputs against the
macro's own 0.595 ns slew limit. The ECO sized drivers on the round-one route, where these two
were under the limit, and the final detailed route lengthened them. One antenna violation is
new: the antenna stage inserted 175 diodes in three rounds and stopped with one net left.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3
     - G4
   * - Setup, func / mbist / shift / capture, slow (ns)
     - 0.11 / 0.11 / 0.19 / -0.42
     - 0.22 / 0.22 / 0.19 / 0.14
   * - Hold, worst of every mode and corner (ns)
     - 0.048
     - 0.046
   * - Slew and capacitance pins over their limits
     - 15 and 6
     - 2 and 0
   * - Antenna nets
     - 0
     - 1
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - Standard cells placed, utilization
     - 31,264, 55.8%
     - 31,294, 55.8%
   * - Power, functional (mW)
     - 58.6 (whole run)
     - 129.1 (over the march)
   * - Power, shift (mW)
     - 42.7 (600 edges)
     - 74.6 (second full load)
   * - Static IR, worst rail, functional / shift
     - 0.21% / 0.18%
     - 0.35% / 0.25%

The power figures differ because the windows changed (run record S9 and the integration notes,
Power and IR drop). The functional figure is now counted from 855,240 to 875,850 ns, the whole
march against a DUT that fails every read, and the shift figure from 16,390 to 32,390 ns, the
second full load of random fill.

Own checks
----------

Every own check passed except the clock tree in shift at the slow corner, where group 3's
skew is 0.682 ns against 0.6 ns (G3 0.580 ns). Its latest sink is ``u_core.u_ring.ring_addr[11]``
at 3.240 ns (G3 3.155 ns), behind the ring clock multiplexer. The cause was not traced in this
run.

.. list-table::
   :header-rows: 1

   * - Check
     - G4
   * - Floorplan, routing layers
     - pass, 31,642 routed nets
   * - Scan flush
     - pass, 16 chains of 322 to 349, 15,716 shift edges and a capture
   * - Four-state reset, FIFO latency
     - pass, 3 register stages
   * - Clock tree, func slow / fast
     - pass, insertion 2.91 / 1.32 ns, skew 0.49 / 0.24 ns
   * - Clock tree, shift slow / fast
     - fail (group 3, 0.682 ns) / pass (0.39 ns)
   * - Scan-in hold from the pad
     - pass, 4.56 ns slow, 1.77 ns fast
   * - Hold buffers
     - pass, 463 buffers, 1.23% in every mode
   * - Scan flush against the integration notes (at dea49fe)
     - pass, the same 16 chains as in the notes
   * - Self-test with the kit's SRAM models (at dea49fe)
     - pass, 2 seeds, done within 21,235 cycles

Hand-off
--------

``make handoff`` wrote every view, and its checks passed: both timing models within 2 ps of
flat timing at 30 port figures each, the LEF with every port and the die size, and each SPEF with
every routed net. The eight hold reports equal sign-off's worst hold within 0.1 ps, with no
violating endpoint. The IR reports give 5.32 mV (0.44%) on VDD in functional mode and 3.82 mV
(0.32%) in shift at 1.25 times the workload power. Excerpts and the VDD drop maps are in
``g4_handoff``.

Open after G4
-------------

The open list holds the two slew pins and the antenna net, each with its figure, and the
clock-tree skew of group 3 stands as an own-check miss. The slew pins want the ECO to size
drivers of SRAM inputs with some margin against the next route, and the antenna net a fourth
diode round or a jumper. Neither was tried, since each needs another full pass of about 75
minutes.
