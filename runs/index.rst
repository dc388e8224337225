Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty. At placement the clocks are ideal and hold is before any repair. After routing, a figure marked (flow) comes from the flow's own extraction with the kit's nominal rules, read with both corners loaded, and one marked (sign-off) from the sign-off command, whose slow corner takes 1.12 times the nominal capacitance. Overflow is the global router's total, and DRC is the detailed router's count unless marked as the kit's deck. Cells are standard cells, ties and repair buffers included.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area
   * - S4
     - slice, depth 32, 1620 x 870 um, 948c263
     - placement
     - +0.24
     - 0
     - not recorded
     - 692
     - not run
     - 20,490
     - 49.9% utilization
   * - E1
     - slice, depth 24, 1620 x 870 um, copy of the RTL
     - placement
     - -0.04
     - -0.31
     - not recorded
     - not run
     - not run
     - 14,800
     - 36.1%
   * - S5
     - slice, depth 26, 1620 x 870 um
     - placement
     - +0.06
     - 0
     - -0.33
     - not run
     - not run
     - 15,957
     - 38.9%
   * - S7
     - slice, depth 26, 1620 x 752 um, 4c6d517
     - placement
     - +0.11
     - 0
     - -0.34
     - 3,381
     - not run
     - 16,088
     - 52.3%, cells 295,243 um2
   * - T1
     - top, slice views from the placed slice
     - placement
     - -3.51
     - -16.00
     - not recorded
     - not run
     - not run
     - 17,692
     - 17.9%
   * - T5
     - top, 4100 x 2050 um, 948c263
     - placement
     - +0.25
     - 0
     - -0.80
     - 0
     - not run
     - 17,532
     - 17.7%
   * - T9
     - top, 4080 x 1788 um, east-column region, 4c6d517
     - placement
     - +0.18
     - 0
     - -0.48
     - 0
     - not run
     - 17,626
     - 19.2%
   * - S8
     - slice, 1620 x 870 um, aeffb57 (first route)
     - GDS
     - -0.67 (flow)
     - -13.15
     - -0.14 (flow)
     - 0
     - 0
     - not recorded
     - 38.9% placed
   * - S9
     - slice, Metal5 capacitance from extraction, 0.1 ns repair margins
     - GDS
     - +0.32 (flow), -0.133 (sign-off)
     - -0.98 (sign-off)
     - -0.05 (flow), -0.013 (sign-off)
     - 0
     - 0
     - not recorded
     - 46.0% final, 345,880 um2
   * - S12
     - slice, repair on extracted parasitics, 4 um macro halo, aeffb57 and after
     - GDS
     - +0.21 (flow), -0.334 (sign-off)
     - -2.93 (sign-off)
     - +0.04 (flow), 0 (sign-off)
     - 0
     - 0
     - 17,517
     - 46.0% final, 345,901 um2
   * - S13
     - slice, estimates scaled per corner, 0.3 ns margins, 010e047
     - GDS, SIGNOFF PASS
     - +0.233 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0, kit's deck clean
     - 17,683
     - 46.2% final, 347,724 um2
   * - T10
     - top, 4080 x 2022 um, scan enable cut from the APB clock in the flow
     - GDS
     - +0.42 (flow)
     - 0
     - +0.05 (flow)
     - 0
     - 0
     - not recorded
     - not recorded
   * - T13
     - top on S12, ab322da
     - GDS, sign-off FAIL (4 checks)
     - +0.374 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0, kit's deck clean
     - 23,359
     - 538,195 um2
   * - T14
     - top on S13, de086d9, variant of its own
     - GDS, sign-off without verdict (DRC not ended)
     - met (sign-off)
     - 0
     - -0.037 (sign-off), -0.072 (flat)
     - 0
     - 0, kit's deck not ended
     - 21,357
     - 520,481 um2
   * - T15
     - top on S13, f1eb1c3, variant of its own
     - GDS, sign-off FAIL (capacitance, record of cell area)
     - +0.333 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0
     - 0, kit's deck clean
     - 24,459
     - 555,190 um2
   * - T16
     - top on S13, 7493e81, in place
     - GDS, sign-off stopped before DRC ended (capacitance failed)
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - not ended
     - not read
     - not read
   * - T17
     - top on S13, b152deb, in place
     - GDS, SIGNOFF OPEN (equiv and rtl tool rows, throughput goal)
     - +0.568 (sign-off)
     - 0
     - +0.080 (sign-off), -0.120 (flat, one input port)
     - 0
     - 0, kit's deck with its extra rules clean
     - 24,388
     - 564,977 um2
   * - T18
     - top on S13, d9a9b96, in place
     - GDS, SIGNOFF OPEN (throughput goal only)
     - +0.196 (sign-off)
     - 0
     - +0.072 (sign-off), +0.045 (flat)
     - 0
     - 0, kit's deck with its extra rules clean
     - 24,327
     - 563,651 um2
   * - T19
     - top on S13, 536f95c (arbiter's overdue rule), in place
     - GDS, sign-off stopped after port skew failed (0.611 ns)
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0, not run
     - not recorded
     - not recorded
   * - T20
     - top on S13, 0bfdef4, in place from the route stage
     - GDS, SIGNOFF PASS
     - +0.245 (sign-off)
     - 0
     - +0.062 (sign-off), -0.026 (flat, input ports)
     - 0
     - 0, kit's deck with its extra rules clean
     - 24,517
     - 569,914 um2
   * - F1
     - slice, 1,612 x 811 um, stacked banks, 70 um channel, scratch copy of e5ca952's flow
     - global route, stopped
     - +0.10 (placed)
     - 0
     - not recorded
     - 4,947 at the 25th iteration
     - not run
     - 15,773
     - 44.7%
   * - F2
     - slice, as F1 with 40 um sides
     - global route
     - +0.26 (placed)
     - 0
     - not recorded
     - 2,889
     - not run
     - 15,758
     - 44.8%
   * - F3
     - slice, as F1 with a ROB region, channel 70, 85 and 100 um
     - global route
     - -0.65, -0.14, +0.03 (placed)
     - not recorded
     - not recorded
     - 4,401, not converged, 7,400
     - not run
     - 16,037 to 16,059
     - 45.3 to 45.4%
   * - FM
     - slice, 1,612 x 811 um, banks on the south and north edges
     - global route
     - +0.12 (placed), +0.315 after repair at global route (flow)
     - 0
     - not recorded
     - 0
     - not run
     - 15,753
     - 44.6%
   * - S14
     - slice, as FM, fbbceec
     - GDS, sign-off failed clock slew (220 ps at one port register's branch) and capacitance (345.7 fF at one input buffer)
     - +0.612 (sign-off)
     - 0
     - +0.002 (sign-off)
     - 0
     - 0 (router)
     - 17,381
     - 52.5% (340,733 um2)
   * - T21
     - top on S14, 4,040 x 2,020 um, e5ca952, new clock tree
     - GDS, timing and clock checks of sign-off only
     - -0.028 (sign-off)
     - -0.06
     - +0.078 (sign-off)
     - 0
     - not run
     - 22,239
     - 518,497 um2
   * - S15
     - slice, clean checkout at 377958b, repair stage mends two port nets
     - GDS, sign-off failed capacitance (365.9 fF at req_data[7]) and the record's comparison with S13
     - +0.659 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0, kit's deck clean
     - 17,383
     - 52.5% (340,853 um2)
   * - T22
     - top on S15, clean checkout at 377958b
     - GDS, SIGNOFF FAIL through the slice's level only, throughput goal open
     - +0.243 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0, kit's deck clean
     - 22,102
     - 516,337 um2
   * - S16
     - slice, oldest-work arbiter, ``oldest_*`` on the west side, column gap sparse in global placement, e8b07a3
     - GDS, sign-off failed slew at one SRAM input (0.669 ns against 0.595) and a stale pending row
     - +0.254 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0, kit's deck clean
     - 17,203 placed
     - 54.9% (356,513 um2)
   * - T23
     - top on S16, e8b07a3
     - GDS, SIGNOFF FAIL through the slice's level only, throughput goal met (1000)
     - +0.611 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0, kit's deck clean
     - 23,840
     - 542,607 um2
   * - S17
     - slice, long-net drivers sized after the repair stage's repairs, 66744a1
     - GDS, sign-off missed hold by 0.0095 ns at two SRAM inputs (fast), stopped after 22 checks; strict antenna 222.6
     - passed (sign-off)
     - 0
     - -0.0095 (sign-off)
     - 0
     - not run
     - not counted
     - not counted
   * - S18
     - slice, drivers sized between the repair stage's design and timing repairs, SRAM antenna share 85%, clean checkout (d562025, signed off at ae510dc), built again identically and signed off in the release run (c042338)
     - GDS, SIGNOFF PASS; strict antenna clean
     - +0.389 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0, kit's deck clean
     - 18,835
     - 55.0% (356,644 um2)
   * - T25
     - top on S18, clean checkout (d562025, signed off at ae510dc, sign-off run alone at three jobs), built again identically in the release run (c042338), signed off there when run again alone
     - GDS, SIGNOFF PASS; strict antenna clean; flat timing PASS (setup +0.369, hold +0.014 ns)
     - +0.139 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0, kit's deck clean
     - 24,008
     - 546,162 um2

   * - S19
     - slice with port cells (3fbffca), working folder, 8 threads
     - GDS; sign-off clock slew 275.68 ps over 150 at one gated leaf
     - +0.35 (flow)
     - 0
     - passed (sign-off)
     - 0
     - 0
     - not counted
     - 56.4%
   * - S20
     - slice, far clock sinks buffered from 250 um, working folder
     - GDS; sign-off SRAM input slew 0.666 ns, hold -0.065 ns
     - not recorded
     - not recorded
     - -0.065 (sign-off)
     - 0
     - 0
     - not counted
     - not measured
   * - T26
     - top on S20's views, scratch folder, 6 threads
     - GDS; sign-off slew 1.867 ns at the slices' scan_mode pins
     - +0.46 (flow)
     - 0
     - passed (sign-off)
     - 0
     - 0
     - 24,919
     - 561,286 um2
   * - S21
     - slice of the trial run of release 1.1, fresh clone at efeb851
     - GDS; SIGNOFF FAIL at one SRAM input's slew (0.756 ns), 27 checks passed
     - +0.237 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0, kit's deck clean
     - 19,716
     - 57.4% (372,306 um2)
   * - T27
     - top of the trial run on S21's views, clone moved to 4efd3bf before its flow
     - GDS; SIGNOFF FAIL only at levels (the slice's report), 28 checks passed; views read-back PASS
     - +0.213 (sign-off)
     - 0
     - +0.003 (sign-off)
     - 0
     - 0, kit's deck clean
     - 25,133
     - 564,812 um2
   * - S22
     - slice with buf_2 drivers sized up (9216929), from S21's tree, working folder
     - GDS; sign-off electrical, slack and clocks pass (others not run)
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - 0
     - 0
     - 19,727
     - 57.5% (373,356 um2)
   * - S23
     - slice of the release run of 1.1, fresh clone at 0bd2af7, empty build folder
     - GDS; SIGNOFF PASS (28 checks)
     - +0.278 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0, kit's deck clean
     - 19,727
     - 57.5% (373,356 um2)
   * - T28
     - top of the release run of 1.1 on S23's views, fresh clone at 0bd2af7
     - GDS; SIGNOFF PASS (29 checks); flat timing with S23 misses hold by 0.062 ns at the return inputs (fast)
     - +0.281 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 (router)
     - 24,552
     - 554,003 um2
   * - T29
     - top on S23's views, core inputs may change 0.2 ns before the mean, 1be6482, working build
     - GDS; sign-off timing fails hold by 0.121 ns at ``mret_valid`` (5 endpoints, fast)
     - +0.251 (sign-off)
     - 0
     - -0.121 (sign-off)
     - 0
     - 0 (router)
     - 24,675
     - 555,707 um2
   * - T30
     - T29 with the repair stage alone run again, return inputs repaired against -0.35 ns, 0fcdd55
     - GDS; sign-off timing passes, flat timing with S23 passes (hold +0.028 ns fast); strict antenna check fails at two gates (276.0, 248.3)
     - +0.248 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 (router)
     - 24,714
     - 556,377 um2
   * - T31
     - T30 with a diode beside every gate on a slice output, repair stage alone run again, 3192848
     - GDS; sign-off 30 checks pass, record fails (two router diodes on a reset net); flat timing, views read-back and strict antenna check pass
     - +0.296 (sign-off)
     - 0
     - +0.003 (sign-off)
     - 0
     - 0 (router)
     - 24,829
     - 557,003 um2

Records: placement.rst (the floorplan and window-depth decisions), slice_outline.rst, slice_route.rst, top_route.rst, signoff_rfs_slice.rst, signoff_rfs_top.rst, flat_timing.rst, scan_and_fourstate.rst, coverage.rst, bench_throughput.rst, mutants.rst, kit_withdrawal.rst, views.rst, antenna.rst, release.rst, fill.rst, port_cells.rst. Report excerpts are in excerpts/. ``make excerpts`` writes those of a signed-off run (worst paths of each level, flat paths across the slice edge and the final global route), each file named after its run. The layout pictures of the placed levels are rfs_slice_place.png and rfs_top_place.png, and of the final levels rfs_slice_final.png (S18) and rfs_top_final.png (T25), of the trial run of release 1.1 rfs_slice_s21.png (S21) and rfs_top_t27.png (T27), and of its release run rfs_slice_s23.png (S23) and rfs_top_t28.png (T28). T31, the top with the fixes of its flat timing and strict antenna check, is rfs_top_t31.png. Sign-off's figures of record are in signoff.csv.
