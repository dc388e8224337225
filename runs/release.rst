Release run
===========

Release 1.0 rests on one ``SIGNOFF_RECORD=1 make signoff`` at commit c042338, in a fresh clone whose ``build/`` was an empty folder. It built both levels from the sources, wrote the hand-off views, ran the sign-off command on the slice and then on the top, and then the project's own checks. The machine gave the flow the same thread counts as before (4 for the slice, 8 for the top), and the run rebuilt S18 and T25 exactly. The final databases and netlists of both levels are byte for byte those of the closing run (``6_final.odb``, ``6_final.v``), and the hand-off views differ from the closing run's only in the date lines of their SPEF and GDS headers.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - ``rfs_slice`` to GDS
     - 14:12
     - 55 min
     - S18 again, identical database
   * - ``rfs_top`` to GDS
     - 15:07
     - 37 min
     - T25 again, identical database
   * - hand-off views
     - 15:44
     - 5 min
     - written
   * - ``signoff run signoff/rfs_slice.toml -j 8 --record``
     - 15:49
     - 12 min
     - SIGNOFF PASS (28 checks)
   * - ``signoff run signoff/rfs_top.toml -j 3 --record``
     - 16:00
     - 50 min
     - SIGNOFF FAIL, ``gatesim`` only (see below)
   * - floorplan targets on the final databases
     - 16:51
     - 1 min
     - PASS (slice 55.0%)
   * - flat timing
     - 16:52
     - 5 min
     - PASS (setup +0.369 ns slow, hold +0.014 ns fast)
   * - views read-back
     - 16:57
     - 9 min
     - FAIL at the Liberty views' port timing only (signoff/pending)
   * - clock-pin slew
     - 17:06
     - 5 min
     - PASS
   * - scan flush
     - 17:11
     - 1 min
     - PASS, 15 of 15 chains
   * - four-state run
     - 17:12
     - 4 min
     - PASS
   * - strict antenna check
     - 17:16
     - 11 min
     - PASS, no violation at either level

``make signoff`` ended at 17:27 with two steps listed:

.. code-block:: text

   signoff: 2 steps did not pass:
     signoff rfs_top
     hand-off views read back

The views read-back fails only at the Liberty views' port timing, with the same figures as the closing run (``req_data[25]`` of the slice 0.277 ns off at the slow corner). Its causes are in runs/views.rst, and it stands in signoff/pending.

The slice's sign-off ended as before:

.. code-block:: text

   SIGNOFF PASS rfs_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.38879 hold_slack_ns=0.047855 ... power_mw=15.545

The top's sign-off passed every check but one. The gate-level simulation of the final netlist could not be built, because its C++ compile was ended by a signal from outside the run at 16:12, about three minutes after it started:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 2592 s
           error final/build: make exited with 2: c++: fatal error: Terminated signal terminated program cc1plus
   SIGNOFF FAIL rfs_top (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, faults, record

The kernel log shows no process killed for memory at that time. Scratch bench builds were compiling on the machine beside the run, and the sender of the signal was not traced. The same compile took under two minutes in the closing run. The top's sign-off was therefore run again alone, with every check, in the same clone on the same build, into a folder of its own (``signoff run signoff/rfs_top.toml -j 3 --record --out build/signoff/rfs_top.rerun``, 17:03 to 17:49). Every figure equals the first run's and the closing run's:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2378 s
   PASS  mutants      2 of 2 items passed, 2765 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0.13883 hold_slack_ns=0.050281 ... power_mw=79.807 ... outline_aspect=2

A second ``SIGNOFF_RECORD=1 make signoff`` then ran in the same clone, at the same commit and on the same build, from 17:55. Every flow stage and both levels' views were up to date by their inputs' content, so the run went straight to sign-off. The slice's sign-off gave SIGNOFF PASS (28 checks) and the top's SIGNOFF PASS (29 checks, 18:04 to 18:48), with the figures above, and the project's checks gave the same results as the first run:

.. code-block:: text

   SIGNOFF PASS rfs_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff: 1 steps did not pass:
     hand-off views read back

The lock comparison is not applicable in a clone outside the project's working folder, since the lock is not beside it. ``signoff run --only lock`` in the working checkout passes on both levels, and the limits files are unchanged since they were copied.

``--record`` wrote runs/signoff.csv in the clone, and the file equals the committed one.

Not run in this record: the kit's density rules (not checked by the sign-off command), ``make known-risks`` (its figures are those of the closing run's identical databases) and the views fix traced in runs/views.rst.

Release 1.1
-----------

