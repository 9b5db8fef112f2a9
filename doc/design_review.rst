Design review
=============

The implementation plan was reviewed against the requirements by reading it and working concrete
cases through it cycle by cycle, covering area and pin counts, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. The first review found R1
to R14, a second review of the corrected plan found S1 to S3, and the plan was changed for every
finding except R14. A third review, of the changes made after the second full pass (the ring's
request stage, the ``fail_flag`` and ``pat_data`` pad registers, the clock tree from one trunk,
the Metal5 grid and the pad straps), found T1 to T14. The change of release 1.1 (Release 1.1 in
the plan) was reviewed in the same way. It worked the stop, the start, the self-test, both
resets, a FIFO error, ``L`` at 4 and at 47, ``L`` raised and lowered, and a ``LATENCY`` write during
clear map through the specification and the RTL, and found no failing case. The last legitimate
compare comes 11 cycles before ``running`` falls, a stale compare needs a start within about 28
core cycles of the ``LATENCY`` write while one ring frame takes 255, and the map is written only by
the clear sequence, the ring and the gated update. It left one budget item, R15. The change of
release 1.2 (Release 1.2 in the plan) was reviewed the same way, working the write of 1 to
``STATUS`` bit 4 at every cycle around a FIFO error and every other command that acts one cycle
after its decode. It found no failing case in the change, and two
faults elsewhere, V1 and V2. For release 1.3 every pair of the receive FIFO's crossings was
worked through for an order that the core depends on (plan, Release 1.3).

