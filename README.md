# Reference-fetch scheduler (RFS)

The reference-fetch scheduler is the DRAM-bank-aware reorder block of a 1080p60 HEVC/VVC decoder. It takes motion data from the lookahead parser, widens each prediction unit's footprint by the luma 8-tap and chroma 4-tap margins, splits it into 32-byte tile bursts mapped to DDR3L banks, rows and columns, and hands each burst to one of four bank slices. Each slice keeps a pending window that issues the oldest request hitting an open row, within an age cap, and writes the returned beats into its reorder buffer on four two-port 512x32 SRAMs. A retire queue on two 512x16 SRAMs gathers the beats back in block order, one 64-bit beat per cycle, with a fixed 8-cycle retire latency. The block is closed on IHP SG13G2 at 115 MHz as `rfs_top` holding four instances of one hardened `rfs_slice`.

![rfs_top after placement: four slices around the central channel, front end in the west column, retire queue in the east column](runs/rfs_top_place.png)

**Status: not signed off.** Both levels are placed at 115 MHz. Clock trees, routing, GDS and the full sign-off runs are not done yet, so only the figures below have been measured. Open items are listed under Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 beats per 1,000 cycles | 999 (998 to 1000 over seeds), not met | bench `+test=workload`, commit 70637da |
| Retire latency | fixed, at most 8 cycles | 8 for every burst of all 12 runs | bench, commit 70637da |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 115 MHz (8.695 ns) | WNS +0.11 ns slice, +0.18 ns top, ideal clocks after placement | runs S7 and T9, commit 4c6d517 |
| Slice utilization | 52% | 52.3% placed | run S7 |
| Slice size | about 16,000 cells | 16,088 placed at `WINDOW_DEPTH` 26 | run S7 |
| Top size (own logic) | about 13,000 cells | 17,626 placed | run T9 |
| SRAMs | 18, none of the withdrawn 1024x32 | 16 x 512x32, 2 x 512x16 | RTL, `tests/kit/check_withdrawn.sh` |
| Hold (slow and fast), IR drop, DRC, LVS | clean, 3% per rail | not run: no clock tree at the top, no routing | |
| Mutants | 85% and 70% | top 28 of 30 and 17 of 20, slice 30 of 30 and 19 of 20 | runs/mutants.rst |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rfs_pkg.sv` holds the shared constants and field structs |
| `tb/` | self-checking top-level testbench with memory-controller, interpolator, APB and motion partner models |
| `model/` | Python reference model and its tests, Murphi models of the ordering protocol |
| `tests/` | case files written by the reference model, the kit link test, inputs for the floorplan check |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration of each level and the project's Tcl hooks; `flow/flow.mk` |
| `kit/withdraw_sram.sh` | removes the withdrawn 1024x32 SRAM's views from the installed kit |
| `signoff/` | sign-off configuration of each level, with the specification's locked limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, decisive run records, layout pictures and report excerpts |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 with pytest, the `signoff` command, which is the project's sign-off, and, outside CI, Rumur (Debian package `rumur`) for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` runs them: kit link test, reference model tests, bench and mutants on both levels, slice flow to global placement, early sign-off and floorplan checks of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the Murphi models (about 12 minutes) |
| `make rfs_slice-place`, `make rfs_top-place` | the flow of each level to placement; each stage restarts from the stage before and is redone when its inputs' content changes |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make early` | `signoff run --early` on both placed levels |

`build/` holds every result and is never committed.

## Status

Figures come from the commits and runs named in the table; runs/index.rst lists every decisive run. Done:

- specification, interface, design review (R1 to R19), reference model with 28 tests, two Murphi models of the ordering protocol;
- full RTL of both levels with scan ports, clock gates and SRAMs behind wrappers, `WINDOW_DEPTH` 26;
- the self-checking testbench, 12 runs in 9.5 s of simulation; `signoff run --only lock,design,bench` passes on both levels, and mutants pass both bars at both levels;
- constraints by level and mode, both levels placed at 115 MHz on the planned floorplan, early sign-off (PARTIAL, nothing failed) and the floorplan check on both.
- `make ci` in a fresh clone at commit 4c6d517 ended with `ci: 10 passed, 0 failed` in about 22 minutes on 15 cores.

Open:

- throughput 999 beats per 1,000 cycles against 1000 (`signoff/pending`, runs/bench_throughput.rst);
- slice global-route overflow of 3,381 at 52% utilization, with a third of the window placed below the SRAM rows (runs/placement.rst);
- the top's own logic is 17,626 placed cells against an estimate of 13,000;
- clock trees, routing, GDS, hand-off views of the top and every sign-off check after placement have not been run, and no coverage run has been made;
- scan chains are stitched at placement and counted by the floorplan check, but no shift simulation has been run.
