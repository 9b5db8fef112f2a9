# Ovada-ALPG

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site, on IHP SG13G2. Every
cycle of its 100 MHz core clock it sends one test vector (20-bit address, 16-bit data, three
strobes and a forwarded clock) to the device under test, compares the data that comes back
against what it expected, and records fails in a bitmap and in row and column fail counters for
redundancy analysis. A serial register ring configures it. The chip is built flat with its pad
ring: 89 pads, ten SRAMs, 31,544 standard cells in the routed chip of run G7, and
staggered-clock full scan in four groups of four chains.

![Routed chip](runs/layout.png)

The picture is the routed chip of run G7, release 1.0.1 (2.81 mm die): fail bitmaps on the south
edge east of the analog keep-out, counters above them, the descriptor and scramble tables in the
top row, the topology table and the delay line in the east strip.

**Status: signed off.** Release 1.0.1 is run G7, built from a clean clone of commit 811c61c: `make
signoff JOBS=8` gave SIGNOFF PASS in all four modes at three corners, every own check passed, and
`signoff run signoff/ovada.toml --release` gave SIGNOFF PASS. Release 1.1, run G8, is release 1.0.1
after a metal-only functional ECO that enables a compare only while a pattern runs: the ECO's
sign-off gave SIGNOFF PASS, every own check passed on its database and netlist, and both release
runs passed. One mutant still survives the testbench of both releases (see Targets), within the
mutant bars. The runs are in [runs/table.rst](runs/table.rst).

## RTL freeze

The RTL was frozen at commit a28c08b. Since then it changed for reported reasons only: the ring's
memory request is registered beside each memory (a 4.5 ns setup miss), every output comes straight
from a register (output timing), and `pat_clk` runs through a core reset. Release 1.1 changes it
only in its patch, applied to a copy. The outline is fixed from the frozen netlist after scan
insertion: 471,604 um2 of standard cells and 1,803,688 um2 of macros fill 53.0% of the core less
the 200 x 200 um keep-out.

| Outline | Value |
|---|---|
| Core side | 2,081.28 um |
| Die side | 2,807.04 um |
| Die area | 7,879,474 um2 (7.88 mm2) |
| Core offset from the die edge | 362.88 um (bond pad, seal ring, pad, core ring) |

## Targets and results