The column *Covered by* names the testbench run (``test=NAME``) or the check that covers each
finding, and *Last run* the run of the record that last ran it. G14, releases 1.0.3 and 1.3, is the latest
full pass of the released chip and of its ECO, whose benches ran every test on the RTL and on the
synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - R1
     - ``rst_rx_n`` pulses or ``clk_rx`` stops in mid-pattern. The FIFO restarts, but vectors
       keep being compared against a held word and land in the map as fails, and after the
       restart ``L`` may be a cycle off.
     - high
     - A core-domain receive-valid bit gates every compare and map update. Any reset, FIFO
       restart or FIFO error clears it, and only a write of a legal ``L`` sets it.
     - ``test=rx_loss``
     - G14
   * - R2
     - With ``pat_clk`` stopped in capture, the outputs are timed from ``clk_core``, and the
       clock insertion, flop, scan-out mux and 4.3 ns pad exceed the 5.2 ns left by the budget.
       In functional mode, output hold misses by about 0.4 ns at the fast corner.
     - high
     - ``pat_clk`` runs in every mode but shift, and its gate takes ``clk_core`` at the
       ``clk_core`` pad, ahead of the tree, so the outputs lead it by about 2.3 ns at the slow
       corner.
     - sign-off output setup and hold in ``func`` and ``capture`` (run F2, tapped 0.8 ns ahead of
       the latest register: output hold -0.21 ns at the fast corner, open; run S5, tapped at the
       pad: 0.19 ns on the routed database)
     - G14
   * - R3
     - A reset synchronizer stage on a chain clears its domain during random-fill shift, so
       the chains unload zeros and the shift activity for IR is wrong.
     - medium
     - Reset synchronizers and the phase counter stay off the chains. In scan mode each reset
       comes from its pin after the synchronizer.
     - floorplan check at placement: synchronizer stages and the phase counter stay plain
       flip-flops (passes, run F1); scan flush on the final netlist (passes, run F1)
     - G14
   * - R4
     - In a Y-fast march failing every read, port A reads the row-counter word that port B
       writes at the same edge on 1022 of 1024 reads. The macro does not define that case and
       its model would not show it.
     - medium
     - An update that matches either of the two ahead does not enable port A and takes the
       forwarded value. The SRAM wrapper asserts that port A never reads the word being written.
     - ``test=failmap``, ``test=workload``
     - G14
   * - R5
     - An asynchronous reset 0.3 ns after a write edge clears address and enable registers
       inside the macro's hold window, so a half-cleared address is written.
     - medium
     - Registers on SRAM pins have no reset, and the enables drop at the next edge. S1 extends
       this to synchronous reset throughout.
     - ``test=resets``
     - G14
   * - R6
     - An element of one vector that loops back waits for a two-cycle descriptor read, giving
       7 vectors in 9 cycles.
     - medium
     - Each loop level keeps its first descriptor in a register, and the next descriptor is read
       two cycles ahead.
     - ``test=patterns``
     - G14
   * - R7
     - Shifting the next daisy-chained frame while a request is pending changes the request, and
       the response would be loaded into a shifting register.
     - medium
     - Separate request and response registers. The least ``ring_load`` spacing is 16 ring
       cycles, and an early frame is answered *overrun*.
     - ``test=ring``
     - G14
   * - R8
     - ``clk_rx`` was placed among the returned data on the west, where the requirements put
       clocks on the south.
     - low
     - ``clk_rx`` is the south pad nearest the west side, beside the reserved pads.
     - floorplan check of pad sides (passes at placement, run P3)
     - G14
   * - R9
     - After a self-test ``BIST_EN`` stays high, so a ring table write is dropped and a read
       returns stale data, both with good status.
     - low
     - Ring memory access is refused outside functional mode.
     - ``test=mbist``
     - G14
   * - R10
     - A ring map read sent after the last vector but before its update retires (about
       8 + ``L`` + 4 cycles) meets a live update.
     - low
     - A pattern counts as running until its last compared vector has retired from the map.
     - ``test=workload`` (a map read loaded right after the last vector)
     - G14
   * - R11
     - A FIFO start offset of 1 or 3 leaves the read side only 10 to 20 ns of ``clk_rx`` phase
       movement before an underflow or an overflow on one side. ``L`` = 0 reads the entry being
       written.
     - low
     - The start offset is 2: the read side sees three words at its first read and flags an
       error at zero or at six, so the phase may move by 20 to 30 ns either way (plan, Receive
       FIFO), and the FIFO holds at most seven words before an overflow is flagged. ``L`` runs
       from 4 to ``DELAY_DEPTH`` - 1. Other values are refused.
     - ``test=rx_loss``, ``test=ring``
     - G14
   * - R12
     - About 120 mA enter through six VDD pads. A 5 um TopMetal2 ring between pads 1.4 mm apart
       drops about 40 mV at 10 mA, against 19 mV for 1.6%.
     - medium
     - The core ring and the pad connections are sized for the drop (15 um on TopMetal1 and
       TopMetal2, about 2.3 mV).
     - sign-off IR in ``func`` and ``shift``, fed from the pads only (run F2: functional VDD
       0.32%, VSS 0.30%; shift with random fill VDD 0.19%, VSS 0.15%)
     - G14
   * - R13
     - With bitmap 0 and 1 lifted above the 200 um keep-out, only about 450 um of core height
       is left for both channels, the gap and the north strip.
     - medium
     - Bitmap 0 and 1 sit on the south edge east of the keep-out, which leaves 655 um, and the
       delay line moves to the east strip.
     - global routing of the first full pass: no overflow, 13% of the capacity used (run F1)
     - G14
   * - R14
     - The cells limit of 60,000 with the 1.5 size ratio accepts 90,000 cells, three times the
       estimate, which would fill the core to 79%.
     - medium
     - No change. The estimate moves by half with synthesis settings, and the outline is fixed
       from the frozen netlist, so a larger netlist makes a larger die. ``DELAY_DEPTH`` is 48 for
       the longest round trip (T9), and the count is measured at every synthesis.
     - cell count at every synthesis, in the runs table (depth sweep S16, S32, S48)
     - G14

   * - S1
     - An asynchronous core reset just before a clock edge clears the address flops at once
       while the enable register still captures 1, so a wrong SRAM word is written.
     - medium
     - Every domain uses its synchronized reset synchronously, and registers on SRAM address
       and data pins have no reset.
     - ``test=resets``; the reset check on the placed netlist (only the phase counter keeps a
       live asynchronous clear)
     - G14
   * - S2
     - Scan-in hold was checked against an internal clock point instead of the ``clk_core``
       pad, which hides the insertion delay from the pad to the group gates.
     - medium
     - Twelve delay cells on each chain's scan-in branch. The sign-off timer does not take
       ``-source_latency_included``, so our own report times scan-in hold from the ``clk_core``
       pad through the group gate's insertion.
     - own scan-in hold report on the final database (run F1: +1.31 ns at the fast corner)
     - G14
   * - S3
     - The tester cannot see the shift phase, and the phase after capture was undefined.
     - medium
     - The phase counter holds in capture, ``scan_en`` changes only at phase 0, and
       ``fail_flag`` shows the phase-0 marker in shift.
     - ``test=shift``
     - G14
   * - T1
     - A VSS pad strap on the east or west side, drawn on its TopMetal1 pin, crosses the outer
       VDD ring's TopMetal1 side and shorts it. Dropping those straps would leave both sides
       without a VSS pad.
     - high
     - The layout already draws those straps on TopMetal2 over TopVia2 cuts, and the plan now
       says so (Core ring and pad connections).
     - sign-off routing, LVS and DRC on the routed database with the new straps (run S8: no short,
       LVS clean, no marker)
     - G14
   * - T2
     - ``pat_clk`` stopped while the core was in reset, and ``clk_rx`` is its returned copy, so a
       core reset stopped the receive clock within three cycles and the receive side was cleared
       only if the board's round trip was long enough.
     - high
     - ``pat_clk`` now runs in every mode but shift, a core reset included. The outputs sit at
       their reset values meanwhile.
     - ``test=resets`` and the bench's release of ``rst_rx_n`` on a running ``clk_rx``
     - G14
   * - T3
     - The tester strobes the phase marker 5.5 ns after each edge, which sees the value of edge
       n-2 at the slow corner and of n-1 at the fast one.
     - high
     - No change. The marker is two edges wide and the tester strobes it 4.5 ns before the
       second ``clk_core`` edge after the one that changed it (Phase marker), where the value is
       stable at every corner. The hold check stays at the launching edge.
     - sign-off output timing of ``fail_flag`` in shift (multicycle of two); ``test=shift`` and the
       scan flush, which check the marker at every edge
     - G14
   * - T4
     - The output-window table leaves out the 5% derates, which take about 0.6 ns of setup and
       0.25 ns of hold.
     - medium
     - The table stays a nominal derivation. The figures that count are sign-off's, with the
       derates, and the plan quotes them next to it.
     - sign-off output setup and hold at three corners (run S5: 0.19 ns hold at the fast corner)
     - G14
   * - T5
     - An SRAM clock lead of 0.2 ns is short of the 0.24 ns that the SRAM input hold needs, so
       most of the 2,450 SRAM input pins would need a delay cell, about 7% of the cell area.
     - medium
     - No change. The hold repair measures it, and the hold buffers are counted against the 8%
       limit after routing.
     - own hold-buffer report on the final database
     - G14
   * - T6
     - ``rtn_data`` and the ring inputs in capture meet group clocks with the full insertion,
       and their delay cells were sized for the short ``clk_rx`` tree.
     - medium
     - The hold repair of the capture mode, last on extracted parasitics, adds the cells that
       capture needs, and keeps them off nets with little slow-corner setup slack.
     - sign-off input hold in ``capture`` at three corners (run S5: ring inputs 0.09 ns at the fast
       corner)
     - G12 (hold met, capture setup met with 0.16 ns)
   * - T7
     - The ring's answer crosses the die to the register file in one cycle, the shape of path
       that missed setup by 4.5 ns on the request side, and the request stage is not pinned
       beside its macros.
     - medium
     - No change. The answers leave their units from registers, and the request stage's only
       loads are in its unit, so the placer keeps it there. Sign-off's setup measures both.
     - sign-off setup at the slow corner on the release run
     - G14
   * - T8
     - The requirements have the sequencer drive all ten SRAMs' BIST ports, while the plan has
       a separate self-test controller.
     - medium
     - No change. The self-test controller is part of the pattern generator next to the
       sequencer, and it drives the ten BIST ports in self-test mode.
     - ``test=mbist`` and ``test=mbist_fault`` on RTL and on the final netlist
     - G14
   * - T9
     - The delay-line depth reads as chosen to reach a cell count.
     - medium
     - The plan now gives the depth's reason, the longest round trip in the accepted range. No
       logic was added to reach a size.
     - depth sweep S16, S32, S48
     - S16, S32, S48
   * - T10
     - The insertion budget's parts add up to 2.80 ns against 2.83 ns measured on the same
       global routes, and the trunk length is given two ways.
     - low
     - The budget is a derivation and the measured figure is the one judged. No change.
     - own clock-tree report
     - G14
   * - T11
     - The self-test is on group 3 in two sections and on group 0 in two others, and the
       output registers' groups disagree between Clocks and Modes and scan.
     - low
     - Corrected in the plan: the self-test is on group 0, and each ``pat_data[c]`` register is
       in group ``c / 4``.
     -
     - not run
   * - T12
     - The test enable of the delay-line entry gates and SRAM gates is not stated, and without it
       the entry registers do not shift.
     - low
     - No change to the design. The scan flush shifts through every register of every chain.
     - own scan flush on the final netlist
     - G14
   * - T13
     - The IR limit is taken at 1.2 V while the targets are listed at 1.08 V, and the pad cell's
       resistance has no line.
     - low
     - No change. The measured drop is about a fifth of the limit at either voltage, and the
       sign-off IR check feeds the grid from the pad pins.
     - sign-off IR in func and shift
     - G14
   * - T14
     - The layer rule counts 69 pad links where the two reserved analog pads would make 71.
     - low
     - No change. The reserved analog pads get no bond pad, so 69 is right.
     - floorplan check (pads) and the routing-layer check
     - G14
   * - R15
     - ``test_mode`` and ``rst_core_n`` (5 ns input budget) reach the compare-stage registers.
       The spare NOR2 and inverter of release 1.1, about 105 um from those registers, add about
       0.3 to 0.5 ns to these paths, and before repair one of them showed -0.49 ns into
       ``failed``.
     - low
     - The ECO's sign-off times every mode at every corner, and the run record gives the slack of
       these paths before and after. If they miss, the gate goes on the delay line's compare bit
       one cycle earlier, where ``running`` is still 1 for the last vector.
     - ECO sign-off timing, and ``make eco-paths`` (no such path is timed in a sign-off mode,
       where ``test_mode`` is constant; the paths through the new gates keep 1.88 ns of setup)
     - G14

