Sign-off of the top
===================

T29 to T31: hold budget at the core inputs and diodes on slice outputs
------------------------------------------------------------------------

Release 1.1 (T28 on S23) failed flat timing at the return inputs and the strict antenna check at one gate (release.rst). T29 to T31 were built in the working build on S23's views, with the top's flow at 8 threads, and each was timed by ``signoff run signoff/rfs_top.toml --only timing`` before any further step.

The constraints now let every ``core_clk`` input change from 0.2 ns before the mean clock arrival (commit 1be6482), since flat timing counts from the mean over all ``core_clk`` registers, which lay 0.122 ns before the top's own at fast in T28. T29 is the top rebuilt from synthesis with that budget. The tree step added 1,224 hold buffers (1,111 in T28) and the repair stage 85. Global routing had no overflow and the final route no violation. Sign-off's timing then failed hold at five endpoints of ``mret_valid``:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.12073 ns (at least 0), mret_valid to u_ret_route/beat_count[0]$_DFF_PN0_/D; 5 of 9666 endpoints miss, by 0.4461 ns in all

The repair stage had repaired the return inputs against -0.1 ns (flow/rfs_top/port_clock.tcl, from T21's flat miss), which is now looser than the constraints. Its own figure for these paths also lies above sign-off's. A session of the stage's kind (both corners, the flow's extraction) on T29's routed database before the repair reads ``beat_count[0]`` at -0.012 ns against -0.1 ns, and the stage left that path without a buffer, while the same session on T29's final database reads -0.072 ns. Sign-off takes a different reference register at fast (``u_footprint/tile[28]`` at 1.848 ns, derated) than that session (``tile[10]`` at 1.797 ns). On T28 and T29 the difference between the stage and sign-off at the return inputs was 0.12 to 0.15 ns. Its cause was not traced further, so the stage now repairs the return inputs against -0.35 ns.

The repair stage became a flow stage of its own (``eco``, after detailed routing), so T30 reran only that stage and the final one. It found the return inputs at -0.259 ns against -0.35, added 85 hold buffers (337 cells in all), and sign-off's timing passed at setup +0.248 ns and hold +0.047 ns. ``make flat-timing`` on that timing run's netlist and parasitics, with S23's sign-off netlist and parasitics, passed in both modes (func: setup +0.249 ns slow, hold +0.028 ns fast). T30's full sign-off passed its first 19 checks and was stopped after 17 minutes, because ``make antenna-rfs_top`` failed on T30's GDS at two gates:

.. code-block:: text

   rfs_top: FAIL Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_top at (3638.540, 873.770) to (3638.670, 876.155) ratio 276.0
   rfs_top: FAIL Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_top at (3625.580, 866.210) to (3625.710, 868.595) ratio 248.3

Both gates are hold buffers of the gather (``u_gather/hold11604`` on ``rob_data[172]`` and ``u_gather/hold11505`` on ``rob_data[168]``), which the repair after global routing put ahead of the registers on slice outputs. The diodes that flow/rfs_top/global_route.tcl gives every gate on a slice output stand beside the registers, 120 um away. On T30, 94 of 804 gates on slice outputs had no diode within 20 um. The first of them failed at the same place in release 1.1's T28. The top's repair stage now gives each gate on a slice output without a diode within 10 um one of its own, after its timing repair, ahead of the new route (commit 3192848; placed on the routed database, their pins short the old wires and extraction stops with ODB-0390).

T31 is T30 with that repair stage (commit 3192848), which placed 114 diodes. Its sign-off (``signoff run signoff/rfs_top.toml -j 5`` on the working build) passed every check but the record:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3074 s
   PASS  drc          3 of 3 items passed, 3192 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 9310, recorded as 9308 (within 0.02)
   SIGNOFF FAIL rfs_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   figures: ... power_mw=86.919 period_ns=8.695 setup_slack_ns=0.29573 hold_slack_ns=0.003235 ...

