D1: does the flow repeat?
=========================

Question
--------

A clean-checkout rebuild of release 1.1 at 9c86acb, on another machine of the project's kind,
passed every sign-off and hand-off check, but its released chip was not release 1.0.1's: its
figures equalled those of the clean rebuild of release 1.0 (803384b) to the last digit and
differed from G7's::

    Figure                                  G7 (1.0.1)     rebuild of 803384b   rebuild of 9c86acb
    HPWL after detailed placement (um)      1,983,832.8    1,983,837.1          1,983,837.1
    setup_slack_ns                          0.105976       0.089123             0.089123
    hold_slack_ns                           0.048146       0.041023             0.041023
    cell_area_um2                           612,188        611,939.06           611,939.06

G7's record had already found that ``optimize_mirroring`` in ``3_4_place`` gave three different
results in four runs from one input at one thread count on this machine. The ECO starts from
whatever ``build/flow/6_final.odb`` a build holds, so a rebuilt release 1.1 was metal-only only
against a rebuilt base, whose base layers differ from release 1.0.1's masks.

What mirroring was worth
------------------------

From G7's ``3_4_place`` log (run G7, commit 811c61c)::

    legalized HPWL        2013242.1 u
    [INFO DPL-0020] Mirrored 12663 instances
    [INFO DPL-0021] HPWL before          2013242.1 u
    [INFO DPL-0022] HPWL after           1983832.8 u
    [INFO DPL-0023] HPWL delta               -1.5 %

So mirroring shortened the placed half-perimeter wire length by 29,409 um, 1.5%. Leaving it out
is the change at beeaf49: the placement stage ends with ``detailed_placement`` and
``check_placement``. The comment in ``flow/scripts/place.tcl`` gives this gain as the reason.
What the wire length became further on, from the logs of run D1 against G7's:

