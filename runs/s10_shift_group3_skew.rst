S10: shift group 3 skew behind the ring clock mux
==================================================

In run G4 the own clock-tree report failed in shift at the slow corner, on the final database
with sign-off's extraction::

    clk_grp3   shift group 3    1324     2.559     2.769     3.240      0.682      0.608  fail
                              latest 3.240 ns at u_core.u_ring.ring_addr[11]$_DFFE_PP_/CLK
                              earliest 2.559 ns at u_core.u_fail.u_delay_line.g_entry[16].stored[28]$_DFF_P_/CLK
    FAIL clock tree shift slow: clk_grp3 skew 0.682 ns (limits 3.5 ns and 0.6 ns)

Cause
-----

We traced both sinks from the ``clk_core`` pad on G4's final database, with the slow-corner
SPEF of sign-off and the shift constraints as the report loads them. Spread is the half
perimeter of the net's pins, route the length of its detailed route.

.. list-table:: Latest sink, ``ring_addr[11]``
   :header-rows: 1

   * - Stage
     - Cell
     - Loads
     - Spread (um)
     - Route (um)
     - Output (ns)
     - Next input (ns)
   * - Pad
     - ``sg13g2_IOPadIn``
     - 2
     - 85
     - 80
     - 0.457
     - 0.459
   * - Root buffer
     - ``sg13g2_buf_16``
     - 4
     - 2,248
     - 2,253
     - 0.626
     - 0.832
   * - Band node (north band)
     - ``sg13g2_buf_16``
     - 4
     - 1,946
     - 2,025
     - 1.119
     - 1.272
   * - Region node b3c2
     - ``sg13g2_buf_16``
     - 8
     - 533
     - 729
     - 1.544
     - 1.569
   * - Balance chain
     - ``sg13g2_buf_1``
     - 1
     - 14
     - 13
     - 1.722
     - 1.723
   * - Gate clone of group 3
     - ``sg13g2_slgcp_1``
     - 1
     - 3
     - 4
     - 1.875
     - 1.875
   * - Ring clock mux
     - ``sg13g2_mux2_2``
     - 1
     - 18
     - 18
     - 2.068
     - 2.069
   * - Local root, above the SRAM
     - ``sg13g2_buf_8``
     - 2
     - 499
     - 1,479
     - 2.292
     - 2.496
   * - Local buffer, below the SRAM
     - ``sg13g2_buf_8``
     - 7
     - 534
     - 924
     - 2.862
     - 2.942
   * - Leaf buffer, above the SRAM
     - ``sg13g2_buf_8``
     - 8
     - 357
     - 671
     - 3.206
     - 3.240

.. list-table:: Earliest sink, ``g_entry[16].stored[28]``
   :header-rows: 1

   * - Stage
     - Cell
     - Loads
     - Spread (um)
     - Route (um)
     - Output (ns)
     - Next input (ns)
   * - Pad and root buffer
     - as above
     -
     -
     -
     - 0.626
     - 0.832
   * - Band node (north band)
     - ``sg13g2_buf_16``
     - 4
     - 1,946
     - 2,025
     - 1.119
     - 1.196
   * - Region node b3c3
     - ``sg13g2_buf_16``
     - 7
     - 189
     - 253
     - 1.424
     - 1.439
   * - Tap buffer
     - ``sg13g2_buf_16``
     - 8
     - 86
     - 113
     - 1.585
     - 1.586
   * - Gate clone of group 3
     - ``sg13g2_slgcp_1``
     - 1
     - 18
     - 17
     - 1.750
     - 1.751
   * - Delay-line entry gate
     - ``sg13g2_slgcp_1``
     - 1
     - 4
     - 3
     - 1.933
     - 1.933
   * - Local root
     - ``sg13g2_buf_8``
     - 3
     - 845
     - 848
     - 2.137
     - 2.172
   * - Local buffer
     - ``sg13g2_buf_8``
     - 2
     - 295
     - 294
     - 2.379
     - 2.389
   * - Leaf buffer
     - ``sg13g2_buf_8``
     - 4
     - 321
     - 326
     - 2.553
     - 2.559

The two paths leave their gate clones at 1.88 and 1.75 ns. The difference builds up below the
ring clock mux, where three buffer levels took 1.17 ns against 0.63 ns in the delay-line entry's
tree. The ring's 107 registers lie on both sides of the column counters' SRAM (x 1308 to 1993
um, y 1580 to 1799 um): at placement 64 are above it in region b3c2 and 43 below in b2c2. The
mux stood at the centre of all of them, over the macro, and was legalized just above it. Its
tree was cut by spread alone, so the root buffer drove one child above the macro and one below,
and two leaf buffers above the macro drove registers below it. Each of these nets crosses the
SRAM, which blocks every layer up to Metal4, and the router took them round it, at up to three
times their spread (1,479 um of route for 499 um). The leaf net of ``ring_addr[11]`` went round
on Metal2 and Metal3.