Release 1.1 rests on one ``SIGNOFF_RECORD=1 make signoff`` at commit 0bd2af7, in a fresh clone whose ``build/`` was an empty folder, with every level's flow at 8 threads. Beside it the machine ran ``.ci/run`` of later commits twice, during the slice's global route (10:48 to 11:21) and during the top's sign-off (from 15:35), and nothing else.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - ``rfs_slice`` to GDS
     - 10:43
     - 1 h 49 min
     - S23
   * - ``signoff run signoff/rfs_slice.toml -j 6 --record``, beside the top's flow
     - 12:32
     - 25 min
     - SIGNOFF PASS (28 checks)
   * - ``rfs_top`` to GDS
     - 12:32
     - 1 h 39 min
     - T28, on S23's views
   * - hand-off views
     - 14:11
     - 18 min
     - written
   * - ``signoff run signoff/rfs_top.toml -j 3 --record``
     - 14:29
     - 1 h 35 min
     - SIGNOFF PASS (29 checks)
   * - floorplan targets on the final databases
     - 16:04
     - 1 min
     - PASS, with the slice's utilization open (57.5%, signoff/pending)
   * - flat timing
     - 16:05
     - 6 min
     - FAIL, hold at the fast corner at four return-input endpoints (signoff/pending)
   * - views read-back
     - 16:11
     - stopped
     - abstracts and GDS of both levels passed; the run ended during the port comparisons

