# Reference-fetch scheduler (RFS)

The reference-fetch scheduler is the DRAM-bank-aware reorder block of a 1080p60 HEVC/VVC decoder. It takes motion data from the lookahead parser, widens each prediction unit's footprint by the luma 8-tap and chroma 4-tap margins, splits it into 32-byte tile bursts mapped to DDR3L banks, rows and columns, and hands each burst to one of four bank slices. Each slice keeps a pending window that issues the oldest request hitting an open row, within an age cap, and writes the returned beats into its reorder buffer on four two-port 512x32 SRAMs. A retire queue on two 512x16 SRAMs gathers the beats back in block order, one 64-bit beat per cycle, with a fixed 8-cycle retire latency. The block is closed on IHP SG13G2 at 115 MHz as `rfs_top` holding four instances of one hardened `rfs_slice`.

![rfs_top after routing (T25): four slices around the central channel, front end in the west column, retire queue in the east column](runs/rfs_top_final.png)

**Status: release 1.0 (commit c042338) is signed off at both levels (SIGNOFF PASS, runs/release.rst). Release 1.1, whose timing views, port cells, antenna figures and fill policy have landed, is not signed off yet.** Its release run at commit 0bd2af7 (runs/release.rst) gave SIGNOFF PASS on the slice (S23) and on the top built on it (T28). The project's checks after sign-off had not all run when this was written, and a flat session ahead of them misses hold at the top's return inputs (Open). The figures below are release 1.0's.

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
| `make ci` | the landing checks, as `.ci/run` runs them: kit link test, reference model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, slice flow through placement, early sign-off and floorplan checks of both levels, the benches beside the flow |
| `make signoff` | both levels from the sources to GDS, the hand-off views, `signoff run` on the slice (beside the top's flow) and then on the top, then the floorplan targets on the final databases, flat timing, the views read-back, clock-pin slew, the scan flush, the four-state run and the strict antenna check |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the Murphi models (about 12 minutes) |
| `make rfs_slice-final`, `make rfs_top-final` | the flow of each level to GDS; each stage restarts from the stage before and is redone when its inputs' content changes |
| `make views`, `make check-views` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of each mode, macro list) in `build/views/LEVEL`, and their read-back |
| `make flat-timing`, `make clock-slew` | flat timing of the top with every slice instance, and clock-pin slew of each level, on the sign-off runs' netlists and parasitics |
| `make scan-flush`, `make fourstate` | the scan flush of every chain on the final netlists, and the four-state Icarus run of the top's RTL |
| `make antenna`, `make antenna-rfs_slice`, `make antenna-rfs_top` | the antenna check of each level's final GDS by a stricter copy of the kit's deck, made at run time, which counts a diode only from the layer where it joins (runs/antenna.rst); a step of `make signoff` |
| `make density` | the kit's density rules on both final GDS files, a record for the chip's fill (runs/fill.rst) |
| `make excerpts SLICE_RUN=.. TOP_RUN=.. COMMIT=..` | report excerpts of a signed-off run into `runs/excerpts/` |
| `make known-risks` | the rows of the specification's known-risk table, timed on the sign-off runs' netlists and parasitics (flat top and slice alone, one session a corner) |
| `make check-floorplan`, `make check-final` | floorplan and scan targets on the placed and on the final databases |
| `make early` | `signoff run --early` on both placed levels |

Each of the project's own checks has a `-fault` target (or `check-floorplan-faults`) that shows it failing on a bad input. `build/` holds every result and is never committed.

## Status

Figures come from the commits and runs named above; runs/index.rst lists every decisive run and its record.

Closed in release 1.0 (runs/release.rst and the records it names): throughput at every seed of the workload with the oldest-work arbiter, the slice on the specification's die area and the top at its aspect, both levels signed off in the release run, flat timing in every mode and corner, the strict antenna check, hand-off views and integration notes, and the project's own checks, each seen failing on a bad input.

Landed for release 1.1, not yet signed off:

