# Ovada-ALPG

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site, on IHP SG13G2. Every
cycle of its 100 MHz core clock it sends one test vector (20-bit address, 16-bit data, three
strobes and a forwarded clock) to the device under test, compares the data that comes back
against what it expected, and records fails in a bitmap and in row and column fail counters for
redundancy analysis. A serial register ring configures it. The chip is built flat with its pad
ring: 89 pads, ten SRAMs, 34,606 standard cells in the routed chip of run G17, and
staggered-clock full scan in four groups of four chains.

![Routed chip](runs/layout.png)

The picture is the routed chip of run G17, release 1.0.4 (2.81 mm die): fail bitmaps on the south
edge east of the analog keep-out, counters above them, the descriptor and scramble tables in the
top row, the topology table and the delay line in the east strip.

**Status: signed off.** Releases 1.0.4 and 1.3.1 are run G17, built in a clean clone of commit
2532741 seeded with the flow stages up to global and detailed routing of run G15 (a clean build
of d81d125, whose stage inputs up to there are the same): `make signoff JOBS=8` gave SIGNOFF
PASS for the released chip and for its ECO in all four modes at three corners, `make handoff
JOBS=8` passed, and both `--release` runs gave SIGNOFF PASS. Every own check passed on both
layouts but the strict antenna deck, which could not write its report there (a relative path,
fixed in the next commit) and so failed, and `make signoff` exited 1; the fixed script, run on
G17's two GDS files, passed on both, with one input standing at a ratio of 200.7 (Metal4 and up). TopMetal2's space beside wide lines passed on both. Release 1.0.4 is release 1.0.3 with a diode at every SRAM
pin and 5 um between the TopMetal2 ring sides, two faults of release 1.0.3's layout that the
kit's rules show and sign-off does not (Known issues); its RTL, testbench and constraints are
release 1.0.3's, which times `scan_en` in capture and ignores it outside scan mode. Release 1.3.1 is release 1.3's metal-only ECO, unchanged, on release
1.0.4's database, with three functional changes: release 1.1's, which enables a compare only
while a pattern runs, release 1.2's, which keeps a FIFO error raised in the decode cycle of a
write of 1 to `STATUS` bit 4, and release 1.3's, which keeps a receive reset from setting a FIFO
error when the core takes the receive side's clear one edge after its write pointer. Releases
1.0.3 to 1.2 and 1.0.4 can set the error so after 12 to 20 ns of late `clk_rx` phase movement.
One mutant still survives the testbench of both releases (see Targets), within the mutant bars.
The runs are in [runs/table.rst](runs/table.rst).

## RTL freeze

The RTL was frozen at commit a28c08b. Since then it changed for reported reasons only: the ring's
memory request is registered beside each memory (a 4.5 ns setup miss), every output comes straight
from a register (output timing), and `pat_clk` runs through a core reset. Releases 1.1 to 1.3
change it only in their patches, applied to a copy. The outline is fixed from the frozen netlist
after scan insertion: 471,604 um2 of standard cells and 1,803,688 um2 of macros fill 53.0% of the core less
the 200 x 200 um keep-out.

| Outline | Value |
|---|---|
| Core side | 2,081.28 um |
| Die side | 2,807.04 um |
| Die area | 7,879,474 um2 (7.88 mm2) |
| Core offset from the die edge | 362.88 um (bond pad, seal ring, pad, core ring) |

## Targets and results

Figures of releases 1.0.4 and 1.3.1 come from run G17 (`make signoff JOBS=8` and `make handoff
JOBS=8` at commit 2532741). Timing is sign-off's, with extracted parasitics and 5% derates. The
figures of earlier releases are in their run records.

