# Reference-fetch scheduler (RFS)

The reference-fetch scheduler is the DRAM-bank-aware reorder block of a 1080p60 HEVC/VVC decoder. It takes motion data from the lookahead parser, widens each prediction unit's footprint by the luma 8-tap and chroma 4-tap margins, splits it into 32-byte tile bursts mapped to DDR3L banks, rows and columns, and hands each burst to one of four bank slices. Each slice keeps a pending window that issues the oldest request hitting an open row, within an age cap, and writes the returned beats into its reorder buffer on four two-port 512x32 SRAMs. A retire queue on two 512x16 SRAMs gathers the beats back in block order, one 64-bit beat per cycle, with a fixed 8-cycle retire latency. The block is closed on IHP SG13G2 at 115 MHz as `rfs_top` holding four instances of one hardened `rfs_slice`.

![rfs_top after routing (T21): four slices around the central channel, front end in the west column, retire queue in the east column](runs/rfs_top_final.png)

**Status: not signed off.** The slice was floorplanned again for the specification's die area (1,612 x 811 um, 52.5% utilization at S14) and the top was rebuilt on it at the specification's aspect (4,040 x 2,020 um) with a shorter clock tree (T21). Neither level has passed sign-off on the new outline yet. `make signoff` from a clean checkout at 377958b built S15 and T22 and ended with four steps not passed: both sign-off runs, the views read-back and the strict antenna check, which could not write its report (fixed in 0cb36fe; run again on the same databases, it finds two ratios above 220 inside the slice); the floorplan targets, flat timing, clock-pin slew, the scan flush and the four-state run passed. S15 passed every check but capacitance at one output register (365.9 fF against 300) and one repair buffer, and T22 passed every check of its own and fails only through the slice's level, with the throughput goal open. The fix of S15's capacitance (0efa0a3) is committed and not yet run. The workload gives 995 beats per 1,000 cycles as the lowest of nine seeds. The RTL was frozen at commit 12a4d6a and has one change since, in the request arbiter (commit 536f95c).

## Targets and results

All figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty unless stated, from the runs named (runs/index.rst). S14 is the slice on the new outline, built at commit fbbceec and signed off by a full `signoff run` (its bench and gate-level runs were disturbed by a rebuild and are not counted). S15 and T22 are the levels of `SIGNOFF_RECORD=1 make signoff` from a clean checkout at 377958b (the slice's figures from a full `signoff run` of S15 in that checkout, the same as the run's own). T21 is the top at e5ca952 on S14, checked by `signoff run --only lock,design,size,placement,parasitics,corners,slack,clocks,electrical`. S13 and T20 are the signed-off levels on the earlier outline (1,620 x 870 um and 4,080 x 2,022 um), both SIGNOFF PASS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 beats per 1,000 cycles | 995, the lowest of seeds 1 to 9 (999 at 1 and 7, 995 at 4, 997 at 6, 1000 at the rest), not met | bench `+test=workload`, `signoff run signoff/rfs_top.toml --only lock,design,bench` on the RTL of 9b5f810 |
| Retire latency | fixed, at most 8 cycles | 8 for every burst of every run | bench |
| Slice die area | at most 1,321,000 um2 | 1,307,332 um2 (1,612 x 811 um) | S14 |
| Top outline aspect | 1.98 to 2.02 | 2.000 (4,040 x 2,020 um) | T22 |
| Slice utilization | 52% | 44.6% placed, 52.5% final | S14, `make check-final` |
| Placed density of any slice region | at most 65% at placement | band 48.8%, column gap 55.3% placed; 57.3% and 63.3% final | S14 |
| Core clock, setup, slice | 115 MHz (8.695 ns) | WNS +0.659 ns | sign-off of S15 |
| Core clock, setup, top | 115 MHz | WNS +0.243 ns (-0.028 ns at T21) | sign-off of T22 |
| Hold | no violation | +0.020 ns slice (S15), +0.058 ns top (T22), flat +0.020 ns (fast) and +0.153 ns (slow) | sign-off, `make flat-timing` of T22 with S15 |
| Clock at the top's port registers | as short as the tree allows | 3.866 ns slow, 1.742 ns fast (T20: 4.986 and 2.212 ns); port skew 0.305 ns; clock slew 105.5 ps | T22 |
| Clock slew, slice | at most 150 ps | 101.0 ps (220 ps at S14) | S15 |
| Top size (own logic) | about 13,000 cells | 14,144 at synthesis, 17,646 placed, 22,239 final | T21 |
| Static IR drop | 3% per rail (2% slice, 1% top) | top 0.117% (VDD) and 0.145% (VSS) at T22 | sign-off |
| Capacitance, slice | at most 300 fF | 365.9 fF at `req_data[7]`, not met | S15 |
| DRC, LVS | clean | clean at S15 and T22 (density not checked) | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | sign-off of S15 and T22 |
| Mutants | 85% and 70% | top 28 of 30 and 17 of 20, slice 100% and 95% | sign-off of T22 and S15, runs/mutants.rst |
| Scan | every flop scanned, 4 chains a slice, 9 at the top | 2,775 flops in 693 to 694 per slice chain; top chains of 1,864 or 1,866 and 786 | S13 and T20 |
| SRAMs | 18, none of the withdrawn 1024x32 | 16 x 512x32, 2 x 512x16 | RTL, `tests/kit/check_withdrawn.sh` |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rfs_pkg.sv` holds the shared constants and field structs |
| `tb/` | self-checking top-level testbench with memory-controller, interpolator, APB and motion partner models |
| `model/` | Python reference model and its tests, Murphi models of the ordering protocol |
| `tests/` | case files written by the reference model, the kit link test, inputs for the floorplan check, the scan flush and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration of each level and the project's Tcl hooks; `flow/flow.mk` |
| `scripts/` | CI, the floorplan check, flat timing, clock-pin slew, scan flush, four-state run and `make signoff` |
| `kit/withdraw_sram.sh` | removes the withdrawn 1024x32 SRAM's views from the installed kit |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, decisive run records, layout pictures, report excerpts and `signoff.csv` |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the `signoff` command, which is the project's sign-off, and, outside CI, Rumur (Debian package `rumur`) for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` runs them: kit link test, reference model tests, bench and mutants on both levels, slice flow to global placement, early sign-off and floorplan checks of both levels |
| `make signoff` | both levels from the sources to GDS, the hand-off views, `signoff run` on both levels side by side, then the floorplan targets on the final databases, flat timing, the views read-back, clock-pin slew, the scan flush, the four-state run and the strict antenna check |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the Murphi models (about 12 minutes) |
| `make rfs_slice-final`, `make rfs_top-final` | the flow of each level to GDS; each stage restarts from the stage before and is redone when its inputs' content changes |
| `make views`, `make check-views` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of each mode, macro list) in `build/views/LEVEL`, and their read-back |
| `make flat-timing`, `make clock-slew` | flat timing of the top with every slice instance, and clock-pin slew of each level, on the sign-off runs' netlists and parasitics |
| `make scan-flush`, `make fourstate` | the scan flush of every chain on the final netlists, and the four-state Icarus run of the top's RTL |
| `make antenna`, `make antenna-rfs_slice`, `make antenna-rfs_top` | the antenna check of each level's final GDS by a stricter copy of the kit's deck, made at run time, which counts a diode only from the layer where it joins (runs/antenna.rst); a step of `make signoff` |
| `make check-floorplan`, `make check-final` | floorplan and scan targets on the placed and on the final databases |
| `make early` | `signoff run --early` on both placed levels |