- Liberty views written at the causes traced in runs/views.rst: each corner's own parasitics, inputs behind the SDC's driver, setup and hold with the 5% derates as tables over the clock's and the input's slew, a stated slew range (`max_transition`) on every input, and no arc on the top's resets, whose delay bound doc/integration.rst gives. `make check-views` compares both modes at every corner at 0.02 ns. On S18 the slice's views agree within 0.014 ns;
- port cells: every input of both levels drives one buffer at its pin, held to 100 um by `make check-final` (specification.rst, Port cells; runs/port_cells.rst);
- antenna figures on every signal pin of both abstracts, read back by `make check-views`; the top's router reads the slice's gate areas and keeps its diodes on slice nets (runs/antenna.rst);
- the fill policy and the kit's density figures (doc/integration.rst, Fill; runs/fill.rst), `make excerpts` for the report excerpts of a signed-off run, and flat timing's paths across the slice edge.

Open (with their figures in `signoff/pending` where a check judges them):

- release 1.1's `SIGNOFF_RECORD=1 make signoff` at 0bd2af7, in a fresh clone with an empty build folder. The slice S23 gave SIGNOFF PASS (setup +0.278 ns, hold +0.053 ns, 16.76 mW) and the top T28 on S23's views SIGNOFF PASS (setup +0.281 ns, hold +0.036 ns, 86.89 mW). The floorplan targets pass with the slice's utilization open, and the views read-back, clock-pin slew, scan flush and four-state run, run afterwards in the same clone and build, passed. Flat timing failed at hold at the return inputs (-0.062 ns at fast) and the strict antenna check at one gate of the top (ratio 276.0), so release 1.1 is not signed off (runs/release.rst, signoff/pending);
- the fixes for both, built as T31 in the working build on S23's views, not from a fresh clone: every `core_clk` input may change from 0.2 ns before the mean clock arrival (1be6482), the repair stage is a flow stage of its own, repairs the return inputs against -0.35 ns (0fcdd55) and gives every gate on a slice output a diode (3192848). T31's sign-off passed 30 checks (setup +0.296 ns, hold +0.003 ns, 86.92 mW) and failed only the record, since two more endpoints lie under the reset bound in the shift mode, both router diodes; flat timing (hold +0.005 ns), the views read-back, clock-pin slew, scan flush, four-state run, floorplan targets and the strict antenna check pass. A release run of these commits has not been made (runs/signoff_rfs_top.rst);
- the top's hold margin at the fast corner is +0.003 ns in T31's sign-off (T28: +0.036 ns), from `u_slice2` into `u_gather/channel_valid[2]`, which leaves no margin for the chip's fill; its cause is not traced;
- the slice's utilization of 57.5% on S23 against the floorplan check's 56% (signoff/pending);
- the port buffers move away from their pins in the later repairs, up to 104.4 um in S22, so the bound is 150 um where the buffers could be kept at their first legal place (runs/port_cells.rst);
- the top's own logic, 24,008 final cells in T25 against an estimate of 13,000 (specification, Top size);
- the arbiter's order is judged by the bench only where every burst was dispatched before the memory ran, since the specification gives no lower bound on the arbiter's request latency, and the stalled rounds' refill allowance is an assumption of the same kind (runs/bench_throughput.rst). The workload reached 998 at one of 27 further seeds.

`.ci/run` in a fresh clone (empty HOME) at commit a62fd27, held to eight cores of this machine by `taskset` with the other seven idle: `ci: 10 passed, 0 failed` in 896 s (14.9 minutes), within the 20-minute aim. The benches of both levels, with coverage and mutants, run side by side at a lower priority beside the flow's steps: the slice's synthesis and placement stage (248 s), then its tree, its views for the top and the top's synthesis and placement with the top's early sign-off (609 s), beside the slice's early sign-off and floorplan check. The top's bench set the length at 895 s, and the slice's took 739 s. At bcd4609, with one of the eight cores shared with a flow run, the same steps took 1,065 s.

## Release

Release 1.0 is commit c042338. Its `SIGNOFF_RECORD=1 make signoff` from a fresh clone with an empty build folder is described in runs/release.rst, and its figures are those of the table above (runs/signoff.csv). The top's sign-off in that run failed only at its gate-level simulation, whose compile was ended by a signal from outside the run, and gave SIGNOFF PASS when run again on the same build, alone and in a second `make signoff` in the same clone. The views read-back failed at the Liberty views' port timing. The hand-off files are listed in doc/integration.rst with the run that made them.

Release 1.1's release run is at commit 0bd2af7 and is described in runs/release.rst with the trial run before it. Release 1.1 is not signed off until that run's top sign-off and the project's checks after it pass.