Scan enable review
------------------

A reading of release 1.0.2 and a measurement on its database found that no sign-off mode timed
the transitions of ``scan_en``, that the netlist did not ignore ``scan_en`` outside scan mode,
and that group 0's first shift edge after capture was timed nowhere. U1 to U5 are those
findings, and U6 to U10 the cases that the plan of the fix had to handle. Release 1.0.3 fixes
them in the flow and the constraints (plan, Scan enable and Capture).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - U1
     - ``scan_en`` is held by case analysis in every sign-off mode, while the tester changes it
       at speed before and after the capture edge. Freed in capture, release 1.0.2 misses setup
       into the group gates' enables and hold at the SCE pins at both corners.
     - high
     - Capture leaves ``scan_en`` free with its 0 to 5 ns budget, and the stitch stage builds a
       distribution for its windows: a buffer at the pad, a delayed trunk to the clocking logic,
       and an H-tree to the SCE pins that arrives after the latest register clock.
     - sign-off timing in capture at every corner, and the scan-enable report at the clock
       tree and on the extracted database (``make scan-enable-cts``, ``make scan-enable-check``)
     - G14
   * - U2
     - The SCE pins take the ``scan_en`` pad directly, so with ``test_mode`` at 00, 01 or 11 and
       ``scan_en`` high every scan flip-flop takes its scan input, against the pin table.
     - high
     - The SCE pins take a decode of ``scan_en`` with ``test_mode`` = 10.
     - sign-off's equivalence with ``scan_en`` free and ``test_mode[1]`` low (00 and 01), a
       second with ``test_mode[0]`` high (01 and 11, ``make mode11-equiv``), and the floorplan
       check's SCE rule
     - G14
   * - U3
     - Group 0 shifts at the ``clk_core`` edge after the capture edge, but its first bit out
       reaches ``pat_data`` 7.9 ns after the edge (7.35 ns in release 1.0.3), and capture timed the pins only against
       ``pat_clk`` and shift against a 40 ns group clock.
     - medium
     - The cycle after the last capture edge lasts at least 40 ns (interface specification,
       Scan). Capture times ``pat_data``, which carries the first scan-out bit there, against
       ``clk_core`` alone, and the chain heads from ``rtn_data``, both over four periods, with
       that rule as the reason.
     - sign-off timing in capture
     - G14
   * - U4
     - The README claimed the static pins' 5 ns met in every mode and corner, while
       ``scan_en`` and ``test_mode`` were timed in none.
     - low
     - The README names for each static pin the modes that time it and its worst slack.
     - ``make static-pins`` on the signed-off database
     - G14
   * - U5
     - The notes that sign-off prints (what a check left out or estimated) were in no record.
     - low
     - The release record lists each note, what it leaves unchecked and what covers it.
     - the release record
     - G14
   * - U6
     - Stages read modes on top of one another, so a constant that an earlier mode set on
       ``scan_en`` would stay, and repair in capture would never see its paths.
     - medium
     - Every mode first takes the case analysis off ``test_mode`` and ``scan_en``, and every
       stage stops when a mode's pins do not read as that mode sets them.
     - the mode-pin line of every stage log; seen to stop on a copy of the constraints without
       the reset
     - G14
   * - U7
     - Mode 11 is not covered by an equivalence that holds ``test_mode[1]`` low, and a decode of
       ``test_mode[1]`` alone would let ``scan_en`` act in mode 11.
     - medium
     - The decode is ``scan_en`` and ``test_mode`` = 10 (a NAND3B taking ``test_mode[0]``
       inverted).
     - ``make mode11-equiv``, and the floorplan check, which traces the decode's three inputs
       to their pads
     - G14
   * - U8
     - The phase counter, the group gates' latches and the ``fail_flag`` register take
       ``scan_en`` too. An early rise after capture would advance the counter on the capture
       edge, so every later shift would be one group off.
     - high
     - The delayed trunk puts the gate enables after the clock at the gates. The phase counter
       and ``fail_flag`` register sit beside the decode, and the hold repair after the clock
       tree delays their inputs.
     - the scan-enable report, which times and lists every endpoint of ``scan_en`` by kind
     - G14
   * - U9
     - The placement estimate misses extracted hold by 0.27 to 0.44 ns, cells that repair adds
       at SCE pins would go unseen, and the hold-buffer share counted only cells named by repair.
     - medium
     - The tree's earliest arrival is aimed 0.45 ns after the latest register clock at the fast
       corner on the estimate, and checked on the extracted database. The report lists hold
       cells on the paths from ``scan_en`` and any cell between the decode and the SCE pins not
       built by the stitch stage. The hold-buffer count takes in the scan delay cells.
     - ``make scan-enable-cts``, ``make scan-enable-check``, ``make hold-buffer-check``
     - G14
   * - U10
     - Release 1.1.2's log would say that it did not start from a released base if release
       1.0.3's database hash were recorded after the release run.
     - low
     - The hash was recorded from a clean build of an earlier commit (run D4) before the release
       run.
     - the ECO's first stage log and ``make signoff``'s summary
     - G14
   * - U11
     - The hand-off's timing-model check asked setup and hold arcs of every input that func does
       not hold by case analysis, so it failed on ``scan_en``, which func leaves free and the
       decode leaves without a timed path (run G11).
     - low
     - An input from which flat timing finds no timed path must have no arc, and the check's
       report lists such inputs. It fails on a model SDC held in mode 10, where ``scan_en``
       reaches the SCE pins.
     - ``make handoff`` (timing-model check at the slow and fast corners)
     - G14
   * - V1
     - A *stop* decoded in the cycle of a pattern's last operation, or while only the drain keeps
       ``STATUS.running`` at 1, issues no operation in cycle ``d`` + 1, and the pattern's last
       vector leaves the pins in cycle ``d`` + 7 or earlier.
     - low
     - The design was right. The interface specification (Ring access while a pattern runs) now
       says that the sequencer issues no operation after cycle ``d`` + 1 and that the last vector
       leaves by cycle ``d`` + 8.
     - none
     - none
   * - V2
     - A receive reset stops the write pointer at the edge at which ``rx_clear`` rises. If the
       core's synchronizer takes ``rx_clear`` one edge after the stopped pointer, the read side
       reads once more and sees one word fewer. After 12 to 20 ns of late phase movement of
       ``clk_rx``, depending on the phase at the start, that read finds the FIFO empty and sets
       ``STATUS.FIFO error``, which a receive reset must leave as it is (interface
       specification, Resets).
     - low
     - Release 1.3: the write pointer advances and stores also at the edge at which ``rx_clear``
       rises, and is zeroed one edge later (plan, Release 1.3). Releases 1.0.3 to 1.2 keep the
       fault.
     - ``make fifo-crossing`` (the FIFO alone, each crossing one edge late)
     - G14