At the clock-tree stage the placement estimate takes these nets straight across the macro. On
G4's ``4_1_cts.odb`` the same sink comes at 2.803 ns, the wire from the local root to the
buffer below the SRAM costs 0.009 ns (0.204 ns after extraction), and the whole ring branch
below the mux 0.67 ns (1.17 ns). The balance therefore saw the ring branch early against its
2.85 ns target and put a buffer in front of its gate clone, which costs 0.15 ns after
extraction, and the own report at that stage showed group 3 at 0.26 ns.

The same tree serves the other modes. In the functional mode the ring registers take
``ring_clk`` through the same mux and tree. G4's ring domain spread over 0.379 ns at the slow
corner, with ``ring_addr[11]`` again the latest register. In capture every group runs on
``clk_core``, and the extended report (below) reads G4's final database as::

    clk_core   domain           5390     2.473     2.718     3.240      0.768      0.685  fail
    clk_core   shift group 3    1324     2.559     2.769     3.240      0.682      0.608  fail
    FAIL clock tree capture slow: clk_core skew 0.768 ns, clk_core shift group 3 skew 0.682 ns (limits 3.5 ns and 0.6 ns)

so G4 also missed the domain skew in capture, by the same ring branch.

Fix
---

A clock mux whose registers lie on both sides of a macro now gets one copy per region in the
clock-tree stage. Each copy clocks the registers of its region and shares the original's inputs,
and the group 3 gate clone that every lower gate and mux already gets stands beside it. The
macro is then crossed only by the trunk, whose spine and ribs avoid the macros, and each local
tree stays on one side. The script finds such a mux by comparing its registers with the macros'
outlines, so the receive clock mux, whose registers have no macro between them, keeps one
instance. The ring clock pad's buffer drives both copies. The stage log reads::

    u_core.u_clocking.u_ring_clock_mux.u_mux: registers on both sides of u_core.u_fail.u_map.u_column_counters.u_macro, one copy in each of b2c2 b3c2
    Trunk loads: 92 cloned gates and free buffers
    Balance round 0: target 2.850 ns, 67 loads delayed, 161 buffers so far
    Clock tree: target 2.850 ns at the slow corner, 25 trunk, 1049 local and 185 padding cells

Test
----

G4's ``3_3_place.odb`` was run through the clock-tree stage at four threads, once with the
script of G4 (the baseline) and once with the fix. The baseline reproduces G4's stage log
(target 2.850 ns, 181 padding cells), and through the eight repair sessions and global routing
it gives G4's global-routing figures exactly (setup -0.82 ns, hold -0.06 ns, TNS -7.00 ns,
3,650,097 um). Each clock tree was measured by the own report, first with the placement estimate
that it uses when no SPEF is given, and then with parasitics estimated from global routes of the
same database (the layers and adjustments of the flow's global-routing stage, written as SPEF
and read by the report). The second shows the detour that the first cannot. Figures are at the
slow corner, insertion then skew, in ns.

.. list-table:: Clock-tree stage
   :header-rows: 1

   * - Mode and clock
     - Baseline, placement estimate
     - Fix, placement estimate
     - Baseline, global routes
     - Fix, global routes
   * - func ``clk_core``
     - 2.882, 0.346
     - 2.883, 0.349
     - 2.977, 0.379
     - 2.977, 0.376
   * - func ``ring_clk``
     - 1.807, 0.094
     - 1.598, 0.098
     - 2.922, 0.995
     - 1.796, 0.129
   * - shift group 0
     - 2.862, 0.202
     - 2.862, 0.199
     - 2.977, 0.240
     - 2.977, 0.237
   * - shift group 1
     - 2.868, 0.251
     - 2.868, 0.251
     - 2.937, 0.267
     - 2.944, 0.271
   * - shift group 2
     - 2.882, 0.233
     - 2.883, 0.233
     - 2.974, 0.256
     - 2.956, 0.234
   * - shift group 3
     - 2.872, 0.260
     - 2.872, 0.260
     - 3.990, 1.333
     - 2.951, 0.289
   * - capture ``clk_core``
     - 2.882, 0.271
     - 2.883, 0.271
     - 3.990, 1.333
     - 2.977, 0.315

In capture each group has the figures it has in shift. At the fast corner on global routes the
fix gives ``clk_core`` 1.583 ns and 0.287 ns in func, the shift groups 0.276, 0.162, 0.224 and
0.228 ns, and capture 0.280 ns, where the baseline has 1.011 ns for group 3. On global routes the
baseline's ring branch comes out later than after G4's extraction (3.99 against 3.24 ns), so
these figures show the direction and not the final values.

