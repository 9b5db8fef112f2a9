Mutants (M1 to M5, G6)
======================

M1 to M3 ran ``signoff run --only mutants`` on the RTL with the ten-run bench and stayed at 25 of
30 over all modules, one short of the 85% bar. M4 ran
``signoff run signoff/ovada.toml -j 3 --only design,bench,coverage,mutants`` after the bench
changes below and passes both draws. The same run measured coverage at 100% of lines (798 of 798)
and 100% of branches (422 of 422).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench change
     - All modules
     - Control logic
     - Survivors
   * - M1
     - first passing bench
     - 25 of 30
     - not recorded
     - 15, 18, 19, 25, 29
   * - M2
     - tables read back after the workload filled the map
     - 25 of 30
     - not recorded
     - 15, 18, 19, 25, 29
   * - M3
     - three-element inner loop with count 5; table rewrites must leave the map alone
     - 25 of 30
     - 17 of 20
     - 15, 18, 19, 25, 29; control 96, 100, 110
   * - M4
     - see below
     - 28 of 30
     - 19 of 20
     - 19, 29; control 100
   * - G4
     - none (sign-off run G4, on the draw of M5)
     - 29 of 30
     - 19 of 20
     - 19; control 100
   * - M5
     - SRAM models report a clock edge with every enable low
     - 30 of 30
     - 19 of 20
     - control 100
   * - G6
     - none (sign-off run G6, release 1.0, on the draw of M5)
     - 30 of 30
     - 19 of 20
     - control 100