Figures of release 1.0.1 come from run G7 (`make signoff JOBS=8` and `make handoff JOBS=8` at
commit 811c61c), and those of release 1.1 from run G8 (the ECO's part of `make signoff JOBS=8` and
`make handoff-eco JOBS=8` at commit 2a69557, on G7's finished build). Timing is sign-off's, with
extracted parasitics and 5% derates.

| Target | Limit | Release 1.0.1 (G7) | Release 1.1 (G8) |
|---|---|---|---|
| Throughput | 1 vector and 1 fail-map update per cycle | 1 and 1 (workload run, RTL and both netlists) | 1 and 1 (workload run, patched RTL and both netlists) |
| Setup, slow corner, 0.3 ns uncertainty | 10 ns | func 0.106 ns, mbist 0.106 ns, shift 0.166 ns, capture 0.106 ns; typical and fast corners met | unchanged: func 0.106 ns, mbist 0.106 ns, shift 0.166 ns, capture 0.106 ns; paths through the new gates at least 2.30 ns (func, slow) |
| Hold, every mode, slow and fast corners | 0 ns | met, 0.048 ns at worst (fast); per-mode reports from `make handoff` equal sign-off's | unchanged, 0.048 ns at worst; the hand-off reports equal sign-off's |
| Output and input delays against the pins, each port with its bond pad | 4.5 ns, ring 20 ns, static 5 ns | met in every mode and corner | met in every mode and corner |
| Insertion delay | 3.5 ns | 2.879 ns slow, 1.355 ns fast, in every mode (own report) | unchanged, 2.879 ns slow, 1.355 ns fast (own report) |
| Skew per domain and shift group | 0.6 ns | func domain 0.407 ns; shift groups at most 0.310 ns; capture 0.351 ns, at the slow corner (own report) | unchanged, func 0.407 ns, shift groups at most 0.310 ns, capture 0.351 ns (own report) |
| Hold buffers | under 8% of cell area, every mode | 398 buffers, 1.04% (own report) | 398 buffers, 1.04% (own report) |
| Static IR drop, functional (march against a DUT failing every read) | 2% at 1.25 times the workload power | 0.439% (5.27 mV, VDD) | 0.439% (5.27 mV, VDD) |
| Static IR drop, shift (random fill) | as above | 0.315% (3.78 mV, VDD) | 0.315% (3.78 mV, VDD) |
| Power | | 129.5 mW (pads 86.2 mW) over the functional march, 74.9 mW (pads 49.8 mW) over a full shift load | 129.5 mW and 74.9 mW, as release 1.0.1 |
| FIFO to fail status | 5 core cycles | 3 register stages (own check) | 3 register stages (own check) |
| Scan shift | every chain of every group | flush passes through 16 chains of 322 to 349, checked against the integration notes, 15,716 shift edges and a capture (own check) | flush passes, the same 16 chains (own check) |
| Four-state reset | no control output unknown | passes, 8 runs, netlist and RTL (own check) | passes, 8 runs (own check) |
| Memory self-test on the final netlist | passes | passes with the bench's SRAM models (gatesim) and with the kit's SRAM models (own run) | passes with the bench's and with the kit's SRAM models |
| Standard cells | about 30,000 | 23,776 synthesized (sign-off's count), 31,544 placed and routed, 319 of them spares | 23,770 synthesized from the patched RTL, 31,544 placed and routed; two spares now used |
| Core utilization | 53% at RTL freeze | 53.0% frozen netlist; 55.3% placed, 55.8% routed | 55.8% routed, no cell added |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% (patched copy) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; survivor: the ring's new_request held at 1 in the request-data logic, which no pin shows | 30 of 30, 19 of 20, the same survivor; `test=late_latency` kills the mutant that drops `running` (G8 record) |
| Slew, capacitance | Liberty limits | met; SRAM inputs held 0.1 ns under their limit by the ECO | met |
| DRC | no marker | no marker | no marker |
| LVS | clean | clean | clean |
| Antennas | none | none (158 diodes) | none (158 diodes, none added) |
| Metal-only change (release 1.1) | no cell added, removed, moved or resized | | 0 added, removed, moved or resized; ports, pins, outline, placement, base layers, clock tree, TopMetal1, TopMetal2 and their vias unchanged; 6 nets rerouted |

## Releases

### Release 1.0.1

Release 1.0.1 is run G7 at commit 811c61c. It has release 1.0's RTL and testbench, locked as
released, and one flow change: the antenna stage ends its rounds on the router's own count and
places the fillers once after the last round, and every stage that places fillers checks that
each row is filled edge to edge. A clean-checkout rebuild of release 1.0 had ended with no fillers
and failed DRC, and release 1.0 is replaced by 1.0.1. In a fresh clone of 811c61c with an empty
`build/`, `make signoff JOBS=8` ran the flow to the GDS, sign-off (SIGNOFF PASS) and the own
checks (all PASS) in 98 minutes, `make handoff JOBS=8` then wrote the hand-off views and reports
in 3 minutes, with nothing changed in between, and `signoff run signoff/ovada.toml --release` on
the same build gave SIGNOFF PASS (30 checks passed) in 23 minutes. The run record
[runs/g7_release.rst](runs/g7_release.rst) gives the figures and the finding that led to it.

To rebuild release 1.0.1, clone the repository, check out 811c61c, link or create an empty
`build/`, and run `make signoff JOBS=8` then `make handoff JOBS=8` (at that commit `make signoff`
builds the released chip alone).

A rebuild does not repeat the release's layout to the digit, on another machine or on this one.
Pinning the thread count is not enough: `optimize_mirroring` in the placement stage gave three
different results from one input at one thread count in four runs on one machine, and every
later stage follows from it (G7's record). The figures above are the release's, from G7, and a
rebuild must sign off on its own, as every stage checks its own result and fails loudly.

### Release 1.1

Release 1.1 removes the one hazard that release 1.0 left to the tester (interface specification,
Receive FIFO and receive valid): a compare acts only while `running` is 1, so a `LATENCY` write
after a pattern affects the next pattern only. It is a metal-only ECO on release 1.0.1's routed
database (plan, Release 1.1). The released RTL, testbench and flow stay as they are, so make still
rebuilds release 1.0.1 unchanged. `eco/release_1_1.patch` (RTL, cases and bench) is applied to a
copy under `build/eco/src`, which is synthesized for the equivalence proof and simulated by the
ECO's sign-off, `signoff/ovada_eco.toml`. The ECO connects a spare inverter and a spare NAND2 of
cluster `spare_21`, routes only the touched nets again, and passes sign-off's `frozen` check with
no cell added, removed, moved or resized. The masks that change are Metal1 to Metal5 and Via1 to
Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as released.
[runs/layout_eco.png](runs/layout_eco.png) shows the touched nets.

Release 1.1 is run G8 at commit 2a69557. A fresh clone was seeded with G7's finished build of the
released chip, whose stamps all matched, so no stage of it ran again. `make signoff-eco JOBS=8`
built the ECO to its GDS, gave SIGNOFF PASS for `signoff/ovada_eco.toml` and passed every own check
in 61 minutes, `make handoff-eco JOBS=8` wrote the views in 3 minutes and `make eco-paths JOBS=8`
the touched-path report in 1 minute, with nothing changed in between. Then `signoff run
signoff/ovada_eco.toml --release` (SIGNOFF PASS, 31 checks) and `signoff run signoff/ovada.toml
--release` (SIGNOFF PASS, 30 checks) ran side by side on that build in 37 minutes. The run record
[runs/g8_release.rst](runs/g8_release.rst) gives the touched nets, their slack before and after,
the frozen figures and the masks, and [runs/e1_eco_forms.rst](runs/e1_eco_forms.rst) the first form
of the change, which missed setup. The new bench run `test=late_latency` fails on release 1.0.1's
RTL and final netlist and passes on release 1.1's RTL and netlists.

To rebuild release 1.1 from a clean checkout, run `make signoff JOBS=8` then `make handoff JOBS=8`
at the current commit. `make signoff` builds the released chip
and its sign-off (`make signoff-chip`) and then the ECO and its sign-off (`make signoff-eco`), and
exits non-zero while any part fails. On this machine the two parts take 98 and 61 minutes, `make
handoff` about 6 minutes and the two release runs 37 minutes side by side, about 3 hours 20
minutes in all. The targets are split so that a session can resume from a finished build of the
released chip with `make signoff-eco JOBS=8` and `make handoff-eco JOBS=8`, which is how G8 was
run after G7 in one session.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL of the released chip, one module per file, top `ovada_chip` (locked as released) |
| `tb/` | self-checking top-level testbench, bench models of the SRAMs, scan flush and four-state benches (locked as released) |
| `model/` | Python reference model, with a release setting, and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases (ring programs, DUT faults, expected vectors and read-back) |
| `flow/` | ORFS synthesis settings, the SDC for all four modes, our OpenROAD stages, the GDS scripts |
| `scripts/` | the project's own checks (floorplan, resets, scan flush, self-test with the kit's SRAM models, four-state reset, FIFO latency, clock tree, scan-in hold, hold buffers, filled rows) |
| `eco/` | release 1.1: the patch of RTL, cases and bench, the ECO's stages, its net finder, touched-path report, layer comparison and picture |
| `signoff/` | sign-off configurations of the released chip and of release 1.1, the specification's locked limits |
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
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` for the released chip and for release 1.1 on the patched copy, the flow through placement, the floorplan and reset checks, and `signoff run --early` on the placed database |
| `make place` | synthesis and our stages to `build/flow/3_4_place.odb`, with timing reports |
| `make final` | clock trees, repair per mode and corner, global and detailed routing, antenna rounds, `build/flow/6_final.odb` |
| `make gds` | the final GDS with seal ring and fill |
| `make signoff` | `make signoff-chip`, then `make signoff-eco`; it exits non-zero while any part fails |
| `make signoff-chip` | everything from a clean checkout to the released chip's GDS, its full sign-off run, a second run for power and IR with the shift workload, and the own checks (run G7: SIGNOFF PASS, every own check PASS) |
| `make signoff-eco` | the release 1.1 ECO from `build/flow/6_final.odb` to its GDS, `signoff/ovada_eco.toml` with both workloads, and every own check on the ECO's database and netlist |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make handoff` | after `make signoff`: `make handoff-chip`, then `make handoff-eco` |
| `make handoff-chip` | GDS, netlists, LEF, Liberty at the slow and fast corners, SPEF at the slow, typical and fast corners, the SDC of each mode, per-mode hold reports and per-mode IR reports with drop maps, into `build/handoff` |
| `make handoff-eco` | the same views and reports of release 1.1, into `build/eco/handoff` |
| `make eco-paths` | after both sign-offs: slack through the gates of the ECO and from the static inputs into the compare stage, before and after, in every mode at the slow and fast corners, into `build/eco/touched_paths.rpt` |
| `make records RUN=name` | after `make signoff`: the ten worst setup paths in func and capture into `runs/name_setup_paths.txt`, and the placement picture by unit, `runs/placement.png` |
| `make picture` | the routed picture `runs/layout.png` from the final database |
| `make eco-picture` | the touched nets of release 1.1, `runs/layout_eco.png` |
| `make spares-report` | the table of spare cells from the final database, into `build/flow/spares.rst` |
| `make row-fill-check` | the rows of a database (`CHECK_ODB`) filled edge to edge, as the flow stages check them |
| `make cases` | regenerates `tests/cases/` from the reference model; `python3 model/gen_cases.py --release 1.1 --output DIR` writes release 1.1's cases, which the ECO's copy must equal |

Each flow stage is redone when the content of its inputs changes, not their dates. The thread
count is part of every stage's stamp and pins each tool's threads, but it does not make a run
repeat exactly (see Release 1.0.1).