The record is release 1.1's runs/signoff.csv. The two endpoints more lie under the reset ports' bound in the shift mode (3,221 against 3,220 for each of its two commands), where T31 has two router diodes (``ANTENNA_16``, ``ANTENNA_17``) on a reset net and T28 had one, and a diode's input counts as a timed endpoint. A run with ``--record`` would take the new figures, and a release run does so. The worst hold is +0.003 ns at the fast corner from ``u_slice2`` into ``u_gather/channel_valid[2]`` (T28: +0.036 ns from ``u_slice2`` into ``u_req_arb/oldest_seq_q[20]``), which leaves no margin for the chip's fill (doc/integration.rst, Fill). Port skew is 0.445 ns against 0.5, with 24,829 cells and 557,003 um2.

On T31 with S23, every project check after sign-off passed in the working build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-final``
     - PASS, first cells up to 36.9 um from their pins, chains as in T28
   * - ``make flat-timing``
     - PASS, func setup +0.278 ns (slow), hold +0.005 ns (fast) from ``mv_data[75]`` into ``u_footprint/capture_base[16]`` and from ``u_slice2/rob_valid`` into ``u_gather/channel_valid[2]``; shift hold +0.005 ns
   * - ``make check-views``
     - PASS, 330 port comparisons, views within 0.022 ns (pessimistic) and 0.008 ns (optimistic) of flat timing
   * - ``make clock-slew``
     - PASS, least margin 17 ps at fast
   * - ``make scan-flush``
     - PASS, 15 of 15 chains
   * - ``make fourstate``
     - PASS
   * - ``make antenna-rfs_top``
     - PASS, 12 report items, one gate inside the slice standing at 200.4

T29 to T31 are not a release: they were built in the working build, on S23 from the release run, with stages rerun by hand-computed stamps after the repair stage became a stage of its own. Release 1.2 needs ``SIGNOFF_RECORD=1 make signoff`` of these commits in a fresh clone. The hand-off views of T31 were written in 5 minutes, with the three corners side by side.


T25 from a clean checkout
-------------------------

T25 is the top of ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit d562025 with an empty build folder, on S18's views. Before the clone's sign-off step it was moved to commit ae510dc (testbench, record and documents only). In that step both levels' sign-off ran side by side with ``-j 4`` each. The slice's ended with SIGNOFF PASS. The top's could not end: its LVS ran before the slice's report existed and reported ``error inside/rfs_slice: nothing shows that this macro is clean``, and the machine's memory killer stopped the first of the top's extra DRC decks at 14 GB while the slice's mutant runs shared the machine (``Out of memory: Killed process 9818 (klayout.bin)``). The other four decks ran for 50 to 57 minutes against 5 to 22 at T23 and were stopped, with the run, after 70 minutes. The top's sign-off was then run alone in the clone as ``signoff run signoff/rfs_top.toml -j 3 --record``, and the project's checks after it were run one by one, since ``make signoff`` had been stopped with the run.

The run alone passed:

.. code-block:: text

   SIGNOFF PASS rfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  levels   rfs_slice signed off (S18)
   PASS  lvs, drc (0 violations), antenna, ir (0.142%), gatesim, coverage, electrical, slack, clocks, goals (5 of 5)
   PASS  mutants  28 of 30 and 17 of 20, survivors 8, 14, 92, 101 and 102 (runs/mutants.rst)

It rewrote runs/signoff.csv with the same figures as the earlier ``--record`` run on this build. ``make antenna-rfs_top`` on T25's GDS finds no violation (0 report items).

Figures of T25 from its sign-off: setup +0.139 ns, hold +0.050 ns (fast), port skew 0.365 ns, clock slew 69.2 ps, ``core_clk`` at the port registers 3.561 ns slow and 1.603 ns fast, ``apb_pclk`` 1.281 and 0.559 ns, power 79.81 mW, 24,008 placed cells and 546,162 um2 of cell area, goals 5 of 5 with ``bench_beats_per_kcycle`` 1000.

T23 with the oldest-work arbiter
--------------------------------

T23 is the top at commit e8b07a3 on S16, the first build with the oldest-work arbiter. Its sign-off (``signoff run signoff/rfs_top.toml -j 5`` on the build in place) passed every check of its own and failed only through the slice's level and the record's comparison:

.. code-block:: text

   SIGNOFF FAIL rfs_top (not signed off): 29 passed; failed: levels, record
   FAIL  levels   rfs_slice: report.json says FAIL (S16, slew at one SRAM input)
   PASS  goals    5 of 5 items passed (bench_beats_per_kcycle 1000)
   PASS  slack    setup +0.611 ns, hold +0.041 ns (slices timed by their Liberty views)
   PASS  clocks   port skew 0.201 ns, clock slew 70.4 ps, insertion 3.537 ns at slow
   PASS  mutants  27 of 30 and 17 of 20, survivors 4, 8, 14 and 92
   PASS  drc, lvs, antenna, ir (0.142%), power (79.5 mW), electrical, equiv, gatesim, coverage

The throughput goal passes with the workload at 1000 as the lowest of nine seeds. Survivor 4, a bit of slice 1's window age in the arbiter's comparison, is now caught by a directed round (runs/mutants.rst). Setup rose from +0.243 to +0.611 ns, since the age order takes its slices' oldest entries from registers in the arbiter (design review R24) and the arbiter's path to the memory request register has 2.4 ns to spare. The top's own logic is 16,334 cells at synthesis, 19,572 placed and 23,840 final (T22: 14,860, 17,646 and 22,102), of which the arbiter is 3,833, 4,627 and 4,837 (2,355, 2,719 and 2,923 at T21).

T22 from a clean checkout
-------------------------

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit 377958b with an empty build folder. It built S15 and T22 (the top on S15, 4,040 x 2,020 um, with the clock-fanout split and the return inputs repaired against a 0.1 ns tighter hold budget) and ran both levels' sign-off side by side with ``-j 4`` each. The figures went into runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rfs_top (not signed off): 27 passed; failed: levels; open: goals
   FAIL  levels   /var/cache/rfs-clean/signoff/rfs_slice.early/report.json says FAIL
   OPEN  goals    bench_beats_per_kcycle 995 (at least 1000); outline_aspect 2.0 (1.98 to 2.02)
   PASS  slack    setup +0.243 ns, hold +0.058 ns
   PASS  clocks   port skew 0.305 ns, clock slew 105.5 ps, core clock at the port registers 3.866 ns (slow), 1.742 ns (fast)
   PASS  electrical, drc, lvs, antenna, ir (0.117% VDD, 0.145% VSS), power (78.3 mW), bench, gatesim, equiv, rtl, coverage, mutants (28 of 30, 17 of 20)

The top fails only through its level: the slice S15 failed capacitance (runs/signoff_rfs_slice.rst), and the throughput goal stands open. T21's misses are mended: setup went from -0.028 to +0.243 ns once the footprint's capture branch gained its stage, and every clock buffer is within the fanout of 8 (40 buffers split the over-fanout nets). The repair stages added 1,045 hold buffers after the tree and 17 in the repair stage.

T20: SIGNOFF PASS
-----------------