.. list-table::
   :header-rows: 1

   * - Figure
     - G7 (with mirroring)
     - D1 (without)
   * - placed HPWL after ``3_4_place`` (um)
     - 1,983,832.8
     - 2,013,242.1
   * - ``5_1_grt`` total wire length, ``GRT-0018`` (um)
     - 3,642,120
     - 3,640,874
   * - detailed-route wire length after ``5_2_route`` (um)
     - 2,900,716
     - 2,903,081
   * - antenna rounds (violations)
     - 22, 2, 0
     - 21, 1, 1, 1, 0
   * - antenna diodes
     - 158
     - 208
   * - filler cells
     - 123,190
     - 123,218
   * - setup, func, slow, in ``5_3_eco_slow`` before / after its repair (flow's extraction, ns)
     - -0.661 / 0.116
     - -0.223 / 0.111
   * - the same in ``5_7_eco2_slow``
     - 0.154 / 0.154
     - -0.026 / 0.082

The routed wire length grew by 0.08%, and global routing's estimate shrank by 0.03%: the gain
that mirroring showed in placed HPWL did not reach the routes. Sign-off figures without mirroring
are those of release run G9 (see its record).

Run D1
------

Two fresh clones of beeaf49, D1a and D1b, each with an empty ``build/`` of its own, ran ``make
gds eco-gds eco-synth JOBS=8`` side by side on this machine: 48 min 53 s and 48 min 47 s. That is
every stage of the released chip from synthesis to its GDS, and the ECO's synthesis, net finder,
three stages and GDS. ``scripts/compare_builds.py`` then compared the two builds file by file, in
flow order (sha256; a GDS whose bytes differ is compared again by content)::

    file                         result             sha256 in D1a / D1b
    flow/1_synth.v               DIFFERS            c1d304f6f29c58ff / 1793f7baf25f4d19
    flow/2_1_floorplan.odb       equal              e51a7a3dc25b462d / e51a7a3dc25b462d
    flow/2_2_scan.odb            equal              c900ad6e7fd251bd / c900ad6e7fd251bd
    flow/2_3_pdn.odb             equal              c0595959510dda4d / c0595959510dda4d
    flow/3_1_gpl.odb             equal              6bac5c953a998bb1 / 6bac5c953a998bb1
    flow/3_2_stitch.odb          equal              765b3f2ba9882fc3 / 765b3f2ba9882fc3
    flow/3_3_spares.odb          equal              a953d35a15289a4a / a953d35a15289a4a
    flow/3_4_place.odb           equal              6f93a797427d56b4 / 6f93a797427d56b4
    flow/4_1_cts.odb             equal              1afed4f17c17f4bb / 1afed4f17c17f4bb
    flow/4_2_func_slow.odb       equal              678fa012241293e6 / 678fa012241293e6
    flow/4_3_func_fast.odb       equal              e194eab71664555c / e194eab71664555c
    flow/4_4_capture_slow.odb    equal              449b380fbb5a1226 / 449b380fbb5a1226
    flow/4_5_capture_fast.odb    equal              c19b02e6456365eb / c19b02e6456365eb
    flow/4_6_shift_slow.odb      equal              26624bde13a0051c / 26624bde13a0051c
    flow/4_7_shift_fast.odb      equal              26624bde13a0051c / 26624bde13a0051c
    flow/4_8_mbist_slow.odb      equal              26624bde13a0051c / 26624bde13a0051c
    flow/4_9_mbist_fast.odb      equal              3dd3dfeda8ffde02 / 3dd3dfeda8ffde02
    flow/5_1_grt.odb             equal              28fa4ed5b15dbe7b / 28fa4ed5b15dbe7b
    flow/5_2_route.odb           equal              dc5f50140dafce27 / dc5f50140dafce27
    flow/5_3_eco_slow.odb        equal              e39a380a93b0c049 / e39a380a93b0c049
    flow/5_4_eco_typ.odb         equal              77418422f9796e74 / 77418422f9796e74
    flow/5_5_eco_fast.odb        equal              cc8e83f756f4900e / cc8e83f756f4900e
    flow/5_6_eco_route.odb       equal              719956cd4f54af29 / 719956cd4f54af29
    flow/5_7_eco2_slow.odb       equal              2b7858189414fe8e / 2b7858189414fe8e
    flow/5_8_eco2_typ.odb        equal              5faba456d478df2c / 5faba456d478df2c
    flow/5_9_eco2_fast.odb       equal              a7d821099a86404c / a7d821099a86404c
    flow/5_10_eco2_route.odb     equal              86f55417b6e22a5d / 86f55417b6e22a5d
    flow/5_11_antenna.odb        equal              9a38ccdc177f9692 / 9a38ccdc177f9692
    flow/6_final.odb             equal              9a38ccdc177f9692 / 9a38ccdc177f9692
    flow/6_final.def             equal              adce0d4411a4061a / adce0d4411a4061a
    flow/6_final.v               equal              be04442f835daed6 / be04442f835daed6
    flow/6_stream.gds            equal              28689ffc86dae5e4 / 28689ffc86dae5e4
    flow/6_final.gds             equal              4e21d0695c74df58 / 4e21d0695c74df58
    eco/1_synth.v                DIFFERS            04aa84d2265291b8 / e94dde9988302df2
    eco/nets.tcl                 equal              9459e9971b620c04 / 9459e9971b620c04
    eco/7_1_connect.odb          equal              70dc15991566518e / 70dc15991566518e
    eco/7_2_antenna.odb          equal              70dc15991566518e / 70dc15991566518e
    eco/7_final.odb              equal              70dc15991566518e / 70dc15991566518e
    eco/7_final.def              equal              ae260854d4427666 / ae260854d4427666
    eco/7_final.v                equal              d5b70616125efc15 / d5b70616125efc15
    eco/7_stream.gds             equal              ce42c30349d94357 / ce42c30349d94357
    eco/7_final.gds              equal              0830749db36c3461 / 0830749db36c3461
    first stage that differs: flow/1_synth.v
    COMPARE FAIL: 40 of 42 files equal

Equal hashes of two stages (``4_6`` to ``4_8``, ``5_11`` and ``6_final``, ``7_1`` to
``7_final``) are stages that changed nothing in the database: the shift and mbist repairs found
nothing to mend, ``6_final`` writes its input again with its views, and the ECO's antenna stage
found no violation.

Every database, DEF, netlist and GDS from the floorplan on was equal byte for byte, the two final
GDS included. The GDS are equal as bytes because the two writers no longer stamp the time and the
fill's shapes are inserted in task order (both at beeaf49).

The one stage that differed was synthesis, in both synthesized netlists, and in nothing but the
source paths of Yosys's ``src`` attributes, which name the clone's folder::

    4c4
    < (* src = "../../../work/det_e1/rtl/ovada_chip.v:3.8" *)
    ---
    > (* src = "../../../work/det_e2/rtl/ovada_chip.v:3.8" *)

The floorplan stage reads no ``src`` attribute, so its database was equal. From 8b9fb99 the
synthesis recipes write the netlist through ``flow/scripts/netlist_paths.py``, which makes every
path inside the checkout relative to it (``rtl/ovada_chip.v:3.8``) and leaves the tool's own
paths as they are. Run on the two netlists above it gave two equal files; it fails on a netlist
with no ``src`` attribute.

Both builds' ``3_3_spares.odb`` are also equal byte for byte to G7's (``a953d35a...``). So from
one ``3_3_spares.odb`` content, the stages through ``6_final`` and the GDS ran twice, each in its
own build folder at eight threads, and gave equal results, and the stages before it repeated as
well. That is the question of this record answered for this machine: without
``optimize_mirroring`` the flow repeats exactly at a pinned thread count, except for the
checkout's path in the synthesized netlists, which 8b9fb99 removes. Whether another thread count
gives the same layout was not tried; the thread count is part of every stage's stamp. Two other
machines were not compared in this run.

Release 1.0.2's base
--------------------

D1's final database, sha256 ``9a38ccdc177f9692922dc501f86d3e638f4ea198a2ae08c3782ff962c7b942aa``,
is recorded in ``eco/released_bases.txt`` as release 1.0.2's (first built in run D1 at beeaf49).
Before that line was added, the ECO's first stage in D1 logged::

    ECO start database build/flow/6_final.odb sha256 9a38ccdc...: NOT a released base (recorded: 1.0.1); the ECO is metal-only against this database only, not against a released chip's masks

Run D2, and what it found
-------------------------

At 8b9fb99 (netlist paths, release 1.0.2's hash recorded), two more fresh clones ran side by
side: the first start of release run G9 (``make signoff JOBS=8``, in ``/work/g9``) and D2 (``make
gds eco-gds eco-synth JOBS=8``, in ``/work/d2``, 51 min). Their builds were equal in all 42 files,
synthesis included::

    first stage that differs: none
    sha256 flow/6_final.odb: 9a38ccdc177f9692922dc501f86d3e638f4ea198a2ae08c3782ff962c7b942aa
    sha256 flow/6_final.def: adce0d4411a4061a22558523ae2b99c54da8f765fd75fd595fe9927681a74b5f
    sha256 flow/6_final.gds: 4e21d0695c74df58b66d56792aedee9a62d0b2942091cbc692da5e08e2087cda
    sha256 eco/7_final.odb: 33f8c7d29b465095b722dd0830e0a80d6cfbd14b8256a3011ec88bd19204b965
    sha256 eco/7_final.def: ae260854d4427666511661b2854bf4d1553f624e91f12563a4502f03302a5034
    sha256 eco/7_final.gds: 0830749db36c346182f2dc54474ba865c0ee37c6caadb666121e30ccce5b80ac
    COMPARE PASS: 42 of 42 files equal

The released chip's final database equalled D1's, so the recorded hash held, and the ECO's first
stage logged::

    ECO start database build/flow/6_final.odb sha256 9a38ccdc...: the released base of release 1.0.2 (first built in run D1 at commit beeaf49)

D1 against D2, two commits whose chip and ECO stages had equal inputs, differed in the two
synthesized netlists (the clones' paths, as above) and in the ECO's three databases, while the
ECO's DEF, netlist and GDS were equal::

    eco/7_1_connect.odb          DIFFERS            70dc15991566518e / 33f8c7d29b465095
    eco/7_2_antenna.odb          DIFFERS            70dc15991566518e / 33f8c7d29b465095
    eco/7_final.odb              DIFFERS            70dc15991566518e / 33f8c7d29b465095

The logs of ``7_1_connect`` differed only in the order of the touched-net table: D1 listed
``eco_failing`` and the two spare tie nets first, D2 last. ``eco/connect.tcl`` sorted the touched
nets with ``lsort -unique`` on their object handles, whose text names a memory address, and
then took their wires off and routed them in that order. The order thus followed the process's
memory layout, which can shift with anything in its environment; the two clones lay in folders
of different name lengths (``/work/det_e1``, ``/work/d2``). The routes came out equal this time,
but the databases stored them in another order, and nothing made equal routes certain. From
9450b9a the touched nets are sorted by name. (That commit's message says the two builds were of
one commit; they were of beeaf49 and 8b9fb99, whose ECO stages had the same inputs.) No other
stage script sorts object handles: ``eco.tcl`` sorts net names, the rest sort numbers or names.

The same first start of G9 also stopped at once in sign-off: ``make signoff`` now runs the chip's
and the ECO's sign-offs side by side, and both sub-makes recomputed the shared content stamps
into the same temporary file::

    mv: cannot stat 'build/flow/synth.hash.new': No such file or directory
    make[1]: *** [flow/flow.mk:36: build/flow/synth.hash] Error 1

From 9450b9a each stamp is computed into a temporary file of its own (``mktemp``) and replaced
only when it differs. In a small test Makefile with the same stamp rule, six makes started at
once on one stamp left no stray temporary file, and a changed input still rebuilt the target.
The first G9 start was stopped and its build kept as G9a; its chip database, equal to D1's and
D2's, was signed off on its own (``signoff run signoff/ovada.toml -j 8``, not a release run, 36
min) while release run G9 began again at 9450b9a::

    SIGNOFF PASS ovada: 30 passed; not applicable: frozen, rebuilt, levels, faults

This was the first sign-off of the chip without mirroring: setup 0.100 ns, hold 0.047 ns, wire
length 2,892,463 um, within 2% of G7's recorded figures (the ``record`` check).

The compare script fails as it must
-----------------------------------

On a GDS written again with time stamps and one layer's shapes in reverse order, against the
original, and on one with one shape of that layer removed (``6_stream.gds`` of G7, copies made
with KLayout), with no ``6_final.gds`` in either folder::

    flow/6_stream.gds            equal content      6409a017cdb846e2 / 2f7666c1148c63be
    flow/6_final.gds             MISSING            .../a/flow/6_final.gds .../b/flow/6_final.gds
    first stage that differs: flow/6_final.gds
    COMPARE FAIL: 1 of 2 files equal

    flow/6_stream.gds            DIFFERS            6409a017cdb846e2 / 5d6292ad797afcae
    flow/6_final.gds             MISSING            .../a/flow/6_final.gds .../c/flow/6_final.gds
    first stage that differs: flow/6_stream.gds
    COMPARE FAIL: 0 of 2 files equal

Both exited with status 1.
