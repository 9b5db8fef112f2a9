# Ovada-ALPG

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site, on IHP SG13G2. Every
cycle of its 100 MHz core clock it sends one test vector (20-bit address, 16-bit data, three
strobes and a forwarded clock) to the device under test, compares the data that comes back
against what it expected, and records fails in a bitmap and in row and column fail counters for
redundancy analysis. A serial register ring configures it. The chip is built flat with its pad
ring: 89 pads, ten SRAMs, 31,264 standard cells in the routed chip of run G3, and
staggered-clock full scan in four groups of four chains.

![Routed chip](runs/layout.png)

The picture is the routed chip of run G3 (2.81 mm die): fail bitmaps on the south edge east of
the analog keep-out, counters above them, the descriptor and scramble tables in the top row, the
topology table and the delay line in the east strip.

**Status: not signed off.** The design has been taken to a GDS with seal ring and fill and through
the sign-off command in all four modes at three corners. The latest pass, G3 (commit fd8bb76),
ended SIGNOFF FAIL on two open classes: setup in capture mode misses by 0.42 ns on the ring
inputs, and 15 slew and 6 capacitance pins are over their limits. Every other check passes or
failed only on open-list rows that had nothing left under them, which this release removes.
DRC, LVS, routing and antennas are clean, hold is met everywhere, and the project's own checks all
pass. The open items stand in `signoff/pending` with their figures and causes, and the runs are in
[runs/table.rst](runs/table.rst).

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

Figures from the run named in each row: G3 is `make signoff JOBS=8` at commit fd8bb76 (see the
run record for how its build was started). Timing is sign-off's, with extracted parasitics and 5% derates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1 vector and 1 fail-map update per cycle | 1 and 1 (workload run, RTL and both netlists) | G3 |
| Setup, slow corner, 0.3 ns uncertainty | 10 ns | func 0.11 ns, mbist 0.11 ns, shift 0.19 ns; capture -0.42 ns (ring_load into the ring frame, 27 endpoints); typical and fast corners met | G3 |
| Hold, every corner | 0 ns | met in every mode and corner, 0.048 ns at worst | G3 |
| Output and input delays against the pins | 4.5 ns | met in every mode and corner, except the ring inputs' setup in capture (above) | G3 |
| Insertion delay | 3.5 ns | 2.93 ns (func) and 3.16 ns (shift) at the slow corner, 1.50 ns at the fast corner | G3, own report |
| Skew per domain and shift group | 0.6 ns | func domain 0.51 ns with the SRAM clock pins, shift groups 0.58 ns at most, at the slow corner | G3, own report |
| Hold buffers | under 8% of cell area, every mode | 459 buffers, 1.22% | G3, own report |
| Static IR drop, functional | 2% at 1.25 times the workload power (1.6% at it) | 0.21% (2.57 mV, worst rail) | G3 |
| Static IR drop, shift (random fill) | as above | 0.18% (2.21 mV, worst rail) | G3 |
| Power | | 58.6 mW (pads 30.2 mW) functional, 42.7 mW shift | G3 |
| FIFO to fail status | 5 core cycles | 3 register stages | G3, own check |
| Scan shift | every chain of every group | flush passes through 16 chains of 322 to 349, 15,716 shift edges and a capture, lengths, pins and groups as in the integration notes | G3 netlist, own check |
| Four-state reset | no control output unknown | passes, 8 runs (netlist and RTL) | G3, own check |
| Memory self-test on the final netlist | passes | the bench's self-test runs pass on the final netlist (gatesim), and two seeds pass with the kit's SRAM models in 21,235 cycles (`make mbist-kit-sim`) | G3, own check |
| Standard cells | about 30,000 | 23,707 synthesized, 31,264 placed and routed | G3 |
| Core utilization | 53% at RTL freeze | 53.0% frozen netlist; 55.8% routed | G3 |
| Coverage | 90% lines and branches | 100% and 100% | G3 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors: the descriptor table's clock-gate enable held at 1, and the ring's new_request held at 1 in the request-data logic | G3 |
| DRC | no marker | no marker | G3 |
| LVS | clean | clean | G3 |
| Antennas | none | none | G3 |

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
| `make place` | synthesis and our stages to `build/flow/3_3_place.odb`, with timing reports |
| `make final` | clock trees, repair per mode and corner, global and detailed routing, `build/flow/6_final.odb` |
| `make gds` | the final GDS with seal ring and fill |
| `make signoff` | everything from a clean checkout to GDS, the full sign-off run, a second run for power and IR with the shift workload, and the own checks; it exits non-zero while any of them fails (run G3: SIGNOFF FAIL, the own checks PASS) |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make handoff` | after `make signoff`: GDS, netlists, LEF, Liberty at the slow and fast corners, SPEF at the slow, typical and fast corners, the SDC of each mode, per-mode hold reports and per-mode IR reports with drop maps |
| `make cases` | regenerates `tests/cases/` from the reference model |

Each flow stage is redone when the content of its inputs changes, not their dates. The thread
count is pinned by `JOBS`, so runs repeat exactly.