T20 is ``make rfs_top-final`` at commit 0bfdef4 (the arbiter's overdue rule and the repair stage that moves a late clock gate, runs/top_route.rst) on the slices of S13. It was signed off by ``signoff run signoff/rfs_top.toml -j 10 --record`` in the modes ``func`` and ``shift`` at the slow, typical and fast corners, every check included, with no pending row for the top:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, crossings, placement, equiv, parasitics, grid, electrical,
         slack, corners, bench, clocks, constrained, exceptions, coverage, sdc, macros, gatesim, power,
         routing, rtl, ir, lvs, mutants, drc (3 of 3, 1938 s), levels, goals
   PASS  goals        bench_beats_per_kcycle: 1000 (at least 1000)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfs_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (T20 sign-off)
     - Value
   * - Setup slack, func, slow
     - +0.245 ns (``scan_in[6]`` into ``u_slice3/scan_in[0]``)
   * - Hold slack, func and shift, fast
     - +0.062 ns (``u_addr_map/mapped[29]`` into the scan input of ``u_addr_map/burst[13]``)
   * - Port registers' clock skew at slow (limit 0.5 ns)
     - 0.287 ns, ``u_apb_regs/u_cfg_cdc/bursts_count[20]`` at 4.699 ns against a mean of 4.986 ns; 0 of 360 over
   * - Clock slew at typical (limit 150 ps)
     - 116.6 ps at ``u_apb_regs/u_cfg_cdc/cfg_valid``
   * - Worst capacitance at slow
     - 570 fF at ``u_dispatch/disp_data[2]`` against 600 fF
   * - Static IR drop (limit 1%)
     - 0.186% (VSS), 0.160% (VDD)
   * - Power on the workload at typical, all four slices with their own
     - 80.8 mW
   * - Placed cells and cell area (sign-off's count)
     - 24,517, 569,914 um2 (23,212 and 562,811 um2 by the floorplan check)
   * - Throughput, retire latency
     - 1000 beats per 1,000 cycles at the bench's seed; 8 cycles for every burst
   * - DRC, LVS, router violations
     - clean, clean, 0
   * - Coverage, mutants
     - 100% lines and branches; 90.0% and 85.0% (27 of 30, 17 of 20), survivor 27 of which is caught by a round added to ``+test=rowhit`` afterwards (93.3% in build/signoff/rfs_top.t20tb, runs/mutants.rst)

The slice was signed off again at commit 536f95c, since its bench runs the top's RTL: SIGNOFF PASS, 28 checks, figures recorded in runs/signoff.csv.

Own checks on T20 (``make check-final``, ``make scan-flush``, ``make clock-slew``, ``make flat-timing`` and ``make fourstate``, run one by one after sign-off): the floorplan targets pass on the top and keep the slice's two open rows, the scan flush passes on all 15 chains, clock-pin slew and the four-state run pass, and flat timing fails hold at the return data inputs by up to 0.026 ns (runs/flat_timing.rst, ``flat:rfs_top:hold`` in signoff/pending). ``make signoff`` was not run end to end at this commit.

Not run in T20's sign-off: the kit's density rules ("density was not checked"), DRC inside the SRAMs and the slices (black boxes checked at their own level), and the stricter antenna deck that the closing notes of the sign-off command describe.

T18: SIGNOFF OPEN, throughput goal only
---------------------------------------

T18 is ``make rfs_top-final`` at commit d9a9b96 on the slices of S13, with the chains re-stitched so that the slices' scan inputs stay on the ports (runs/top_route.rst). It was signed off by ``signoff run signoff/rfs_top.toml -j 8 --record`` in the modes ``func`` and ``shift`` at the slow, typical and fast corners, every check included:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, grid, placement, antenna, parasitics, equiv, electrical,
         slack, corners, coverage, bench, macros, clocks, constrained, exceptions, sdc, power, routing,
         gatesim, rtl, ir, lvs, mutants, drc (3 of 3, 1845 s), levels
   PASS  equiv        6 of 6 items passed: macros: 960 of 960 macro inputs proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed: macros: 960 of 960 macro inputs proved equal to the RTL
   OPEN  goals        2 of 3 items passed: bench_beats_per_kcycle 999 (at least 1000)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rfs_top (not signed off): 29 passed; open: goals

The ``tool:`` rows for equiv and rtl were taken out of signoff/pending, since nothing failed under them. The throughput goal is the only open item (runs/bench_throughput.rst).

.. list-table::
   :header-rows: 1

   * - Figure (T18 sign-off)
     - Value
   * - Setup slack, func, slow
     - +0.196 ns (``mreq_ready`` into ``u_req_arb/count[2]``)
   * - Hold slack, func and shift, fast
     - +0.072 ns (``u_addr_map/burst[38]`` into ``u_dispatch/rq_entry[13]``)
   * - Port registers' clock skew at slow (limit 0.5 ns)
     - 0.355 ns, ``u_footprint/capture_item[40]`` at 4.713 ns against a mean of 5.069 ns; 0 of 349 over
   * - Clock slew at typical (limit 150 ps)
     - 131.6 ps at ``u_apb_regs/u_cfg_cdc/retired_event``
   * - Worst capacitance at slow
     - 265.9 fF at ``u_req_arb/req_credit[3]`` against 300 fF
   * - Static IR drop (limit 1%)
     - 0.176% (VSS), 0.159% (VDD)
   * - Power on the workload at typical, all four slices with their own
     - 80.0 mW
   * - Placed cells and cell area (sign-off's count)
     - 24,327, 563,651 um2 (22,828 and 555,491 um2 by the floorplan check)
   * - DRC, LVS, router violations
     - clean, clean, 0
   * - Coverage, mutants
     - 100% lines and branches; 93.3% and 85.0% (28 of 30, 17 of 20, the same survivors as in runs/mutants.rst)

Own checks on T18: the floorplan targets on the final database pass (``make check-final-rfs_top``), clock-pin slew passes on both levels, the scan flush passes on all 15 chains, and flat timing passes in every mode and corner (runs/flat_timing.rst).

Not run in T18's sign-off: the kit's density rules ("density was not checked"), DRC inside the SRAMs and the slices (black boxes checked at their own level), and the stricter antenna deck that the closing notes of the sign-off command describe.

T17: SIGNOFF OPEN
-----------------

T17 is ``make rfs_top-final`` at commit b152deb on the slices of S13, signed off by ``SIGNOFF_RECORD=1 make signoff``, which ran ``signoff run signoff/rfs_slice.toml -j 8 --record`` (SIGNOFF PASS, 28 checks) and then ``signoff run signoff/rfs_top.toml -j 8 --record`` in the modes ``func`` and ``shift`` at the slow, typical and fast corners, every check included:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, crossings, placement, parasitics, electrical, slack, corners,
         coverage, grid, bench, clocks, constrained, exceptions, sdc, gatesim, macros, power, routing, ir, lvs,
         mutants, drc (3 of 3, 2370 s), levels
   OPEN  equiv        5 of 6 items passed: macros: 8 of 960 macro inputs differ from the synthesised netlist:
                      u_slice3/scan_in[0], u_slice3/scan_in[2], ... [open: tool: ...]
   OPEN  rtl          5 of 6 items passed: macros: the same eight inputs [open: tool: ...]
   OPEN  goals        2 of 3 items passed: bench_beats_per_kcycle 999 (at least 1000)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rfs_top (not signed off): 27 passed; open: equiv, rtl, goals

Everything that fails is on the pending list: the throughput goal, and the eight slice scan inputs that the stitched chains drive from the top's flip-flops, which ``[[inserted]]`` cannot name (tried again with signoff 1.6d: "[[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist"); the scan flush of the final netlists checks those links (runs/scan_and_fourstate.rst).

.. list-table::
   :header-rows: 1

   * - Figure (T17 sign-off)
     - Value
   * - Setup slack, func, slow
     - +0.568 ns (``mv_data[76]`` into ``u_footprint/capture_base[1]``)
   * - Hold slack, func, fast
     - +0.080 ns (``u_addr_map/burst[38]`` into ``u_dispatch/g_slice[1].entries[23]``)
   * - Port registers' clock skew at slow (limit 0.5 ns)
     - 0.361 ns, ``u_footprint/capture_item[41]`` at 4.712 ns against a mean of 5.073 ns; 0 of 348 over
   * - Clock slew at typical (limit 150 ps)
     - 105.5 ps
   * - Worst capacitance at slow
     - 585.4 fF at ``place6114/X`` against its 600 fF limit
   * - Static IR drop (limit 1%)
     - 0.193% (VSS), 0.147% (VDD)
   * - Power on the workload at typical, all four slices with their own
     - 80.0 mW
   * - Placed cells and cell area (sign-off's count)
     - 24,388, 564,977 um2 (22,900 and 556,877 um2 by the floorplan check)
   * - DRC, LVS, router violations
     - clean, clean, 0
   * - Coverage, mutants
     - 100% lines and branches; 93.3% and 85.0% (28 of 30, 17 of 20)

The own checks that ``make signoff`` runs after sign-off: the floorplan targets on the final databases pass with the slice's two open rows, clock-pin slew passes on both levels, the scan flush passes on all 15 chains of the final netlists, the four-state run passes, and flat timing fails on two input ports' hold checks (runs/flat_timing.rst). ``make signoff`` therefore ended with "1 steps did not pass: flat timing".

Not run in T17's sign-off: the kit's density rules ("density was not checked"), DRC inside the SRAMs and the slices (black boxes checked at their own level), and the stricter antenna deck that the closing notes of the sign-off command describe. The main and the extra rules of the kit's deck ran.

T15 and T16 are described in runs/top_route.rst.

Earlier runs: T13 and T14
-------------------------

The top was signed off twice with every check, in the modes ``func`` and ``shift`` at the slow, typical and fast corners. T13 (commit ab322da, on the slices of S12) ran as ``signoff run signoff/rfs_top.toml -j 10 --record``. T14 (commit de086d9, on the slices of S13) was built as a flow variant of its own, so its run used a copy of the configuration whose ``[files]`` name that variant (build/t14_top.toml, ``-j 8``). Both are timed through the slice's Liberty views, and the slice's own paths under the top's tree are timed flat by ``make flat-timing`` (runs/flat_timing.rst).

.. code-block:: text

   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.03665 ns (at least 0), u_slice3/req_data[42] to u_req_arb/entry[658]$_DFF_P_/D; 6 of 9238 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.81871 ns (at most 0.5), u_ret_route/ret_data[49]$_DFF_P_/CLK at 4.228, mean 5.047; 73 of 348 port registers over
         fail slew/func/typ_1p20V_25C: 165.53 ps (at most 150), u_apb_regs/u_cfg_cdc/snapshot_acknowledge_core$_DFFE_PN0P_/CLK; 2 of 4594 pins over
   OPEN  equiv, rtl   macros: 8 of 960 macro inputs differ: u_slice3/scan_in[0], u_slice3/scan_in[2], ...
   ERROR lvs          inside/rfs_slice: nothing shows that this macro is clean
   PASS  electrical, antenna, routing, placement, grid, ir, power, macros, parasitics, corners, sdc, constrained,
         exceptions, crossings, structure, bench, gatesim, coverage, mutants, size, design, lock

T14's ``drc`` had run for more than 60 minutes when this record was written and had not ended, so T14 has no verdict here. T13's DRC on the same outline and SRAM placement was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - T14
   * - Setup slack, func, slow
     - +0.374 ns
     - met: every setup item passed
   * - Hold slack, func, fast
     - +0.027 ns
     - -0.037 ns, 6 of 9,238 endpoints
   * - Port registers' clock skew at slow (limit 0.5 ns)
     - 0.641 ns, 2 registers (the gather's select branch)
     - 0.819 ns, 73 registers (the return router's data registers)
   * - Clock slew at typical (limit 150 ps)
     - 216.6 ps, 2 pins
     - 165.5 ps, 2 pins
   * - Worst capacitance (limit 300 fF)
     - 376.3 fF, 5 pins
     - within every limit
   * - Static IR drop (limit 1%)
     - 0.189%
     - passed (figure not read)
   * - Power on the workload at typical, all four slices with their own
     - 80.3 mW
     - passed (figure not read)
   * - Standard cells of the top, cell area
     - 23,359, 538,195 um2
     - 21,357, 520,481 um2 (floorplan check)
   * - Coverage, mutants
     - 100% lines and branches, 28 of 30 and 17 of 20
     - the same
   * - DRC, LVS
     - clean
     - DRC not ended, LVS passed on the run again

The hold misses are the slices' request outputs into the arbiter's queue registers. The repair stage repaired hold on its own extraction and then routed the top again, and the new route left these six endpoints short, as the slice's S12 showed for setup. The same margin and corner scaling that closed the slice are the next step here. The port skew moved from the gather's branches, now delayed at their roots, to the return router's registers in the west column, so a fix per branch does not converge, and the next step is to balance the port registers' branches as a group after the tree. The slew at typical is at two pins of the core-clock flip-flops in ``u_apb_regs/u_cfg_cdc``, and their branch was not analysed further.

``equiv`` and ``rtl`` compare the slices' inputs as macro pins. The stitched chains drive eight of them (``scan_in[0]`` and ``scan_in[2]`` of each slice) from the top's last flip-flop of a chain segment, where the RTL joins them to the ``scan_in`` ports. ``[[inserted]]`` takes only the top's own ports (a run with ``u_slice*/scan_in*`` there stopped with "matches no port of the final netlist"), so these stand as ``tool:`` rows, and the scan flush of the final netlists checks the links.

T14's first ``lvs`` gave an error at ``inside/rfs_slice`` ("nothing shows that this macro is clean"), because the slice's own sign-off was being run again at that moment and its report was not yet written. ``--only lvs,levels`` after it had ended gave ``PASS lvs 11 of 11`` and ``PASS levels 1 of 1``.

Not run: the kit's density rules and its extra rules, DRC inside the SRAMs, and a top rebuilt in place by ``make rfs_top-final`` at this commit.