Each of the project's own checks has a `-fault` target (or `check-floorplan-faults`) that shows it failing on a bad input. `build/` holds every result and is never committed.

## Status

Figures come from the commits and runs named above; runs/index.rst lists every decisive run and its record.

Closed:

- the slice on the specification's die area: bank 0 on the south edge and bank 1 on the north edge with one band between them, after stacked banks overflowed global routing in every variant tried (runs/slice_outline.rst); 52.5% utilization on the final database by a count that now includes antenna diodes;
- the top at the specification's aspect, and its clock tree: trunk buffers 600 um apart, estimated and routed on Metal4 and above, slice views without a driving cell at the clock port, and the repair stage's parasitics as sign-off reads them; the clock reaches the top's port registers 1.5 ns earlier at slow than at T20, and the repair stages added 1,009 hold buffers against 2,818 (runs/top_route.rst);
- hand-off views of both levels (`make views`) and their read-back (`make check-views`, runs/views.rst); integration notes (doc/integration.rst); the known-risk table in the specification, measured on S14 and T21;
- the stricter antenna check of both levels' GDS as a step of `make signoff` (runs/antenna.rst), with the top's repair counting a gate behind each slice input and the SRAMs' internal Metal2;
- the workload's figure is the lowest of nine seeds, each a 5,000-burst stream after a core reset;
- flat timing across the hierarchy passes in both modes at both corners (T22 with S15: setup +0.243 ns, hold +0.020 ns), after the return inputs' hold was repaired against the flat reference (runs/flat_timing.rst);
- the project's own checks, each seen failing on a bad input: flat timing, clock-pin slew, scan flush, four-state run, floorplan targets, views read-back, strict antennas;
- RTL freeze at commit 12a4d6a, with one change since, the arbiter's overdue rule (536f95c).

Open (with their figures in `signoff/pending` where a check judges them):

- neither level is signed off on the new outline: in the clean run at 377958b, S15 failed capacitance at the output register `req_data[7]` (365.9 fF) and a repair buffer (331.6 fF), and T22 fails through the slice's level; the output-register fix (0efa0a3) has not been run, and the repair buffer is not covered by it; two earlier clean runs (ff0472b, 802036f) failed in the slice's global route on attempted fixes;
- the workload's throughput, 995 against 1000: seven priority rules inside the top were tried and none gave 1000 at every seed; an oldest-work-first arbiter with the slice's oldest window entry gave 1000 at seeds 1 to 18 on a scratch copy and needs a change to both levels (runs/bench_throughput.rst);
- the strict antenna check finds two ratios above 220 inside the slice (247.2 and 220.6 at SRAM pin edges, S15); the top's own nets are clean (runs/antenna.rst);
- the Liberty views of both levels differ from flat timing at their ports by up to 0.34 ns (slice) and 1.67 ns (top, at the reset input), against 0.02 ns allowed by `make check-views` (runs/views.rst);
- the top's own logic is 22,239 final cells against an estimate of 13,000 (14,144 at synthesis; the growth after placement is 1,394 cells of clock tree, 1,498 hold buffers and 1,401 antenna diodes at T21).

`.ci/run` in a fresh clone (empty HOME) at commit ca9b930: `ci: 10 passed, 0 failed` in about 16 minutes.
