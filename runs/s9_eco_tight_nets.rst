S9: hold delay off the tight nets, and drivers sized on extracted routes
========================================================================

Run G3 left two classes open, both made in the timing ECO on the routed database.

Capture setup on the ring inputs
--------------------------------

Sign-off read ``ring_load`` to ``u_core.u_ring.frame[0]`` in capture at the slow corner as::

    5.0000    5.0000 v input external delay
    0.8031    6.0494 v u_pad_ring_load/p2c (sg13g2_IOPadIn)
    0.6775    6.7269 v hold_eco_fast_73/X (sg13g2_dlygate4sd3_1)
    0.6211    7.3479 v hold_eco_fast_20/X (sg13g2_dlygate4sd3_1)
    0.6487    7.9967 v hold_capture_50/X (sg13g2_dlygate4sd3_1)
    0.6876    8.6842 v hold_capture_23/X (sg13g2_dlygate4sd3_1)
    ...
             -0.4178   slack (VIOLATED)

Four delay cells sit on the pad's branch ahead of its fan-out. Two of them came from the fast
sessions of the two ECO rounds (``hold_eco_fast_20`` and ``hold_eco_fast_73``), each after the
slow session of its round had already repaired setup. The ECO logs show the pattern in both
rounds: the fast session's capture repair lowered fast setup from 3.116 to 2.859 ns, and the
next slow session opened at -0.394 ns. At the fast corner the endpoints behind that branch have
almost 3 ns of setup slack, so the hold repair saw no reason to avoid the shared branch. Only six
endpoints (``frame[48]``, ``frame[49]``, ``pending`` and three more) need the delay, with 0.29 ns
of fast hold slack in G3, while ``frame[0]`` to ``frame[31]`` had at least 1.3 ns.

Loading the slow corner into the fast session, so that the hold repair sees slow setup slack, was
tried on G3's round-two databases. Its figures (hold -3.1 ns and setup -1.4 ns in func, where
one corner at a time reads 0.036 and 0.174 ns) matched no single-corner timing, and the cause was
not traced, so it was dropped. The fix kept is a list. The
slow session of each round writes every net on a path with less than 0.75 ns of slow setup
slack (a delay cell's slow delay and the ECO's 0.1 ns setup margin), and the typical and fast
sessions mark those nets do-not-touch for their hold repair. A hold miss that no other net can
mend is repaired in a second pass with the list released.

On G3's round-two databases (the slow session on ``5_6_eco_route``, then the fast session) the
list held 767 nets. The fast session's capture repair found four hold misses, placed two
buffers with the list kept and two more in the second pass, and fast setup stayed at 3.114 ns.
Read on the round's extraction, with the new nets unextracted in both cases:

.. list-table::
   :header-rows: 1

   * - ``ring_load`` to ``frame[0]``, capture, slow
     - G3 after the fast session
     - with the list
   * - Setup slack
     - -0.45 ns
     - 0.17 ns

Slew and capacitance
--------------------

G3 had 15 pins over their slew limit and 6 over capacitance. Each is on a net that a weak
driver (``sg13g2_buf_1``, ``sg13g2_o21ai_1``, an SRAM output) sends around or across an SRAM,
for example ``u_core.u_clocking.u_grp_gate3.enable`` with 256 fF of wire for about 310 um
between its pins. The ECO's ``repair_design`` found these pins on the extracted routes, then
judged each net by its Steiner estimate and changed nothing::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0036] Found 16 capacitance violations.
        final |     +0.0% |       0 |       0 |            19 |         0

The slow session now reads the over-limit pins from the timer on the extracted routes and makes
each driver stronger. A buffer is sized up in place, and any other driver gets an
``sg13g2_buf_8`` at its output pin that takes over the long net. On G3's round-one route this
found 10 nets (3 buffers sized up, 7 buffers added). A stage after the last detailed route was
tried first, but the incremental detailed route then stopped on wires that it had drawn itself at
the SRAM pins (DRT-1010), so the change lives in the ECO rounds, whose full detailed route
follows.

Result
------

Both changes are in the flow from commit a79aafe. The figures of the full pass that followed are
in the record of run G4.
