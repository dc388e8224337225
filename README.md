# Reference-fetch scheduler (RFS)

The reference-fetch scheduler is the DRAM-bank-aware reorder block of a 1080p60 HEVC/VVC decoder. It takes motion data from the lookahead parser, widens each prediction unit's footprint by the luma 8-tap and chroma 4-tap margins, splits it into 32-byte tile bursts mapped to DDR3L banks, rows and columns, and hands each burst to one of four bank slices. Each slice keeps a pending window that issues the oldest request hitting an open row, within an age cap, and writes the returned beats into its reorder buffer on four two-port 512x32 SRAMs. A retire queue on two 512x16 SRAMs gathers the beats back in block order, one 64-bit beat per cycle, with a fixed 8-cycle retire latency. The block is closed on IHP SG13G2 at 115 MHz as `rfs_top` holding four instances of one hardened `rfs_slice`.

![rfs_top after routing (T25): four slices around the central channel, front end in the west column, retire queue in the east column](runs/rfs_top_final.png)

**Status: release 1.0 at commit c042338. Both levels pass sign-off (SIGNOFF PASS) on the release run's builds; the Liberty views' port timing stands open.** `SIGNOFF_RECORD=1 make signoff` ran at c042338 in a fresh clone with an empty build folder (runs/release.rst). It rebuilt S18 and T25 from the sources, byte for byte the databases of the closing run, and the slice's sign-off gave SIGNOFF PASS (28 checks). The top's sign-off passed 28 checks and failed one, the gate-level simulation, whose compile was ended by a signal from outside the run. Run again alone in the same clone on the same build, the top's sign-off gave SIGNOFF PASS (29 checks), and a second `make signoff` in that clone on the same build gave SIGNOFF PASS at both levels. The project's checks in that run passed: the floorplan targets, flat timing in both modes and corners (setup +0.369 ns, hold +0.014 ns), clock-pin slew, the scan flush (15 of 15 chains), the four-state run and the strict antenna check of both levels. The views read-back passes its abstract and GDS checks and fails at the Liberty views' port timing, whose causes are traced (signoff/pending, runs/views.rst). The sustained workload gives 1000 beats per 1,000 cycles at every one of the nine seeds with the oldest-work arbiter (runs/bench_throughput.rst).

## Targets and results

All figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty unless stated, from the runs named (runs/index.rst). S18 and T25 are the slice and the top of the release run at c042338, built from an empty folder, and equal to the closing run's (built at d562025 and signed off at ae510dc).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 beats per 1,000 cycles | 1000, the lowest of seeds 1 to 9 (1000 at 26 of seeds 10 to 36, 998 at seed 27) | bench `+test=workload` |
| Retire latency | fixed, at most 8 cycles | 8 for every burst of every run | bench |
| Slice die area | at most 1,321,000 um2 | 1,307,332 um2 (1,612 x 811 um) | S18 |
| Top outline aspect | 1.98 to 2.02 | 2.000 (4,040 x 2,020 um) | T25 |
| Slice utilization | 52% | 46.9% placed (S16), 55.0% final | S18, `make check-final` |
| Placed density of any slice region | at most 65% at placement | band 54.3%, column gap 38.3% placed (S16); band 63.1% final | S16, S18 |
| Core clock, setup, slice | 115 MHz (8.695 ns) | WNS +0.389 ns | S18 |
| Core clock, setup, top | 115 MHz | WNS +0.139 ns; flat +0.369 ns | T25, `make flat-timing` |
| Hold | no violation | +0.048 ns slice, +0.050 ns top; flat +0.014 ns (fast) and +0.087 ns (slow) | S18, T25, `make flat-timing` |
| Clock at the top's port registers | as short as the tree allows | 3.561 ns slow, 1.603 ns fast; port skew 0.365 ns; clock slew 69.2 ps | T25 |
| Clock slew, slice | at most 150 ps | 143.4 ps | S18 |
| Top size (own logic) | about 13,000 cells | 16,334 at synthesis, 19,503 placed, 24,008 final | T25 (specification, Top size) |
| Static IR drop | 3% per rail (2% slice, 1% top) | slice 0.174%, top 0.142% | S18, T25 |
| Capacitance and slew, slice | Liberty and SRAM limits | all pins within them (worst SRAM input slew 0.572 ns against 0.595) | S18 |
| Power on the workload, typical | none | slice 15.54 mW, top 79.81 mW | S18, T25 |
| DRC, LVS | clean | clean at S18 and T25 (density not checked) | sign-off |
| Strict antenna check | ratio at most 220 | no violation at either level | `make antenna` on S18 and T25 |
| Coverage | 90% of lines and branches | 100% and 100% | S18 |
| Mutants | 85% and 70% | slice 29 of 30 and 19 of 20 (S18), top 28 of 30 and 17 of 20 (T25); survivors answered or explained in runs/mutants.rst; with the bench of commit b4aa880 the slice's mutant check alone gives 30 of 30 | sign-off |
| Scan | every flop scanned, 4 chains a slice, 9 at the top | 2,806 flops in 701 or 702 per slice chain, top chains of 1,905 or 1,906 and 786, all 15 flushed | S18, T25, `make scan-flush` |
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
| `make signoff` | both levels from the sources to GDS, the hand-off views, `signoff run` on the slice and then on the top, then the floorplan targets on the final databases, flat timing, the views read-back, clock-pin slew, the scan flush, the four-state run and the strict antenna check |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the Murphi models (about 12 minutes) |
| `make rfs_slice-final`, `make rfs_top-final` | the flow of each level to GDS; each stage restarts from the stage before and is redone when its inputs' content changes |
| `make views`, `make check-views` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of each mode, macro list) in `build/views/LEVEL`, and their read-back |
| `make flat-timing`, `make clock-slew` | flat timing of the top with every slice instance, and clock-pin slew of each level, on the sign-off runs' netlists and parasitics |
| `make scan-flush`, `make fourstate` | the scan flush of every chain on the final netlists, and the four-state Icarus run of the top's RTL |
| `make antenna`, `make antenna-rfs_slice`, `make antenna-rfs_top` | the antenna check of each level's final GDS by a stricter copy of the kit's deck, made at run time, which counts a diode only from the layer where it joins (runs/antenna.rst); a step of `make signoff` |
| `make known-risks` | the rows of the specification's known-risk table, timed on the sign-off runs' netlists and parasitics (flat top and slice alone, one session a corner) |
| `make check-floorplan`, `make check-final` | floorplan and scan targets on the placed and on the final databases |
| `make early` | `signoff run --early` on both placed levels |