Release 1.1 review
------------------

The cases that the review of release 1.1 worked through, and the bench runs of the patched copy
that cover them. Each run passes on the patched RTL and on the ECO's synthesized and final
netlists in the ECO's sign-off of run G14 (and of G8 to G13 before it).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome in release 1.1
     - Covered by
   * - Stop, and start of the next pattern
     - every compare of the pattern acts, none after ``running`` falls
     - ``test=patterns``, ``test=late_latency``
   * - Self-test
     - no compare in memory self-test mode, as before
     - ``test=mbist``, ``test=mbist_fault``
   * - Core reset, receive reset, FIFO error
     - receive valid clears as before, and ``running`` clears with the core reset
     - ``test=resets``, ``test=reset_random``, ``test=rx_loss``
   * - ``L`` at 4 and at 47, raised from 4 to 47 right after a pattern, with a ring read and a
       ring write of the map word in the cycle of the former stale update
     - no flag, count or map write after ``running`` falls, the ring's access is exact, and the
       next pattern uses the new ``L``
     - ``test=late_latency``
   * - ``L`` raised by exactly 14 and by exactly 15
     - the same; in release 1.0 the raise by 15 compared one vector again
     - ``test=late_latency``
   * - ``L`` lowered
     - as in release 1.0
     - the calibration at the start of most runs, which raises ``L`` by one after each pattern and
       then writes the calibrated, lower value
   * - ``LATENCY`` written during clear map
     - refused while ``running`` is 1, else taken, with no compare until the next pattern
     - ``test=late_latency``