| Target | Limit | Release 1.0.4 (G17) | Release 1.3.1 (G17) |
|---|---|---|---|
| Throughput | 1 vector and 1 fail-map update per cycle | 1 and 1 (workload run, RTL and both netlists) | 1 and 1 (workload run, patched RTL and both netlists) |
| Setup, slow corner, 0.3 ns uncertainty | 10 ns | func 0.146 ns, mbist 0.146 ns, shift 0.280 ns, capture 0.146 ns; typical and fast corners met | func 0.146 ns, mbist 0.146 ns, shift 0.280 ns, capture 0.146 ns |
| Hold, every mode, slow and fast corners | 0 ns | met, 0.040 ns at worst (func and mbist, fast); per-mode reports from `make handoff` equal sign-off's to 0.1 ps | met, 0.040 ns at worst; the hand-off reports equal sign-off's to 0.1 ps |
| Signal pins against their clocks, each port with its bond pad | 4.5 ns, ring 20 ns | met in every mode and corner; in capture `pat_data` and the chain heads to the 40 ns cycle after capture | met in every mode and corner |
| Static pins, 5 ns against `clk_core` | the specification's pin rules | `scan_en`: timed in capture at every corner, setup 0.485 ns (slow), hold 0.063 ns (fast); reaches nothing in func and mbist; held high in shift. `test_mode`: held in every mode, since it changes only in reset (freed in func and capture: setup -2.207 ns, func, and -0.855 ns, capture; hold -1.651 ns; slow corner). Resets: bounded to 15 ns in func and mbist, at least 7.59 ns to spare (slow); held high in shift and capture (`make static-pins`) | the same in every sign-off mode; with `test_mode` freed in func, `test_mode[1]` setup -1.835 ns in place of -2.207 ns (slow), since the FIFO's write side no longer sees the reset select (`make static-pins` on the ECO's database) |
| `scan_en` ignored outside scan mode | modes 00, 01 and 11 | equivalence with `scan_en` free in 00 and 01 (sign-off) and in 01 and 11 (`make mode11-equiv`) | the same on the ECO's netlists |
| Insertion delay | 3.5 ns | 2.905 ns slow, 1.355 ns fast, in every mode (own report) | the same (own report) |
| Skew per domain and shift group | 0.6 ns | func domain 0.475 ns; shift groups at most 0.454 ns; capture 0.475 ns, at the slow corner (own report) | the same (own report) |
| Hold buffers | under 8% of cell area, every mode | 581 buffers, 1.47% (own report, scan delay cells counted) | the same |
| Static IR drop, functional (march against a DUT failing every read) | 2% at 1.25 times the workload power | 0.438% (5.25 mV, VDD) at 1.25 times; sign-off 0.350% at the workload power (hand-off IR report) | 0.438% (5.25 mV, VDD); sign-off 0.350% |
| Static IR drop, shift (random fill) | as above | 0.319% (3.82 mV, VDD) at 1.25 times; sign-off 0.255% at the workload power (hand-off IR report) | 0.319% (3.82 mV, VDD); sign-off 0.255% |
| Power | | 129.8 mW (pads 86.2 mW) over the functional march, 75.0 mW (pads 49.8 mW) over a full shift load | 129.8 mW and 75.0 mW |
| FIFO to fail status | 5 core cycles | 3 register stages (own check) | the same (own check) |
| Scan shift | every chain of every group | flush passes through 16 chains of 322 to 349, checked against the integration notes, 15,716 shift edges and a capture (own check) | flush passes, the same 16 chains (own check) |
| Four-state reset | no control output unknown | passes, 8 runs, netlist and RTL (own check) | the same (own check) |
| Memory self-test on the final netlist | passes | passes with the bench's SRAM models (gatesim) and with the kit's SRAM models (own run) | passes with the bench's and with the kit's SRAM models |
| Standard cells | about 30,000 | 23,776 synthesized (sign-off's count), 34,606 placed and routed, 319 of them spares, 2,993 the diodes at the SRAM pins and one an antenna buffer | 23,727 synthesized from the patched RTL, 34,606 placed and routed; three spare gates and one spare tie cell now used |
| Core utilization | 53% at RTL freeze | 53.0% frozen netlist; 55.4% placed (floorplan check), 56.3% routed (sign-off) | 56.3% routed, no cell added |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% (patched copy) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; survivor: the ring's new_request held at 1 in the request-data logic, which no pin shows | 30 of 30, 19 of 20, the same survivor; `test=late_latency` kills the mutant that drops `running` (G8 record); `test=error_clear` fails on the RTL without release 1.2's change |
| Receive reset with a crossing one edge late | `STATUS.FIFO error` kept (interface specification) | fails: 76 of 720 trials of `make fifo-crossing` set the error (`rx_clear` late, 12 to 20 ns of late movement), run on the released FIFO outside sign-off (G14) | 720 of 720 trials pass (`make fifo-crossing`, in the ECO's sign-off) |
| Slew, capacitance | Liberty limits | met | met |
| DRC | no marker | no marker | no marker |
| LVS | clean | clean | clean |
| Antennas, routes (`check_antennas`) | none | none (3,165 diodes) | none (3,165 diodes, none added) |
| Antennas on the GDS with the SRAMs' metal and gates (strict copy of the kit's deck) | no ratio over 220, no other marker | no ratio over 220; one `sg13g2_buf_1` input stands at 200.7 from Metal4 up (fixed script run on G17's GDS, see Status) (`make antenna-strict`) | the same |
| TopMetal2 space beside lines wider than 5 um over a run of more than 50 um (TM2.bR) | 5 um | no place (`make tm2-wide-space`; two places on release 1.0.3, run B2) | no place (two on release 1.3, run B2) |
| Metal-only change (release 1.3.1) | no cell added, removed, moved or resized | | 0 added, removed, moved or resized; ports, pins, outline, placement, base layers, clock tree, TopMetal1, TopMetal2 and their vias unchanged; 18 nets rerouted against release 1.0.4 (sign-off's count) |
| Exact rebuild | | up to `5_10_eco2_route`, equal files in G15, E5 and E6; `6_final.odb` and `.def` equal in E10 and G17; the GDS built once (G17) | built once (G17) |

## Releases

### Releases 1.0.4 and 1.3.1

Release 1.0.4 is release 1.0.3 with a layout that the kit's rules pass where sign-off does not
look. Release 1.3.1 is release 1.3's ECO, unchanged, on release 1.0.4's database. The RTL, the
testbench, the constraints and the three ECO patches are release 1.0.3's and release 1.3's.

- Antennas. A stricter copy of the kit's antenna deck, run on the GDS with the SRAMs' own metal
  and gates (`make antenna-strict`), found three SRAM inputs of release 1.0.3 over the ratio of
  220 that may stand, which `check_antennas` had passed: `B_ADDR[8]` (271.8) and `A_ADDR[6]`
  (263.2) of bitmap 2 and `B_BIST_ADDR[0]` of bitmap 0 (247.2), on Metal2 and up (run B2, a
  rebuild of release 1.0.3 on this project's machine). Release 1.0.4 gives every SRAM input and every gate that an
  SRAM output drives a diode of its own, 2,993 diodes on 2,952 pins, buffers the SRAM outputs
  that the diodes' load brings near their capacitance limit (four in release 1.0.4), and puts a
  `sg13g2_buf_8` in front of an input that two rounds of diodes leave over the rule (one)
  (plan, Antenna diodes at the SRAMs).
- TopMetal2 rings. The north and south sides of the two 15 um core rings, on TopMetal2, stood
  4 um apart over 1,865 and 2,121 um, where the kit's recommended rule TM2.bR wants 5 um beside
  a line wider than 5 um over a run of more than 50 um. The kit's deck does not mark them; `make
  tm2-wide-space` does (two places on release 1.0.3's and release 1.3's GDS, run B2). The rings
  now stand 5 um apart (plan, Core ring and pad connections).

Both are run G17 at commit 2532741: in a fresh clone whose `build/` was seeded with run G15's
flow stages up to `5_10_eco2_route` (G15 built d81d125 from an empty `build/`; the two commits
differ only in the antenna stage's script), `make signoff JOBS=8`, `make handoff JOBS=8`, and then
both `--release` runs side by side, with nothing changed in between. G15's own sign-off failed on
one open net that its antenna stage left, and G16 repeated that layout (run record). The run record is
[runs/g17_release.rst](runs/g17_release.rst).

### Release 1.3

Release 1.3 is release 1.0.3 after a metal-only ECO on its routed database with three functional
changes (plan, Release 1.1 to Release 1.3). Release 1.1's change removes the one hazard that
release 1.0 left to the tester: a compare acts only while `running` is 1, so a `LATENCY` write
after a pattern affects the next pattern only. Release 1.2's change makes a write of 1 to
`STATUS` bit 4 clear only a FIFO error that a read in its decode cycle would return. Release
1.3's own change keeps a receive reset from setting `STATUS.FIFO error` (interface specification,
Receive FIFO and receive valid). In releases 1.0.3 to 1.2 the write pointer stops at the edge at
which the reset raises the receive side's clear, and if the core takes the clear one edge after
the pointer, the read side reads once more and, after 12 to 20 ns of late `clk_rx` phase
movement, finds the FIFO empty.

The released RTL, testbench and flow stay as they are. Make applies `eco/release_1_1.patch`,
`eco/release_1_2.patch` and `eco/release_1_3.patch` in turn to a copy under `build/eco/src`,
which is synthesized for the equivalence proof and simulated by the ECO's sign-off,
`signoff/ovada_eco.toml`. Release 1.3's patch lets the write pointer run up to the clear and adds
the receive FIFO's own testbench, which `make fifo-crossing` runs with each crossing delivered one
core edge late in turn: it fails 76 of its 720 trials on release 1.2's FIFO and passes all on
release 1.3's. The chip's testbench keeps its twelve runs, since its RTL runs without delays and
it may not look inside the design, so it cannot make one crossing arrive later than another. The
ECO's stages run on release 1.0.3's final database: `7_1_connect` (release 1.1) and
`7_2_fifo_error` (release 1.2) give exactly release 1.2's final database, `7_3_rx_reset` moves
`rx_clear`'s reset pin and ties the write side's reset loads to a spare tie cell, and the antenna,
final and GDS stages follow. The three changes use three spare gates and one spare tie cell and
reroute 16 nets against release 1.0.3 (three against release 1.2), on Metal1 to Metal5 and Via1
to Via4. [runs/layout_eco.png](runs/layout_eco.png),
[runs/layout_eco_fifo.png](runs/layout_eco_fifo.png) and
[runs/layout_eco_rx_reset.png](runs/layout_eco_rx_reset.png) show the touched nets of each
change.

Release 1.3.1 replaces release 1.3 (see Known issues), with the same patches and ECO stages on
release 1.0.4's database. Releases 1.0.3 and 1.3 are run G14 at commit c771f9c: in a fresh clone with an empty `build/`,
`make signoff JOBS=8`, `make handoff JOBS=8`, and then both `--release` runs side by side, with
nothing changed in between. The run record is [runs/g14_release.rst](runs/g14_release.rst).

### Release 1.2

Release 1.2 is release 1.0.3 with the changes of releases 1.1 and 1.2 alone, run G13 at commit
1f46f6b ([runs/g13_release.rst](runs/g13_release.rst)). Release 1.3 replaces it. Every script and
patch that built it is still in use in release 1.3's build, whose first two ECO stages give
release 1.2's final database, so nothing of it stays out of the build. Make builds release 1.2
itself at any commit from 1f46f6b to 81b7a8c: check out such a commit, link or create an empty
`build/`, and run `make signoff JOBS=8` then `make handoff JOBS=8`.

### Release 1.0.3

Release 1.0.3 is release 1.0.2 with a flow and constraints that time `scan_en` and make the chip
ignore it outside scan mode; the RTL and the testbench are release 1.0's, locked as released.
Release 1.0.2's SCE pins took the `scan_en` pad directly, so `scan_en` acted in modes 00, 01 and 11,
against the interface specification's pin table, and every sign-off mode held it by case
analysis, so its change at speed around a capture was timed nowhere. Freed in capture, release
1.0.2 missed setup into the group gates' enables (-0.685 ns) and hold at the SCE pins (-0.430 ns
slow, -0.380 ns fast). The stitch stage now decodes `scan_en` with `test_mode` = 10 for the SCE
pins and builds its distribution for the capture windows: a buffer at the pad, a delayed trunk to
the clocking logic, and an H-tree to the 5,363 SCE pins (plan, Scan enable). Capture times
`scan_en` with its 0 to 5 ns budget at every corner, and the cycle after the last capture edge
is 40 ns (interface specification, Scan), to which capture times `pat_data` and the chain heads.
[runs/s13_scan_enable.rst](runs/s13_scan_enable.rst) records the design and its trials.

Release 1.0.3 was first released with release 1.1.2 in run G12 at commit 302f06d
([runs/g12_release.rst](runs/g12_release.rst)); G13, G14 and B2 rebuilt it with the same hashes.
Release 1.0.4 replaces it (see Known issues).

### Release 1.1.2

Release 1.1.2 is release 1.1's change alone on release 1.0.3's database, run G12 at commit
302f06d. Release 1.2 replaced it. Every script and patch that built it is still in use in
release 1.3's build, whose first ECO stage gives release 1.1.2's final database, so nothing of it
stays out of the build. Make builds release 1.1.2 itself at any commit from 302f06d to 9bac7ab:
check out such a commit, link or create an empty `build/`, and run `make signoff JOBS=8` then
`make handoff JOBS=8`.

### Rebuilding the releases exactly

Releases 1.0.4 and 1.3.1 are built by `make signoff JOBS=8` then `make handoff JOBS=8` at commit
2532741. Later commits change no stage's input but `eco/released_bases.txt`, which gained release
1.0.4's line and only names the ECO's start database in its first stage's log, and otherwise only
documents and records. Up to `5_10_eco2_route` the stage inputs of 2532741 are those of d81d125,
and there run G15 (a fresh clone with an empty `build/`) and the development builds E5 and E6
(the same stage inputs but for comments) gave equal files at every stage compared (`1_synth.v`,
`2_3_pdn.odb`, `3_4_place.odb`, `4_9_mbist_fast.odb`, `5_1_grt.odb`, `5_2_route.odb`,
`5_6_eco_route.odb`, `5_10_eco2_route.odb`). The antenna and final stages of 2532741, run alone
on G15's `5_10_eco2_route` at eight threads (run E10), gave G17's `6_final.odb` and `6_final.def`.
The GDS files and the ECO's stages were built once at these inputs, in G17.

| File | sha256 (run G17) |
|---|---|
| `build/flow/6_final.odb` (release 1.0.4) | `7254adf7a435100d9196883b57284ab882f03f36722d61d6b6ce47adb7bac44b` (also E10) |
| `build/flow/6_final.def` | `d45f4e66c7fdac93f46f0e3628f680e56758d7fba428c12f8fb677c4753b96bd` (also E10) |
| `build/flow/6_final.gds` | `0f593df73514cfe0fc5a2d836d351391874696f4828cbf652c14f8c2a236aec2` |
| `build/eco/7_final.odb` (release 1.3.1) | `719ae6af1c6d660588cd4f622d0bd06393ee985932df6014a077b29c9a8a694f` |
| `build/eco/7_final.def` | `31e96de9b806e7caec0554669a879d1dc066f820cd5868caa330138f58cf0342` |
| `build/eco/7_final.gds` | `16413e4ae019667a0c5f6fdeab3aab0eb8a050e66bd7e0dea1df6a1b8b740f08` |

Releases 1.0.3 and 1.3 stay rebuildable at any commit from c771f9c to 75788e5, as runs G14 and
E4 built them: check out such a commit, link or create an empty `build/`, and run `make signoff
JOBS=8` then `make handoff JOBS=8`. Run B2, a fresh clone of 75788e5 built here with `make gds
eco-gds JOBS=8`, gave all six of G14's files (a third machine of the project's kind):

| File | sha256 (runs G14, E4 and B2) |
|---|---|
| `build/flow/6_final.odb` (release 1.0.3) | `68c65ecf2a54988b5fc55caedd71d35029c1701cbbd28074bb8d8dcd0d309c75` |
| `build/flow/6_final.def` | `f2268cb8b3eeb293fe6ef01359be516fba1f2c0f1961f42292d98980da371c77` |
| `build/flow/6_final.gds` | `0fd060dc526796790d5890d2bea3e8503435b236862ff6f8b3c4046c82804358` |
| `build/eco/7_final.odb` (release 1.3) | `f881aabc454af37a481fc6997b646d7e832446a56d3ea4dbb6398dda6da021e1` |
| `build/eco/7_final.def` | `975db7924e51a36e30dc9abbe6f4bfd6c02c4bcc7e9b173238f5478c863e3218` |
| `build/eco/7_final.gds` | `6b0e72ac209954a79b5f4490160ed19e8416f96883ed399879dffbc263515c59` |

Release 1.0.3's three files have the hashes of runs G10 to G14, D5, D6, D7 and B2. Release 1.3's
second ECO stage gives release 1.2's final database,
`39fa4bf30f50e8814ec67f2ab31caff311efb59514de4d306d89c8e2f15caf6a` (runs G13, E3 and G14), with
DEF `b47bd279…` and GDS `36cea375…` (G13). Its first stage gives release 1.1.2's final database,
`e57daa2f1b076308a20da622b62c43bc6bddf15485d2ad895f61bb072c5ba5eb`, with DEF `437721ea…` and
GDS `6b0d0665…` (runs G12 and D7).

`$PYTHON_EXE scripts/compare_builds.py BUILD_A BUILD_B` compares two builds so, stage by stage,
and names the first stage that differs. The layout repeats at one thread count: `JOBS` is part of
every stage's stamp, and other counts were not tried.

The ECO starts from whatever `build/flow/6_final.odb` the build holds. Its first stage,
`7_1_connect`, logs the sha256 of that database and names the release whose final database it is,
from `eco/released_bases.txt` (releases 1.0.1 to 1.0.4), or says that it is none. `make
signoff` repeats the line at the end of its summary. G17 ran before release 1.0.4's line was
added, and read:

    ECO start database build/flow/6_final.odb sha256 7254adf7a435100d9196883b57284ab882f03f36722d61d6b6ce47adb7bac44b: NOT a released base (recorded: 1.0.1, 1.0.2, 1.0.3); the ECO is metal-only against this database only, not against a released chip's masks

With that line a rebuild of release 1.0.4 names it as the released base of release 1.0.4, first
built in run E10 at commit 2532741 (its antenna and final stages, on G15's earlier stages).

Release 1.0.2 and release 1.1.1 stay rebuildable at 9450b9a, as run G9 built them, and at any later
commit before 5108db3: run B1, a fresh clone of 87c06f5, rebuilt release 1.0.2's final database
with its released hash (`9a38ccdc…`). Check out such a commit, link or create an empty `build/`,
and run `make signoff JOBS=8` then `make handoff JOBS=8`. Their record is
[runs/g9_release.rst](runs/g9_release.rst), with the hashes:

| File | sha256 (runs G9 and D3) |
|---|---|
| `build/flow/6_final.odb` (release 1.0.2) | `9a38ccdc177f9692922dc501f86d3e638f4ea198a2ae08c3782ff962c7b942aa` |
| `build/flow/6_final.gds` | `4e21d0695c74df58b66d56792aedee9a62d0b2942091cbc692da5e08e2087cda` |
| `build/eco/7_final.odb` (release 1.1.1) | `23812720c54fca716fc9e1f5a9e6d2407d2a0f6bcde37d85fe1abac1f2ce959f` |
| `build/eco/7_final.gds` | `0830749db36c346182f2dc54474ba865c0ee37c6caadb666121e30ccce5b80ac` |

### Releases 1.0.2 and 1.1.1

Release 1.0.2 is release 1.0.1 with a flow that repeats: the placement stage leaves out
`optimize_mirroring`, which gave one of three results from one input, the GDS writers stamp no
time and insert the fill in a fixed order, the synthesized netlists name their sources relative
to the checkout, and the ECO routes its touched nets in name order
([runs/d1_repeat.rst](runs/d1_repeat.rst)). Release 1.1.1 is release 1.1's change on release
1.0.2's database. Both are run G9 at commit 9450b9a.

### Release 1.1 and release 1.0.1

Release 1.0.1 is run G7 at commit 811c61c (antenna rounds that end on the router's own count,
fillers placed once after the last round, and a row check in every stage that places fillers);
it replaced release 1.0. Release 1.1 is run G8 at commit 2a69557, the ECO above on G7's own
database, resumed in a fresh clone seeded with G7's finished build. Their records are
[runs/g7_release.rst](runs/g7_release.rst) and [runs/g8_release.rst](runs/g8_release.rst).

Release 1.0.1 stays rebuildable at 811c61c: clone the repository, check out 811c61c, link or create
an empty `build/`, and run `make signoff JOBS=8` then `make handoff JOBS=8` (at that commit `make
signoff` builds the released chip alone). That flow still runs `optimize_mirroring`, so the
rebuild signs off on its own but does not repeat G7's layout: clean rebuilds of 803384b and of
9c86acb on other machines of the project's kind gave figures equal to each other and different
from G7's (setup 0.089 against 0.106 ns). A rebuild of release 1.1 at 2a69557 or at a later
commit before beeaf49 is an ECO on such a rebuilt base: signed off, but not release 1.1's masks.
A metal-only respin of release 1.1's or 1.0.1's masks must start from G7's own final database
(sha256 `e0771585d90806ac20e76a0f0a142272e342170114361dba79a0d544f20936fe`), which the
repository does not hold (it commits no database); placed at `build/flow/6_final.odb`, the ECO's
first stage names it as release 1.0.1's base.

## Known issues

Faults that break the kit's rules though sign-off does not show them, by their sign-off names.

| Item | Releases | Figure | State |
|---|---|---|---|
| `ovada:antenna`, `ovada_eco:antenna` on the GDS with the SRAMs' own metal and gates | 1.0.3 and 1.3 (G14) | three SRAM inputs over 220 on the strict copy of the kit's antenna deck: bitmap 2 `B_ADDR[8]` 271.8 and `A_ADDR[6]` 263.2, bitmap 0 `B_BIST_ADDR[0]` 247.2, Metal2 and up (run B2, release 1.0.3's GDS) | mended in releases 1.0.4 and 1.3.1 by diodes at every SRAM pin; on both GDS files of run G17 no ratio over 220 |
| `ovada_eco:drc:rule/TM2.bR`, and the same on `ovada` | 1.0.3 and 1.3 (G14) | 2 places, the 4 um gaps between the TopMetal2 ring sides on the north and south edges, at (1531.47, 343.88) and (1403.52, 2460.88) (`make tm2-wide-space`, run B2, both GDS files) | mended in releases 1.0.4 and 1.3.1: the rings stand 5 um apart; no place on either GDS of run G17 |

Releases 1.0.3 and 1.3 stay rebuildable as they were released (see Rebuilding the releases
exactly), with these faults.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL of the released chip, one module per file, top `ovada_chip` (locked as released) |
| `tb/` | self-checking top-level testbench, bench models of the SRAMs, scan flush and four-state benches (locked as released) |
| `model/` | Python reference model, with a release setting, and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases (ring programs, DUT faults, expected vectors and read-back) |
| `flow/` | ORFS synthesis settings, the SDC for all four modes, our OpenROAD stages, the GDS scripts |
| `scripts/` | the project's own checks (floorplan, resets, scan flush, self-test with the kit's SRAM models, four-state reset, FIFO latency, clock tree, scan-in hold, scan-enable paths, hold buffers, filled rows, the receive FIFO's crossing testbench of release 1.3, the strict antenna deck on the GDS, TopMetal2 space beside wide lines), the static-pin report, and the stage-by-stage comparison of two builds |
| `eco/` | the ECO of release 1.3: the patches of releases 1.1, 1.2 and 1.3 (RTL, cases, the chip's testbench and the receive FIFO's own testbench), the ECO's stages, their net finders, the record of released bases and the check of the start database, touched-path report, layer comparison and pictures |
| `signoff/` | sign-off configurations of the released chip and of release 1.3, their mode-11 equivalence configurations, the specification's locked limits |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table of runs, run records, layout picture |


## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, GNU patch, and the IHP SG13G2
PDK in `$PDK_ROOT`. `build/` holds every result and can be removed at any time.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: each step of `make ci JOBS=8` after checking the tools, with a summary of the steps that ran and failed |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` for the released chip and for release 1.3 on the patched copy, with `make fifo-crossing`, the flow through placement, the floorplan and reset checks, and `signoff run --early` on the placed database |
| `make place` | synthesis and our stages to `build/flow/3_4_place.odb`, with timing reports |
| `make final` | clock trees, repair per mode and corner, global and detailed routing, antenna rounds, `build/flow/6_final.odb` |
| `make gds` | the final GDS with seal ring and fill |
| `make signoff` | builds the released chip and its ECO to their GDS, then runs `make signoff-chip` and `make signoff-eco` side by side, each into its own log under `build/signoff_logs`, shows their verdicts and says whether the ECO started from a released base; it exits non-zero while any part fails (run G14: 120 minutes, with CI running beside it for 14 of them) |
| `make signoff-chip` | everything from a clean checkout to the released chip's GDS, its full sign-off run, a second run for power and IR with the shift workload, and the own checks (run G14: SIGNOFF PASS, every own check PASS) |
| `make signoff-eco` | the release 1.3 ECO from `build/flow/6_final.odb` to its GDS, `signoff/ovada_eco.toml` with both workloads, every own check on the ECO's database and netlist, and `make fifo-crossing` |
| `make fifo-crossing` | the receive FIFO of the patched copy alone in Icarus, with each of its crossings delivered one edge late in turn, under phase movement and receive resets (`scripts/fifo_crossing.tcl`, testbench from release 1.3's patch) |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make scan-enable-check` | the paths from `scan_en` in capture on the final database with sign-off's parasitics, at the slow and fast corners, by kind of endpoint, with the hold cells on them |
| `make scan-enable-cts` | the same at the clock tree on the placement estimate, with the 0.45 ns hold margin for the tree to the SCE pins |
| `make mode11-equiv` | sign-off's equivalence proof with `test_mode[0]` held high (modes 01 and 11), `signoff/ovada_mode11.toml` |
| `make static-pins` | the worst setup and hold from each static pin in every mode at the slow and fast corners, and with `test_mode` freed in func and capture |
| `make handoff` | after `make signoff`: `make handoff-chip`, then `make handoff-eco` |
| `make handoff-chip` | GDS, netlists, LEF, Liberty at the slow and fast corners, SPEF at the slow, typical and fast corners, the SDC of each mode, per-mode hold reports and per-mode IR reports with drop maps, into `build/handoff` |
| `make handoff-eco` | the same views and reports of release 1.3, into `build/eco/handoff` |
| `$PYTHON_EXE scripts/compare_builds.py A B` | compares two build folders stage by stage (sha256, and GDS by content where the bytes differ), names the first stage that differs and prints the final hashes |
| `make eco-paths` | after both sign-offs: slack through the gates of the ECO and from the static inputs into the compare stage, before and after, in every mode at the slow and fast corners, into `build/eco/touched_paths.rpt` |
| `make records RUN=name` | after `make signoff`: the ten worst setup paths in func and capture into `runs/name_setup_paths.txt`, and the placement picture by unit, `runs/placement.png` |
| `make picture` | the routed picture `runs/layout.png` from the final database |
| `make eco-picture` | the touched nets of each change of the ECO, `runs/layout_eco.png` (release 1.1), `runs/layout_eco_fifo.png` (release 1.2) and `runs/layout_eco_rx_reset.png` (release 1.3) |
| `make spares-report` | the table of spare cells from the final database, into `build/flow/spares.rst` |
| `make row-fill-check` | the rows of a database (`CHECK_ODB`) filled edge to edge, as the flow stages check them |
| `make antenna-strict` | antennas on a GDS (`CHECK_GDS`) with the SRAMs' own metal and gates, by a stricter copy of the kit's antenna deck written at run time (`scripts/antenna_strict.py`); fails on a ratio over 220 or a marker of another antenna rule |
| `make tm2-wide-space` | TopMetal2 space beside lines wider than 5 um (the kit's recommended rule TM2.bR) on a GDS (`CHECK_GDS`), `scripts/tm2_wide_space.py` |
| `make cases` | regenerates `tests/cases/` from the reference model; `python3 model/gen_cases.py --release 1.1 --output DIR` writes release 1.1's cases, which the ECO's copy must equal (releases 1.2 and 1.3 change no case) |

Each flow stage is redone when the content of its inputs changes, not their dates. The thread
count is part of every stage's stamp and pins each tool's threads. At one thread count two clean
builds of one commit give equal files at every stage (runs D1, D2 and D3; see Releases).