Both databases were then taken through the repair sessions 4_2 to 4_9 and global routing
(5_1). The functional slow session is the same in both (setup 0.06 ns, hold 0.05 ns, 236 hold
buffers), and the eight sessions add 379 hold buffers in the baseline and 375 with the fix. On
the global routes of 5_1 the fix gives setup -0.79 ns, TNS -5.51 ns and hold 0.10 ns at the slow
corner (baseline -0.82, -7.00 and -0.06 ns), and the report gives shift group 3 0.307 ns and
the ring domain 0.185 ns (baseline 1.129 and 0.871 ns), with no overflow in either.

The fixed database was also routed in detail (5_2, three threads, no violations) and extracted
as the ECO stages extract it, with the kit's OpenRCX rules scaled for each corner. G4's own
``5_2_route.odb`` (eight threads) was extracted the same way. G4's figures at this point lie
close to its final ones (group 3 0.703 ns, func 2.884 and 0.492 ns, at the slow corner).

.. list-table:: Detailed routes, slow corner, insertion then skew in ns
   :header-rows: 1

   * - Mode and clock
     - G4 ``5_2_route``
     - Fix ``5_2_route``
   * - func ``clk_core``
     - 2.884, 0.492
     - 2.923, 0.519
   * - func ``ring_clk``
     - 2.290, 0.371
     - 1.900, 0.278
   * - shift group 0
     - 2.878, 0.416
     - 2.909, 0.427
   * - shift group 1
     - 2.882, 0.333
     - 2.923, 0.346
   * - shift group 2
     - 2.884, 0.330
     - 2.913, 0.345
   * - shift group 3
     - 3.254, 0.703
     - 2.921, 0.342
   * - capture ``clk_core``
     - 3.254, 0.792
     - 2.923, 0.441

At the fast corner the fix gives 0.218, 0.124, 0.128 and 0.147 ns for the four groups (G4 0.391
ns for group 3), 0.223 ns in capture and 1.337 and 0.258 ns in func. Every flip-flop of the fixed
tree comes 0.03 to 0.04 ns later than in G4, which puts func 0.013 ns over G4's final insertion
of 2.910 ns and 0.027 ns over its skew at this point. On the latest functional path
(``g_entry[27].stored[41]``) the difference is in the trunk, not in the ring's branch. The north
band node's net, with the same spread of 1,946 um in both, has 0.360 pF of extracted capacitance
against 0.321 pF in G4, and each later stage is a few picoseconds slower. The baseline's own
database, routed at four threads, gives G4's figures exactly (func 2.884 and 0.492 ns, group 3
0.703 ns), so the detailed route does not vary with the thread count, and the longer trunk route
most likely follows from the new nets of the fix. The functional tree thus misses G4's final
insertion and skew by a small margin on this route, and the fix is not finished until that is
recovered.

The report now covers capture: every sink on ``clk_core`` is traced to the group gate or gate
clone above it, and each group gets its own row, judged like the domain. A mode whose clocks
reach no sink, or a group in capture with no sink, fails the report. On a copy of the fixed
database with the group 3 gates renamed, capture stops with
``FAIL clock tree: no clk_core sink below a group 3 gate in capture``, and shift stops on the
constraint that no longer finds its gate. ``make clock-tree-check`` on G4's final database fails
on shift and capture at the slow corner with the lines quoted above, and passes the other four.

Unchecked
---------

These are clock-tree-stage figures on estimated parasitics, and detailed-route figures on the
flow's own extraction before the ECO rounds. The fix has not been through the ECO rounds or
sign-off's extraction, and the final figures will come from the next release run. The later
functional insertion (2.923 ns) and skew (0.519 ns) of the routed fix sit in one trunk net that
the change does not touch, and how the new nets lengthen its route was not traced. The fix was
routed at three threads and the baseline at four. The own report at the clock-tree stage still uses the placement estimate,
which cannot see a route round a macro. The copies were not run through sign-off's equivalence
and clock-domain checks.

Release run G6
--------------

On the final database of G6, with sign-off's slow SPEF, the own report gives shift group 3 a
skew of 0.271 ns (latest sink at 2.951 ns), against 0.682 ns in G4. The worst group in shift and
in capture is group 0 at 0.403 ns, and the shift insertion is 2.990 ns. The functional tree
came out 0.08 ns later than in G4 (insertion 2.990 ns against 2.91 ns, skew 0.515 ns against
0.49 ns), within the limits but worse, as the routed trial here had shown on a smaller scale.
Its latest sink is a delay-line register, and the cause was not traced (run record G6).
