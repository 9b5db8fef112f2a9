# Ovada-ALPG

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site, on IHP SG13G2. Every
cycle of its 100 MHz core clock it sends one test vector (20-bit address, 16-bit data, three
strobes and a forwarded clock) to the device under test, compares the data that comes back
against what it expected, and records fails in a bitmap and in row and column fail counters for
redundancy analysis. A serial register ring configures it. The chip is built flat with its pad
ring: 89 pads, ten SRAMs, 31,619 standard cells in the routed chip of run G6, and
staggered-clock full scan in four groups of four chains.

![Routed chip](runs/layout.png)

The picture is the routed chip of run G6 (2.81 mm die): fail bitmaps on the south edge east of
the analog keep-out, counters above them, the descriptor and scramble tables in the top row, the
topology table and the delay line in the east strip.

**Status: signed off.** Release 1.0 is run G6, built from a clean clone of commit 9eeaf73:
`make signoff JOBS=8` gave SIGNOFF PASS in all four modes at three corners, every own check
passed, and `signoff run signoff/ovada.toml --release` gave SIGNOFF PASS with every release bar met. The open list is
empty. One mutant still survives the testbench (see Targets), within the mutant bars. The runs
are in [runs/table.rst](runs/table.rst).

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

Figures from run G6, release 1.0 (`make signoff JOBS=8` and `make handoff JOBS=8` at commit
9eeaf73), unless a row names another. Timing is sign-off's, with extracted parasitics and 5%
derates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1 vector and 1 fail-map update per cycle | 1 and 1 (workload run, RTL and both netlists) | G6 |
| Setup, slow corner, 0.3 ns uncertainty | 10 ns | func 0.20 ns, mbist 0.20 ns, shift 0.11 ns, capture 0.20 ns; typical and fast corners met | G6 |
| Hold, every mode, slow and fast corners | 0 ns | met, 0.042 ns at worst (fast); per-mode reports from `make handoff` equal sign-off's | G6 |
| Output and input delays against the pins, each port with its bond pad | 4.5 ns, ring 20 ns, static 5 ns | met in every mode and corner | G6 |
| Insertion delay | 3.5 ns | 2.99 ns slow, 1.38 ns fast, in every mode (func 2.91 ns in G4) | G6, own report |
| Skew per domain and shift group | 0.6 ns | func domain 0.515 ns (0.49 ns in G4); shift groups at most 0.403 ns, group 3 0.271 ns (0.682 ns in G4), at the slow corner; capture 0.448 ns | G6, own report |
| Hold buffers | under 8% of cell area, every mode | 401 buffers, 1.05% | G6, own report |
| Static IR drop, functional (march against a DUT failing every read) | 2% at 1.25 times the workload power | 0.435% (5.22 mV, VDD) | G6 |
| Static IR drop, shift (random fill) | as above | 0.329% (3.95 mV, VDD) | G6 |
| Power | | 129.5 mW (pads 86.2 mW) over the functional march, 74.9 mW (pads 49.8 mW) over a full shift load | G6 |
| FIFO to fail status | 5 core cycles | 3 register stages | G6, own check |
| Scan shift | every chain of every group | flush passes through 16 chains of 322 to 349, checked against the integration notes, 15,716 shift edges and a capture | G6, own check |
| Four-state reset | no control output unknown | passes, 8 runs (netlist and RTL) | G6, own check |
| Memory self-test on the final netlist | passes | passes with the bench's SRAM models (gatesim) and with the kit's SRAM models (own run) | G6 |
| Standard cells | about 30,000 | 23,707 synthesized, 31,619 placed and routed, 319 of them spares | G6 |
| Core utilization | 53% at RTL freeze | 53.0% frozen netlist; 55.3% placed, 55.8% routed | G6 |
| Coverage | 90% lines and branches | 100% and 100% | G6 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; survivor: the ring's new_request held at 1 in the request-data logic, which no pin shows | G6 |
| Slew, capacitance | Liberty limits | met; SRAM inputs held 0.1 ns under their limit by the ECO | G6 |
| DRC | no marker | no marker | G6 |
| LVS | clean | clean | G6 |
| Antennas | none | none (239 diodes) | G6 |

## Release 1.0

Release 1.0 is run G6 at commit 9eeaf73. In a fresh clone of that commit with an empty `build/`,
`make signoff JOBS=8` ran the flow to the GDS, sign-off (SIGNOFF PASS) and the own checks (all
PASS), and `make handoff JOBS=8` then wrote the hand-off views and reports, with nothing changed
in between. `signoff run signoff/ovada.toml --release` on the same build gave SIGNOFF PASS (30 checks passed).
The run record [runs/g6_release.rst](runs/g6_release.rst) gives the figures and what the run
before it, G5, found. [runs/g6_handoff](runs/g6_handoff) holds excerpts of the hold and IR
reports and the drop maps, and [runs/g6_setup_paths.txt](runs/g6_setup_paths.txt) the ten worst
setup paths in func and capture.

To rebuild the release, clone the repository, check out 9eeaf73, link or create an empty
`build/`, and run `make signoff JOBS=8` then `make handoff JOBS=8`. The thread count is part of
every stage's stamp, so a different `JOBS`, also on a later target such as `make picture`,
rebuilds every stage. Later commits change documents only.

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
| `make signoff` | everything from a clean checkout to GDS, the full sign-off run, a second run for power and IR with the shift workload, and the own checks; it exits non-zero while any of them fails (run G6: SIGNOFF PASS, every own check PASS) |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make handoff` | after `make signoff`: GDS, netlists, LEF, Liberty at the slow and fast corners, SPEF at the slow, typical and fast corners, the SDC of each mode, per-mode hold reports and per-mode IR reports with drop maps |
| `make records RUN=name` | after `make signoff`: the ten worst setup paths in func and capture into `runs/name_setup_paths.txt`, and the placement picture by unit, `runs/placement.png` |
| `make picture` | the routed picture `runs/layout.png` from the final database |
| `make spares-report` | the table of spare cells from the final database, into `build/flow/spares.rst` |
| `make cases` | regenerates `tests/cases/` from the reference model |

Each flow stage is redone when the content of its inputs changes, not their dates. The thread
count is pinned by `JOBS`, so runs repeat exactly.