Release 1.2 review
------------------

The cases that the review of release 1.2 worked through cycle by cycle, in the specification and
in the patched RTL, with a simulation of the register file and the FIFO for the first three.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome in release 1.2
     - Covered by
   * - Write of 1 to ``STATUS`` bit 4 decoded in ``e`` - 1, ``e``, ``e`` + 1 and ``e`` + 2 around
       an error raised in cycle ``e``
     - set, set, cleared, cleared; release 1.1 clears it from ``e`` on
     - ``test=error_clear``
   * - A second error raised in the decode cycle of a clear while bit 4 already reads 1
     - the error stays set; release 1.1 clears it
     - none in the bench (review simulation only)
   * - A fault in cycle ``d`` + 1
     - the fault wins in the FIFO, as in release 1.1
     - ``test=error_clear`` (offset ``e`` - 1)
   * - Core reset, receive reset or FIFO restart around the write
     - the fault is 0 while the FIFO is held, so the clear acts as before; in the first cycle of a
       core reset the reset clears both registers
     - ``test=resets``, ``test=reset_random``, ``test=rx_loss``
   * - Write with bit 4 at 0, write refused while a pattern or the self-test runs
     - no clear, as before
     - ``test=ring``, ``test=rx_loss``
   * - *Start*, *stop*, *clear map*, ``LATENCY`` write, ring memory request and self-test start
     - each is judged on the state of its decode cycle, and no condition raised in that cycle
       changes its outcome one cycle later
     - the runs of release 1.1