One mutant in each draw was proved equivalent and is not counted (27, the reset value of the
sequencer's ring stage, and 98, the self-test start held low in one condition).

What caught the M3 survivors:

- 15 turns the FIFO's empty test into a test for eight words, so one read of an empty FIFO goes
  through before the wrapped fill level is caught as overflow. The rx_loss run now stops
  ``clk_rx`` in a sweep of passing reads over sixteen addresses with distinct words. The extra
  read compares a word from eight reads earlier and counts a fail, where none may be counted.
- 18 clocks the first stage of the core reset synchronizer on the falling edge. The resets run now
  asserts and releases ``rst_core_n`` at 10% and at 90% of a clock period. Both must leave the
  same number of vectors (3) and restart ``pat_clk`` at the same edge (the third). The mutant
  leaves 2 vectors after the early reset.
- 25 and 96 lose a loop's third descriptor copy, one where the copy is taken from the queued
  chain and one where it is taken from the table stream. The new case ``loop_replay`` has an outer
  loop of three one-vector elements at the start and, after two long sweeps, an inner loop of
  three that is already queued, both with a count that has bit 2 set. 25 issues 109 vectors for
  121, and 96 leaves a gap after the fifth vector.
- 110 lets any request with register index 6 write ``ROW_THRESH``. The ring run now reads every
  register with data in the frame, writes every configuration register while a pattern runs,
  and writes unmapped aliases of the registers (0x0104 to 0x0115), checking afterwards that no
  register changed.

The resets run also gained two checks that reach the last three uncovered branches of the
register ring. Requests loaded while ``rst_core_n`` is held low must be answered refused and
change nothing. ``rst_ring_n`` falls in one of the two ring cycles before a table or bitmap
write's load, so that the ring reset reaches the core as the request arrives or while the write
runs. The word must keep its old value or take the new one, and the first answers after the
reset must read no request.

What survives:

- 19 holds the descriptor table's clock gate open. The macro sees clock edges with its enables
  low, which only costs power.
- 29 makes the fail map answer every ring access. The owning unit answers one cycle earlier, the
  register file takes the first answer, and the map's own write enables stay decoded by address.
- 100 (control) copies the ring request into the core every cycle instead of once. The ring
  holds the fields until the request is answered, and a ring reset lasts longer than any access,
  so the copy never changes while the core uses it.

M5
--

RTL changes after M4 moved the draw, so the numbers here are those of run G4. M5 repeats G4's
draw exactly (the same 50 mutants at the default seed): 0 to 31 over all modules and 90 to 110
in control logic, with 14, 27 and 98 proved equivalent and not counted. G4 left 19 and 100.
M5 ran ``signoff run signoff/ovada.toml -j 2 --only bench,mutants`` on commit 257ce70.

::

   PASS  mutants      2 of 2 items passed, 600 s
   100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 100 (control): rtl/register_ring.v:175: u_core.u_ring.new_request stuck at 1
         as the condition of 'if (new_request) begin', in the logic of u_core.u_ring.req_wdata

19 holds the descriptor table's clock-gate enable at 1, so the macro is clocked in every cycle.
The plan (Memories) now states when a macro clock pulses: at a core edge before which one of the
macro's enables is high, and at no other edge. The testbench's SRAM models count clock edges
with every enable of their macro low, after the 400 ns power-up reset, and report the first as an
error. The check covers all ten macros in every run, and since it looks only at the macro's own
pins it works on RTL and on netlists alike. The mutant fails the first run that the check tried
(shift) at the first idle edge of the table:

::

   [425.0 ns] %Error: bench_sram_array.v:144: Assertion failed in
   ovada_tb.dut.u_core.u_pattern.u_sequencer.u_descriptor_ram.u_macro.u_array: SRAM ...:
   clock edge with every enable low

The ring run fails the same way at 405 ns when it is built by hand against the mutated design.

100 copies the ring request's write data into the core at every core edge instead of once per
request. No legal ring sequence tells it apart. The copy is read in the cycle in which the
request reaches the register file (register writes and ``CTRL``) and in the next one, when the
units' request stages take it for a memory write. The ring changes its request fields only at a
``ring_load`` that finds the request answered, at least one ring cycle after the answer and so
after both reads, or after a ring reset, which clears the frame, so that a new request needs at
least 49 shifts (2.45 us). Shifting the next frame through the daisy chain changes the frame
register only, never the request fields. The ring run already loads frames 16 and two ring
cycles apart and the resets run resets the ring during table and bitmap writes, and the mutant
passes all ten runs. A check on the copy itself would have to look inside the chip from the
testbench, which the sign-off rules for the bench do not allow, and no SRAM pin carries the copy
outside a request. The mutant check's bounded proof stopped at its limit ("No output failed in 7
frames"). The reason is written in the plan (Ring handshake), and 100 stays a survivor. The
control draw passes with it.

The bench and the mutant check were timed before (commit 225c8db, from a copy of it outside the
worktree) and after (257ce70) on the same machine with two threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``--only bench``, wall time
     - 54 s
     - 58 s
   * - ``--only bench,mutants``, mutant check
     - 649 s (29 of 30, survivors 19 and 100)
     - 600 s
   * - ``--only coverage``
     - 100% of lines (838), 100% of branches (439), run G4
     - 100% of lines (838), 100% of branches (439), 66 s

Sign-off's gatesim check was not run with the new model check. Instead, the bench was built by
hand against G4's final netlist, as sign-off's gate-level build does but with these models, and
eight runs passed: shift and mbist from all ones and from a random start, ring from both,
resets from a random start and reset_random from all ones. Workload, patterns, failmap, rx_loss
and mbist_fault were not run on a netlist, and the synthesized netlist not at all.

Sign-off's gatesim check of run G6 then ran the whole bench with the new model check on the
synthesized and the final netlist, from four starting states each, and passed all 20 items.

Release 1.1
-----------

The ECO's sign-off (run G8) draws its mutants from the patched copy's RTL and runs them against
the patched bench, with the new ``test=late_latency`` run among the eleven. It caught 30 of 30
over all modules (2 more proved equivalent) and 19 of 20 in control logic, with the same
survivor as release 1.0.1: the ring's ``new_request`` held at 1 in the request-data logic. The
draw did not pick the mutant that drops ``running`` from the new compare enable. That mutant is
the released RTL itself, on which ``test=late_latency`` fails (run record G8, The hazard case).

Releases 1.0.2 and 1.1.1
------------------------

Run G9 signed off both with the same RTL and benches as releases 1.0.1 and 1.1. The released
chip's draw caught 30 of 30 over all modules (2 more proved equivalent) and 19 of 20 in control
logic (1 more equivalent), and the ECO's draw from the patched copy the same counts, each with the
same survivor: the ring's ``new_request`` held at 1 in the request-data logic. The ECO's draw
again did not pick the mutant that drops ``running`` from the new compare enable; the two mutants
of its draw in an expression with ``running`` lie in the register file's start condition
(``!running && !clearing``), and ``test=mbist`` caught both.

Release 1.2
-----------

Run G13 signed off release 1.2 with the patched copy's RTL and bench, whose twelve runs include
the new ``test=error_clear``. The ECO's draw caught 30 of 30 over all modules (2 more proved
equivalent) and 19 of 20 in control logic (1 more equivalent), with the same survivor as every
release before: the ring's ``new_request`` held at 1 in the request-data logic. Sign-off's mutant
table names ``test=error_clear`` as the catching run of four of them. The draw did not pick the mutant that drops
``!fifo_fault`` from the clear; that mutant is release 1.1's RTL, on which ``test=error_clear``
fails (run record G13, Cause and fix). The released chip's draw in G13 gave the counts of G12.

Release 1.3
-----------

Run G14 signed off release 1.3 with the patched copy's RTL and the chip's testbench, whose twelve
runs are release 1.2's. The ECO's draw caught 30 of 30 over all modules (2 more proved
equivalent) and 19 of 20 in control logic (1 more equivalent), with the same survivor as every
release before: the ring's ``new_request`` held at 1 in the request-data logic. One mutant of the
draw lies in the changed write side of the receive FIFO, ``rx_clear`` inverted in the storage
write, and ``test=late_latency`` caught it. The receive FIFO's own testbench (``make
fifo-crossing``) is not a sign-off bench, so sign-off's mutants do not run it. It fails on the
FIFO without release 1.3's change (run record G14, Cause and fix). The released chip's draw in
G14 gave G13's mutants and verdicts.

Releases 1.0.4 and 1.3.1
------------------------

Run G17 changed no RTL and no testbench. The released chip's draw and the ECO's draw gave G14's
figures: 30 of 30 over all modules and 19 of 20 in control logic (``mutants_percent`` 100,
``control_mutants_percent`` 95), with the same survivor, ``u_core.u_ring.new_request`` stuck at 1
in the logic of ``req_wdata`` (``rtl/register_ring.v`` line 175).
