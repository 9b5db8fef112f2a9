E1 and E2: the two forms of the release 1.1 change
===================================================

The release 1.1 change (plan, Release 1.1) was first made as the plan had it, with one spare NOR2
and one spare inverter, and tried on two released databases before its scripts were committed:
G6's, with sign-off's ``equiv``, ``frozen`` and ``structure`` checks, and G7's, with the ECO's
whole sign-off (run E1). E1 missed setup, and the second form, a spare inverter and a spare NAND2
on a buffered copy of ``running``, replaced it (E2, judged with the flow's own extraction, then
run G8). E1 and the G6 trial ran from the working tree. Their connect script differed from the one
committed in 7aa2729 only in the spares and nets that it connects.

E1: NOR2 on the complement of running
-------------------------------------

``eco/find_nets.py`` found the same gates in G6's and G7's final netlists::

    Compare enable register u_core.u_fail.u_delay_line.read_compare$_SDFF_PN0_ drives _35486_, whose output _14773_ reaches the compare stage
    Complement of running: _08782_ (_27984_), 5 candidates, cone of 20 inputs

``_35486_`` is a NAND4 and ``_27984_`` the NOR3 that ends the drain counter's zero test. The
nearest cluster was ``spare_21``, 138.7 um from the NAND4 (Manhattan). Its NOR2 took the NAND4's
output and ``_08782_``, and its inverter drove the NAND4's old loads. Detailed routing ended with
0 violations, the antenna check found none, and only the touched nets changed. On G7's
database::

    Touched net                   before um   after um   added um
    _08782_                            10.8      353.7      342.9
    eco_failing_n                       0.0      138.8      138.8
    _14773_                            29.9      144.8      114.9
    eco_compare_running                 0.0        4.1        4.1
    spare_21_tie_low_1_net             39.1       39.7        0.7

    Nets with changed wiring: 5 (_08782_, _14773_, eco_compare_running, eco_failing_n, spare_21_tie_low_1_net)
      Metal1 ... Metal4, Via1 ... Via3

On G6's database the same form gave ``equiv`` 6 of 6, ``frozen`` 11 of 11 and ``structure``
6 of 6. On G7's, the ECO's sign-off passed lock, design, bench, structure, antenna, placement,
frozen (13 items, with Metal5 and Via4 held as well), grid, crossings, routing, equiv, parasitics,
electrical, corners, coverage and LVS, and failed on setup::

    FAIL  slack        62 of 66 items passed, 1393 s
      fail setup/func/slow_1p08V_125C: -0.46812 ns (at least 0), u_core.u_pattern.u_sequencer.issue_valid$_SDFF_PP0_/Q to u_core.u_regfile.cfg_bitsel[6]$_SDFFE_PN0P_/D; 190 of 12237 endpoints miss, by 48.53 ns in all

and the same in mbist, shift and capture. The run was then stopped, before gatesim, mutants, DRC,
power and IR.

The failing paths run from the pattern's busy logic through ``_27984_`` into the register file's
write logic, which ``running`` refuses while a pattern runs. Before the change their worst slack
through ``_27984_/Y`` was 0.886 ns (func, slow, G7), so the worst path through it lost 1.35 ns.
The NOR3 is of the smallest size (``sg13g2_nor3_1``, with three p-devices in series), and the
change hung 343 um of wire and a pin on it. The static-input paths of
review item R15 were not the ones that missed.

E2: NAND2 on the buffered copy of running
-----------------------------------------

``running`` itself is the output of an inverter after ``_27984_``, and repair put a ``buf_8``
(``wire12233``) on its long branch, whose net ``net12233`` already runs about 400 um. The
complement of the enable is now formed as ``!(failing & running)`` by the cluster's inverter on
the NAND4's output and its NAND2 with ``net12233``, so the NOR3 keeps its load. ``find_nets.py``
finds the copy by simulating the buffers and inverters after the NOR3 and taking the strongest
whose value is ``running``::

    Running: net12233 (wire12233 sg13g2_buf_8), strongest of 2 copies

On G7's database with the flow's own extraction (``extract_routed`` and the slow corner's
scaling, as the ECO stages use it), the worst setup slack of func and capture was:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup, func and capture, slow (ns)
   * - G7, released
     - 0.10598 (sign-off: 0.10598)
   * - E1, NOR2 form
     - -0.46812 (sign-off: -0.46812)
   * - E2, NAND2 form
     - 0.10597

The own extraction gave sign-off's figure on both databases that sign-off judged, so E2 went to
the release run. Its route changes the wiring of six nets, and ``net12233`` runs partly on Metal5,
so Metal5 and Via4 change as well::

    Nets with changed wiring: 6 (_14773_, eco_failing, eco_failing_n, net12233, spare_21_tie_high_net, spare_21_tie_low_1_net)
      Metal1 ... Metal5, Via1 ... Via4

The frozen table therefore holds TopMetal1, TopMetal2 and their vias, the two masks that the
change must keep, and E1's extra Metal5 is given up for the timing.

A further finding of E1: the floorplan check judged the ECO's routed database against the
placement target of 53% within 3 points and failed at 56.3%. The released chip's check runs on
the placed database (55.3%). The check now prints a routed database's utilization without
judging it (``ROUTED=1``), and the ECO adds no cell, which sign-off's goals hold.
