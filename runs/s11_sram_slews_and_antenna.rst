S11: SRAM input slews and the last antenna net
==============================================

Run G4 signed off with two SRAM data-input slews over the macro's limit and one antenna net.
Both come from the last ECO round and the routes after it, so S11 reruns that part of the flow
on G4's own databases.

SRAM input slews
----------------

Sign-off reported these two pins at the slow corner in functional mode, and OpenSTA reads
the same from sign-off's parasitics and G4's final database::

    u_core.u_pattern.u_scrambler.u_x_scramble_ram.u_macro/A_DIN[10]    0.5952    0.6656   -0.0704 (VIOLATED)
    u_core.u_pattern.u_scrambler.u_x_scramble_ram.u_macro/A_DIN[14]    0.5952    0.5955   -0.0003 (VIOLATED)

The write data of the two scramble tables comes from one register per bit
(``u_core.u_pattern.u_scrambler.table_din[n]``), which feeds the same ``A_DIN`` bit of both
tables and the next register's scan input. The two tables' pins are 277 um apart. Global
placement put the registers beside the Y table's pins, and the placement stage's
``repair_design`` gave each X-table branch its own ``sg13g2_buf_1``, but left it beside the
register. In G4's final database ``A_DIN[10]`` is driven by ``wire15339`` (``sg13g2_buf_1``) at
(1874.9, 2001.6) um, 281 um from the pin at (1637.3, 2045.1) um, over 283 um of wire (237 um of
Metal3, 46 um of Metal2). ``A_DIN[14]`` is driven by ``place10723`` (``sg13g2_buf_1``), 243 um
away over 243 um of wire (219 um of Metal3). The buffer's output slew is 0.50 ns and the wire's
resistance adds another 0.17 ns at the pin.

The run record of G4 said that the ECO had sized these drivers on the round-one route. It had
not. On that route (``5_6_eco_route``, extracted by the second round's slow session)
``A_DIN[10]`` already read 0.6617 ns, through ``place10727``. The slow session's
``repair_design`` then replaced the branch with a new ``sg13g2_buf_1`` (``wire15339``) still
280 um from the pin, and judged it by its Steiner estimate. The ECO's own pass over the
over-limit pins comes after ``repair_design``, so it saw only that estimate, and the new net was
first extracted by sign-off. ``A_DIN[14]`` was at 0.5684 ns on the round-one route, and the
final route added 0.027 ns.

The slow session of each ECO round now reads every SRAM input but the clocks on the extracted
routes before ``repair_design`` runs. A pin less than 0.1 ns under its Liberty limit is acted on.
If its driver is more than 50 um away, the pins of that net on that macro get one
``sg13g2_buf_4`` at their mean position, so that the long wire ends on a standard-cell input
(2.5 ns limit) and the net into the macro is a few microns long. A nearer driver joins the
over-limit drivers, which are sized up or buffered as before. After the repair every SRAM input
is read again, and the stage fails on one that is still within the margin. The margin is derived
in the plan (Memories).

Antenna net
-----------

Sign-off's antenna check is ``check_antennas`` on the final database, and the antenna stage's
own closing check in G4 reported the same net with the same figures, so OpenROAD and sign-off
agree here::

    Net: net12542
      Pin:   wire12541/A (sg13g2_buf_4)
        Layer: Metal2
          Cumulative area ratio:  307.40
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``net12542`` runs 882 um from ``wire12542`` (``sg13g2_buf_4``) at (905, 1846) um to
``wire12541/A`` at (562, 1336) um, 538 um of it on Metal2. The router brought a 475 um Metal2
run straight down into the gate. The net carries four diodes (``ANTENNA_70``, ``_153``, ``_173``
and ``_175``, one from global routing and one from each detailed round), placed beside the gate
at x = 559 um. Their pins are joined to a Metal2 stub at x = 559.68 um, which reaches the gate's
Metal2 only through a 2 um Metal3 jog. The check sums diffusion on the gate's own Metal2 island,
so none of the four diodes counts on Metal2, and every round asked for one more. Three rounds
were the stage's limit, and its final check only reported the net.

The stage now repeats the rounds until ``repair_antennas`` finds no violation, six rounds at
most, then runs ``check_antennas`` and fails with the count and the report's path if any net
is left. A net that needs a diode again after an earlier round is taken off before the router
runs, so that it is routed afresh together with all its diodes.

Runs
----

The databases from ``5_6_eco_route`` on were made again from G4's ``5_6_eco_route.odb``, with
the stage scripts run directly at four threads and the environment of ``flow/flow.mk``:
``5_7_eco2_slow``, ``5_8_eco2_typ``, ``5_9_eco2_fast`` (``eco.tcl``), ``5_10_eco2_route``
(``eco_route.tcl``), ``5_11_antenna`` and ``6_final``. The second round's slow session found
these pins on the round-one route::

    SRAM input u_core.u_pattern.u_scrambler.u_x_scramble_ram.u_macro/A_DIN[10] at 0.6617 ns, limit 0.5952 ns
    SRAM input u_core.u_pattern.u_scrambler.u_x_scramble_ram.u_macro/A_DIN[14] at 0.5684 ns, limit 0.5952 ns
    ...
    SRAM inputs on net10727: driver 289 um away, 1 pins of u_core.u_pattern.u_scrambler.u_x_scramble_ram.u_macro buffered at the pins
    SRAM inputs on net11182: driver 56 um away, 7 pins of u_core.u_fail.u_map.u_row_counters.u_macro buffered at the pins
    SRAM inputs on u_core.u_fail.u_map.u_column_counters.a_macro_men: driver 40 um away, to be made stronger
    SRAM inputs within 0.10 ns of their limit: 8 nets and macros, 7 buffered at the pins

The detailed route ended with 0 violations. The antenna stage needed six rounds::

    [INFO GRT-0012] Found 26 antenna violations.
    [INFO GRT-0015] Inserted 40 diodes.
    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO GRT-0012] Found 1 antenna violations.     (rounds 3, 4 and 5, one diode each)
    [INFO GRT-0012] Found 0 antenna violations.     (round 6)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Antenna diodes: 166

