# Ovada-ALPG

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site, on IHP SG13G2. Every
cycle of its 100 MHz core clock it sends one test vector (20-bit address, 16-bit data, three
strobes and a forwarded clock) to the device under test, compares the data that comes back
against what it expected, and records fails in a bitmap and in row and column fail counters for
redundancy analysis. A serial register ring configures it. The chip is built flat with its pad
ring: 89 pads, ten SRAMs, 31,294 standard cells in the routed chip of run G4, and
staggered-clock full scan in four groups of four chains.

![Routed chip](runs/layout.png)

The picture is the routed chip of run G4 (2.81 mm die): fail bitmaps on the south edge east of
the analog keep-out, counters above them, the descriptor and scramble tables in the top row, the
topology table and the delay line in the east strip.

**Status: not signed off.** The design has been taken to a GDS with seal ring and fill and through
the sign-off command in all four modes at three corners. The latest pass, G4, ended SIGNOFF FAIL.
Setup and hold are met in every mode and corner, and static IR drop is met in functional and shift
mode, but three items stay open: two SRAM data inputs are over the macro's 0.595 ns slew limit
(0.666 and 0.5955 ns), one net breaks the Metal2 antenna ratio (307 against 200), and the own
clock-tree report gives shift group 3 a skew of 0.682 ns against 0.6 ns. The slack check also
failed on its open-list row for the capture miss of G3, which G4 closed and which was then
removed. DRC, LVS and routing are clean. The open items stand in `signoff/pending` with their
figures and causes, and the runs are in [runs/table.rst](runs/table.rst).

## RTL freeze

The RTL was frozen at commit a28c08b. Since then it changed for reported reasons only: the ring's
memory request is registered beside each memory (a 4.5 ns setup miss), every output comes straight
from a register (output timing), and `pat_clk` runs through a core reset. The outline is fixed from the frozen netlist after scan insertion: 471,604 um2 of
standard cells and 1,803,688 um2 of macros fill 53.0% of the core less the 200 x 200 um keep-out.

| Outline | Value |
|---|---|
| Core side | 2,081.28 um |
| Die side | 2,807.04 um |
| Die area | 7,879,474 um2 (7.88 mm2) |
| Core offset from the die edge | 362.88 um (bond pad, seal ring, pad, core ring) |

## Targets and results

Figures from run G4 (`make signoff JOBS=8` and `make handoff`, see Release 1.0) unless a row
names another. Timing is sign-off's, with extracted parasitics and 5% derates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1 vector and 1 fail-map update per cycle | 1 and 1 (workload run, RTL and both netlists) | G4 |
| Setup, slow corner, 0.3 ns uncertainty | 10 ns | func 0.22 ns, mbist 0.22 ns, shift 0.19 ns, capture 0.14 ns; typical and fast corners met | G4 |
| Hold, every mode, slow and fast corners | 0 ns | met, 0.046 ns at worst (fast); per-mode reports from `make handoff` equal sign-off's | G4 |
| Output and input delays against the pins | 4.5 ns, ring 20 ns, static 5 ns | met in every mode and corner | G4 |
| Insertion delay | 3.5 ns | 2.91 ns (func) slow, 1.32 ns fast; shift groups within 3.24 ns slow | G4, own report |
| Skew per domain and shift group | 0.6 ns | func domain 0.49 ns; shift groups 0, 1, 2 at most 0.44 ns, group 3 0.682 ns (miss) at the slow corner | G4, own report |
| Hold buffers | under 8% of cell area, every mode | 463 buffers, 1.23% | G4, own report |
| Static IR drop, functional (march against a DUT failing every read) | 2% at 1.25 times the workload power | 0.44% (5.32 mV, VDD) | G4 |
| Static IR drop, shift (random fill) | as above | 0.32% (3.82 mV, VDD) | G4 |
| Power | | 129.1 mW (pads 85.5 mW) over the functional march, 74.6 mW (pads 49.5 mW) over a full shift load | G4 |
| FIFO to fail status | 5 core cycles | 3 register stages | G4, own check |
| Scan shift | every chain of every group | flush passes through 16 chains of 322 to 349, checked against the integration notes, 15,716 shift edges and a capture | G4, own check |
| Four-state reset | no control output unknown | passes, 8 runs (netlist and RTL) | G4, own check |
| Memory self-test on the final netlist | passes | passes with the bench's SRAM models (gatesim) and with the kit's SRAM models (own run) | G4 |
| Standard cells | about 30,000 | 23,707 synthesized, 31,294 placed and routed | G4 |
| Core utilization | 53% at RTL freeze | 53.0% frozen netlist; 55.8% routed | G4 |
| Coverage | 90% lines and branches | 100% and 100% | G4 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors: the descriptor table's clock-gate enable held at 1, and the ring's new_request held at 1 in the request-data logic | G4 |
| Slew, capacitance | Liberty limits | 2 SRAM data inputs over their slew limit (miss), capacitance met | G4 |
| DRC | no marker | no marker | G4 |
| LVS | clean | clean | G4 |
| Antennas | none | 1 net over (miss) | G4 |

## Release 1.0

Release 1.0 is the hand-off of run G4, and it is not signed off. The flow ran in a fresh clone
with an empty `build/` at commit e7a2ff5. The clone was fast-forwarded to commit 0279c2c before
the sign-off command started, and to commit dea49fe for `make handoff`; neither step changes an
input of any flow stage, so no stage was rebuilt. The run record
[runs/g4_release_pass.rst](runs/g4_release_pass.rst) gives the details, and
[runs/g4_handoff](runs/g4_handoff) the excerpts of the hold and IR reports and the drop maps.
`signoff run signoff/ovada.toml --release` was not run, since items are open. To rebuild, clone
the repository, link or create an empty `build/`, and run `make signoff JOBS=8` then
`make handoff JOBS=8`. The thread count is part of every stage's stamp, so a different `JOBS`
rebuilds every stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `ovada_chip` |
| `tb/` | self-checking top-level testbench, bench models of the SRAMs, scan flush and four-state benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases (ring programs, DUT faults, expected vectors and read-back) |
| `flow/` | ORFS synthesis settings, the SDC for all four modes, our OpenROAD stages, the GDS scripts |
| `scripts/` | the project's own checks (floorplan, resets, scan flush, self-test with the kit's SRAM models, four-state reset, FIFO latency, clock tree, scan-in hold, hold buffers) |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table of runs, run records, layout picture |

## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` holds every result and can be removed at any time.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci JOBS=8` after checking the tools |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and reset checks, and `signoff run --early` on the placed database |
| `make place` | synthesis and our stages to `build/flow/3_4_place.odb`, with timing reports |
| `make final` | clock trees, repair per mode and corner, global and detailed routing, `build/flow/6_final.odb` |
| `make gds` | the final GDS with seal ring and fill |
| `make signoff` | everything from a clean checkout to GDS, the full sign-off run, a second run for power and IR with the shift workload, and the own checks; it exits non-zero while any of them fails (run G4: SIGNOFF FAIL, the clock-tree report FAIL, the other own checks PASS) |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make handoff` | after `make signoff`: GDS, netlists, LEF, Liberty at the slow and fast corners, SPEF at the slow, typical and fast corners, the SDC of each mode, per-mode hold reports and per-mode IR reports with drop maps |
| `make cases` | regenerates `tests/cases/` from the reference model |

Each flow stage is redone when the content of its inputs changes, not their dates. The thread
count is pinned by `JOBS`, so runs repeat exactly.