Release 1.3 review
------------------

The pairs of receive FIFO crossings that the review of release 1.3 worked through, edge by edge in
the patched RTL, and the trials of ``make fifo-crossing`` that cover them. Each line below passes
on release 1.3's FIFO in run G14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pair of crossings
     - Outcome in release 1.3
     - Covered by
   * - ``rx_clear`` rising and the write pointer at the same ``clk_rx`` edge, at a receive reset
     - the pointer advances at that edge as at any other, so the read side finds a written word
       whether it takes ``rx_clear`` with the pointer or one edge later; releases 1.0 to 1.2 set
       the FIFO error after 12 to 20 ns of late movement (V2)
     - trials with ``rx_clear`` late
   * - ``rx_clear`` rising, and the pointer's jump to zero one edge later
     - ``rx_clear`` taken one edge late arrives with the jump at worst, and the read side holds
       on it
     - trials with ``rx_clear`` late
   * - ``rx_clear`` falling, and the pointer's first step one edge later
     - at worst taken together, and the read side starts two cycles after it sees the step, as
       after power-up
     - the restart of every trial with ``rx_clear`` late
   * - The four bits of the write pointer
     - Gray code, one bit changes at each edge; a late pointer delays the start by one cycle
       and leaves the fill the read side sees unchanged
     - trials with the write pointer late
   * - ``core_clear`` toward the write side
     - the only crossing in that direction, so no order is involved
     - trials with ``core_clear`` late