The run ended there, with the session that held it. The remaining steps were then run in the same clone and build with the same targets, one after another (``make check-views clock-slew scan-flush fourstate antenna``), beside other runs on the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - views read-back
     - 69 min, 25 of them paused
     - PASS, 318 port comparisons at three corners in both modes; views within 0.026 ns (pessimistic) and 0.008 ns (optimistic) of flat timing
   * - clock-pin slew
     - 9 min
     - PASS, least margin 17 ps at fast (``B_CLK`` of the slice's SRAMs)
   * - scan flush
     - 2 min
     - PASS, 15 of 15 chains
   * - four-state run
     - under 1 min
     - PASS, 18,485 samples of control outputs, none unknown
   * - strict antenna check
     - 32 min
     - FAIL at the top, one gate at a ratio of 276.0 on Metal3 against 220; the slice passes

The slice's sign-off passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1547 s
   SIGNOFF PASS rfs_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=16.762 period_ns=8.695 setup_slack_ns=0.27778 hold_slack_ns=0.052708 ...

S23 has the cell count and cell area of S22 (19,727 cells, 373,356 um2), whose repair of the SRAM data-input slew the commit carries. Its worst SRAM input slew is 0.414 ns against 0.595, the mutants are 30 of 30 and 19 of 20, and the gate-level simulation passes on both netlists from every start. The slice's flow took 1 h 49 min against 55 min in the trial, most of it in the ECO stage's full detailed route, whose sixth iteration alone took over 20 minutes at 8 threads.

The top T28 was built on S23's views with no routing overflow and no detailed-routing violation, and its sign-off passed every check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4836 s
   PASS  drc          3 of 3 items passed, 4951 s
   PASS  mutants      2 of 2 items passed, 5680 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... power_mw=86.892 period_ns=8.695 setup_slack_ns=0.28073 hold_slack_ns=0.035705 ... outline_aspect=2

Its worst slacks by corner (func mode, ns) are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.281 (``u_retire/u_rq0`` SRAM to ``u_retire/queue_slice[6]``)
     - +0.261
   * - typical
     - +1.803
     - +0.145
   * - fast
     - +2.519
     - +0.036 (``u_slice2`` to ``u_req_arb/oldest_seq_q[20]``)

The hold margin at the fast corner is +0.036 ns, against +0.003 ns in the trial's T27 and +0.050 ns in T25. The shift mode's worst slacks are +3.877 ns of setup and +0.036 ns of hold.

A flat sta session of T28 with four S23 slices, with the session script of ``make flat-timing`` on the sign-off netlists and parasitics, was run ahead of that step. It misses hold at the fast corner at the return inputs, by 0.062 ns from ``mret_tag[9]`` into ``u_ret_route/ret_valid[1]``, where the top's sign-off reads +0.054 ns, and at three more checks from ``mret_tag[9]`` and ``mret_valid``. The flat mean clock arrival lies 0.269 ns (slow) and 0.122 ns (fast) before the top's own, against 0.218 and 0.077 ns in T25 with S18, since the slices' registers now receive ``core_clk`` later than before (mean 1.774 ns at fast, against 1.499 ns). The top's tree is 0.71 ns longer at slow than T25's (mean 4.271 ns at its registers), and its ``core_clk`` port skew is 0.459 ns against the limit of 0.5. So ``make flat-timing`` is expected to fail in this run. The cause of the longer tree was not traced.

The top's sign-off took 95 minutes against 50 in release 1.0. At ``-j 3`` the extra DRC decks held the run's three slots for over 30 minutes each, and the gate-level simulation's builds began only at 15:42. ``--record`` wrote runs/signoff.csv in the clone, and the committed file is that one. The floorplan-target step passed on both final databases, with the slice's utilization as its one open row, and the chains are those of T25 (eight of 502 or 503 flip-flops outside the slices and one of 786). Flat timing failed at hold, as the session above had shown, and passed setup in both modes (func +0.278 ns slow):

.. code-block:: text

   flat rfs_top func fast hold  all      wns   -0.062 tns     -0.161 violators     4 FAIL
   flat rfs_top func fast hold  u_slice2 wns    0.039 tns      0.000 violators     0 PASS
   flat rfs_top shift fast hold  all      wns   -0.062 tns     -0.161 violators     4 FAIL
   flat-timing: FAIL

The views read-back passed both abstracts (antenna figures of 288 and 395 pins, no difference) and every port comparison. Its largest optimistic difference is 0.008 ns and its largest pessimistic one 0.026 ns (``scan_in[4]`` setup at slow in the top), against a tolerance of 0.02 ns optimistic. Its flat reference reproduces the hold miss at the return inputs (``mret`` hold -0.062 ns at fast). The strict antenna check passed the slice (one gate standing at 200.4, under 220) and failed the top at one gate:

.. code-block:: text

   rfs_top: FAIL Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_top at (3638.540, 873.770) to (3638.670, 876.155) ratio 276.0
   rfs_top: 34 report items, 3 violations, 1 over 220 or on another rule, 2 standing between 200 and 220

The gate is the hold buffer ``u_gather/hold11485`` on the slice output net ``rob_data[172]``, which the repair after global routing put ahead of the gather's register, 120 um from the diode that the register's input had been given. Release 1.1 therefore fails at flat timing and at the strict antenna check, and is not signed off although both levels have SIGNOFF PASS. The fixes are described in signoff_rfs_top.rst (T29 to T31).

Trial run of release 1.1
------------------------

``SIGNOFF_RECORD=1 make signoff`` started at 02:09 in a fresh clone at commit efeb851 with an empty build folder, with the port cells, the new views and the antenna figures. The slice (S21) was built to GDS in 55 minutes, beside other runs on the machine. The trial top T26, built on S20's views in a scratch folder, had meanwhile shown that the port buffer of ``scan_mode`` drove 1.87 ns into the slices' pins, over the 1.5 ns that their views now allow, because case analysis hides that net from design repair. Before the run's top step began, the clone was therefore moved to commit 4efd3bf, which repairs that net in the top's resize stage and changes none of the slice's inputs. The run is a trial and not a release run, since its checkout changed during the run.

The slice's sign-off failed one check, at one SRAM data input (runs/port_cells.rst):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 47 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_rob/u_bank0_lo/u_macro/A_DIN[29] 0.7563 ns (at most 0.5952)
   SIGNOFF FAIL rfs_slice (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.23701 hold_slack_ns=0.052039 ... power_mw=16.743

Every other check of the slice passed, the gate-level simulation, the mutants, DRC and LVS included.

The top (T27, on S21's views) was built to GDS with its ``scan_mode`` net repaired, and the floorplan check passes on it (first cells up to 37.9 um from their pins). Its sign-off passed every check but the levels check, which fails because the slice's report says FAIL:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2672 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rfs_slice: build/signoff/rfs_slice/report.json says FAIL
   SIGNOFF FAIL rfs_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0.21305 hold_slack_ns=0.003365 ... power_mw=87.021 ... outline_aspect=2

The top's hold slack of +0.003 ns at the fast corner is thinner than T25's +0.050 ns, and its power rose from 79.8 to 87.0 mW. Neither was traced. The run's floorplan-target step used the check of that commit (75 um bound, no open row) and failed on the slice at its utilization and at ``ret_data[31]`` (79.3 um). Flat timing passed in both modes (func: setup +0.213 ns slow, hold +0.005 ns fast, at ``u_slice2``). The run's own views read-back, clock-pin slew, scan flush, four-state run and strict antenna check were still running or waiting when this record was written.

``make -j3 check-views`` was run by hand in the clone while the top's sign-off ran, on its parasitics. Both abstracts and GDS pass, the antenna figures of 288 and 395 pins agree with the databases (largest difference 0.000025 um2), and every port comparison passes at every corner in both modes:

.. code-block:: text

   ports rfs_top func slow reset      core_rst_n delay 0.281 bound 0.500 PASS
   ports rfs_top shift slow reset      core_rst_n delay 5.223 bound 6.000 PASS
   check-views: PASS

.. list-table:: Largest optimism of the views of the trial run, both modes (ns)
   :header-rows: 1

   * - Level
     - slow
     - typical
     - fast
   * - ``rfs_slice`` (S21)
     - 0.005
     - 0.006
     - 0.006
   * - ``rfs_top`` (T27)
     - 0.008
     - 0.008
     - 0.008

The slew repair of the slice (commit 9216929) was built from S21's tree in the working folder as S22. Its sign-off command's electrical, slack and clock checks pass (19 of 19, 42 of 42, 10 of 10), and the floorplan check gives 57.5% utilization (open) and first cells up to 104.4 um from their pins. The top was not built on S22, and ``make signoff`` from a clean checkout has not run on the present commit.
