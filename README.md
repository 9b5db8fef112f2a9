# Ovada-ALPG

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site, on IHP SG13G2. Every
cycle of its 100 MHz core clock it sends one test vector (20-bit address, 16-bit data, three
strobes and a forwarded clock) to the device under test, compares the data that comes back
against what it expected, and records fails in a bitmap and in row and column fail counters for
redundancy analysis. A serial register ring configures it. The chip is built flat with its pad
ring: 89 pads, ten SRAMs, about 25,200 standard cells after placement, and staggered-clock full
scan in four groups.

![Placed design](runs/placement.png)

The picture is the placed design of run P3 (2.87 mm die): fail bitmaps on the south edge east of
the analog keep-out, counters above them, the descriptor and scramble tables in the top row and
the topology table in the east strip.

**Status: not signed off.** The design is placed at full size, and its testbench passes on the
RTL. Clock trees, scan stitching, routing, GDS and sign-off in every mode are the next pass, and
the open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 1 vector and 1 fail-map update per cycle | `bench_vectors_per_cycle` 1, `bench_updates_per_cycle` 1 (workload run, RTL) | ae05f95, `signoff --only design,bench` |
| Core clock, slow corner, 5% OCV, 0.3 ns uncertainty | 10 ns | placed: func WNS -0.05 ns, TNS -0.05 ns; capture WNS -0.21 ns, TNS -6.73 ns (ideal clocks, forwarded clock estimated) | P3, f8f9217 |
| Hold at placement | 0 ns | -0.61 ns (SRAM data inputs, ideal clocks; repaired after the tree) | P3, f8f9217 |
| Standard cells | about 30,000 (sign-off ceiling 90,000) | 23,285 synthesized (21,215 logic), 25,206 placed with repair buffers | S48, f8f9217 |
| `DELAY_DEPTH` | 16 to 48, planned 32 | 48, nearest the cell estimate | S16/S32/S48 |
| Core utilization | 53%, fixed at RTL freeze | 51.3% of the core less the keep-out (core 2,139.84 um, die 2,865.6 um) | P3, f8f9217 |
| Bench and mutants | bench passes on the RTL; 85% of 30 mutants, 70% of 20 in control | bench 10 of 10 runs pass; control mutants pass; all-module mutants 25 of 30 (83.3%), listed open | M3 |
| Floorplan rules | keep-out, pad sides, macro orientation, layers | pass | P3, `make floorplan-check` |
| Constraints, early sign-off | lock, sdc, constrained, exceptions | pass in func, mbist, shift, capture | P3, `signoff --early` |
| Insertion delay, skew, IR drop, hold buffers, DRC, LVS | as the specification | not run (needs the clock tree and routing) | |

Runs are listed in [runs/table.rst](runs/table.rst), each with a short record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `ovada_chip` |
| `tb/` | self-checking top-level testbench and bench models of the SRAMs |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases (ring programs, DUT faults, expected vectors and read-back) |
| `flow/` | ORFS synthesis settings, the SDC for all four modes, our OpenROAD stages |
| `scripts/` | the project's own checks (floorplan rules, layout picture) |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs, run records, layout picture |

## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and
can be removed at any time.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci JOBS=8` after checking the tools |
| `make ci` | `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make place` | synthesis and our stages to `build/flow/3_2_place.odb`, with timing reports in func and capture |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the full sign-off run (routing stages are not written yet, so it fails today) |

Each flow stage is redone when the content of its inputs changes, not their dates. The thread
count is pinned by `JOBS`, so runs repeat exactly.