No net was taken off for a new route in any round, so the net left after rounds 3 to 5 was a
different one each time, or a net whose earlier diode the stage did not see. Which one it was is
not in the log.

The slews below were read with OpenSTA on the stage's own extraction (``extract_routed`` of
``load.tcl``, the kit's OpenRCX rules, capacitance scaled by 1.12 for the slow corner, as
sign-off extracts), in functional mode at the slow corner. G4's figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - G4 (sign-off)
     - S11 (``6_final``, own extraction)
   * - X scramble table ``A_DIN[10]`` / ``A_DIN[14]`` / ``A_DIN[15]`` slew (ns)
     - 0.6656 / 0.5955 / 0.5781
     - 0.0752 / 0.0784 / 0.0762
   * - Worst SRAM input slew against a 0.5952 ns limit (ns)
     - 0.6656
     - 0.4793 (``u_bitmap2`` ``B_BIST_DIN[18]``)
   * - SRAM inputs within 0.1 ns of their limit
     - 17
     - 0
   * - Pins over slew or capacitance limits, pads excluded
     - 2 and 0
     - 0 and 0
   * - Antenna nets (``check_antennas``)
     - 1
     - 0
   * - Antenna diodes
     - 175
     - 166
   * - Setup WNS func / capture, slow (ns)
     - 0.22 / 0.14
     - 0.225 / 0.120

In G4's final database 14 SRAM inputs were within 0.1 ns of their limit by sign-off's
extraction, and none is in S11. Across all 2,455 SRAM inputs whose net and driver were the same
on G4's round-one route and in its final database, the largest rise in slew was 0.074 ns
(``B_DIN[3]`` of the column counters, 0.2127 to 0.2864 ns), the figure behind the 0.1 ns margin.

Sign-off's two checks on this database (``signoff run signoff/ovada.toml -j 4 --only
electrical,antenna -D final=build/flow/6_final.odb``) passed every item but the open-list rows,
which now have nothing under them::

    FAIL  antenna      1 of 2 items passed, 31 s
            fail pending/*: nothing fails under the pending row ovada:antenna: remove the row
    FAIL  electrical   37 of 38 items passed, 99 s
            fail pending/*: nothing fails under the pending row ovada:electrical: remove the row

The rows stay until a full pass confirms this.

Each new failure path was run once on a bad input. The antenna stage with its round limit set to
0, in a scratch copy of the script, on G4's ``5_10_eco2_route``::

    [INFO ANT-0002] Found 29 net violations.
    Error: 29 nets break an antenna rule after 0 rounds, see .../bad_antenna_limit0.rpt

and it exited with status 1. The ECO's slow session with the SRAM margin set to 0.55 ns, in a
scratch copy, on G4's ``5_6_eco_route``, buffered 609 groups of pins and then stopped::

    Error: SRAM input u_core.u_fail.u_map.u_bitmap0.u_macro/A_BIST_DIN[16] still at 0.0966 ns, limit 0.5952 ns
    Error: 1342 SRAM inputs within 0.55 ns of their slew limit

With a margin of 0.3 ns the same session passed (171 groups, 144 buffered at the pins), so the
closing read does not fail at a margin that the buffers can meet.

Not checked
-----------

Only the second ECO round and the stages after it were run, on G4's round-one route. In a full
pass the first round will also buffer these pins, and the second round then sees them
extracted. ``5_8_eco2_typ`` and ``5_9_eco2_fast`` ran with the script before SRAM clock pins were
excluded from the margin, which changes only the slow session, and no clock pin was within the
margin there. Hold at the fast corner, the mbist and shift modes, the GDS, DRC, LVS and IR drop
were not run on the new database, and of sign-off only the electrical and antenna checks ran. Why the antenna stage
needed rounds 3 to 5 for one net each is not known, and the rule that routes a repeat net afresh
never fired, so it is untested. The placement of the scramble tables' write-data registers, the
root of the long branches, is unchanged. A fix there belongs in the placement stage, whose rerun
costs the whole flow.

Release run G6
--------------

In G6 the first ECO round found 10 SRAM nets within 0.1 ns of their limit and buffered 8 of
them at the pins, and the second round found none. Sign-off reported no slew or capacitance
pin over its limit. The antenna stage found 25 and then 2 violations, inserted 239 diodes in
all, and sign-off's antenna check found no net. The stage did not stop after its third round,
where the check found nothing, because ``repair_antennas`` returned true there as well. It ran
all six rounds and passed on ``check_antennas`` (run record G6).