Each of the project's own checks has a `-fault` target (or `check-floorplan-faults`) that shows it failing on a bad input. `build/` holds every result and is never committed.

## Status

Figures come from the commits and runs named above; runs/index.rst lists every decisive run and its record.

Closed:

- throughput: the request arbiter serves overdue queue heads and then the slice with the oldest work, from each request's sequence number and each slice's oldest window entry (commit 5e7c52c, design review R24 to R32); the workload gives 1000 at every seed, and `+test=agecap` checks the rule and its bound of ten grants from the request order at `mreq` (runs/bench_throughput.rst);
- the slice on the specification's die area: bank 0 on the south edge and bank 1 on the north edge with one band between them; the arbiter's 21 new outputs on the west side, and the column gap held sparse during global placement (runs/slice_outline.rst); 55.0% utilization on the final database;
- the slice's sign-off misses of S15 (capacitance at a port register and a repair buffer), S16 (slew at an SRAM input) and S17 (hold at two SRAM inputs), by sizing long-net drivers between the repair stage's design and timing repairs (runs/signoff_rfs_slice.rst);
- the strict antenna check: the slice's repair counts the SRAM pins' internal metal and leaves the outside wire 85% of the ratio, and neither S18 nor T25 has a violation (runs/antenna.rst);
- both levels signed off on the locked outline and aspect (S18, T25) in the release run, flat timing passes in every mode and corner;
- the top at the specification's aspect on the new slice, and its clock tree (runs/top_route.rst); hand-off views of both levels (`make views`, runs/views.rst); integration notes (doc/integration.rst); the known-risk table in the specification, measured on S18 and T25 by `make known-risks`, which times its rows from a run's sign-off outputs;
- `WINDOW_DEPTH` stays 26: 24 entries give the placed count nearest 16,000 (15,848) but lose throughput at two seeds (runs/placement.rst);
- the project's own checks, each seen failing on a bad input: flat timing, clock-pin slew, scan flush, four-state run, floorplan targets, views read-back, strict antennas, known risks.
- slice mutant 12, which survived the release run's sign-off (bit 2 of window entry 21's sequence number in the oldest-entry select): the bench places the oldest burst in each window entry in turn (commit b4aa880, after the release), and the slice's mutant check on that bench catches 30 of 30 (runs/mutants.rst);

Open (with their figures in `signoff/pending` where a check judges them):

- the Liberty views of both levels differ from flat timing at their ports by more than the 0.02 ns that `make check-views` allows (slice 0.28 ns at `req_data[25]`, top 0.31 ns at its data ports and 3.37 ns at `core_rst_n`, release run). The causes are traced (runs/views.rst). A scratch fix of the view script brings the slice within 0.02 ns, but it rebuilds the top and has not been run through `make signoff`, and the top keeps a lumped-pin error of up to 0.034 ns, the scan inputs' slew and its resets' clock latency;
- the top's sign-off in the release run failed at its gate-level simulation only, because the compile was ended from outside the run; the pass comes from running it again on the same build, alone and in a second `make signoff` in the same clone (runs/release.rst);
- the top's own logic is 24,008 final cells against an estimate of 13,000 (specification, Top size);
- the arbiter's order is judged by the bench only where every burst was dispatched before the memory ran, since the specification gives no lower bound on the arbiter's request latency that a check under random traffic needs, and the stalled rounds' refill allowance is an assumption of the same kind (runs/bench_throughput.rst). The workload reached 998 at one of 27 further seeds.

`.ci/run` in a fresh clone (empty HOME) at commit f8d001d: `ci: 10 passed, 0 failed` in 16 minutes.

## Release

Release 1.0 is commit c042338. Its `SIGNOFF_RECORD=1 make signoff` from a fresh clone with an empty build folder is described in runs/release.rst, and its figures are those of the table above (runs/signoff.csv). The run ended with two steps listed, the top's sign-off (its gate-level simulation's compile ended by an outside signal, SIGNOFF PASS when run again on the same build, alone and in a second `make signoff` in the same clone, which listed only the views read-back) and the views read-back (the Liberty views' port timing, in signoff/pending). Later commits change documents and records, and add one bench round (b4aa880) that catches slice mutant 12. The hand-off files are listed in doc/integration.rst with the run that made them.
