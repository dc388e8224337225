Mutants on the top-level bench
==============================

``signoff run signoff/rfs_top.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic, and runs the twelve bench runs on each. The first run, at commit 4e3cfd5, passed both bars with seven survivors. Each survivor was answered with a stronger test where a check at the ports can see it.

.. code-block:: text

   before:  all 86.667 % (26 of 30 caught), control 85 % (17 of 20)
   after:   all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
            control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
     - Reason
   * - 8, ``rfs_slice.sv``: ``disp_credit`` never reset
     - survives
     - The flop is loaded from the issue strobe, which is 0 while the slice is in reset. The reset synchronizer holds the logic in reset for at least two core edges after ``core_rst_n`` rises, so the flop is 0 before any logic runs. No port can tell it from a reset flop in functional use.
   * - 14, ``rfs_ret_route.sv``: ``credit_phase[2]`` stuck at 1 in ``credit_phase >= 8``
     - survives
     - Bit 2 never decides that comparison, so the mutant changes no output. The first credit comes 9 cycles after the synchronized release with or without it.
   * - 30, ``rfs_window.sv``: sequence bit 2 of window entry 24 in slice 2 stuck at 1
     - caught by ``+test=rowhit``
     - Deep-window rounds fill each slice's window to 25, 26 and 32 entries behind a stalled memory, and check the issue order and the urgent flag.
   * - 31, ``rfs_window.sv``: age order between entries 10 and 20 of slice 0
     - caught by ``+test=rowhit``
     - The same rounds make two entries win one pick, which the scoreboard sees as a request that matches no outstanding burst.
   * - 91, ``rfs_footprint.sv``: ``tail_valid_next`` stuck at 1 in the ``mv_ready`` logic
     - survives
     - The motion input holds three items ahead of the tile walk instead of four. Only the timing of ``mv_ready`` changes, and it still accepts 3 one-burst items every 4 cycles, far above the rate the block retires. The interface gives no intake depth.
   * - 101, ``rfs_slice.sv``: ``rob_valid`` never reset
     - survives
     - As survivor 8: loaded from a strobe that is 0 in reset.
   * - 102, ``rfs_retire.sv``: ``read_pending`` never reset
     - survives
     - As survivor 8: loaded from the read strobe, which is 0 while both retire pointers are held at 0.

The bench still passes with no mutant, in 9.3 s of simulation (``rtl_simulation_s``).

After ``WINDOW_DEPTH`` was set to 26 the draw moved. Run at commit 12a4d6a (depth 26) it passed with survivor 29, ``rfs_apb_regs.sv``: bit 22 of ``BASE[15]`` stuck at 0, since the random read-back never set that bit. The config run now writes every ``BASE`` register as all ones and reads it back. Survivors 8, 14, 91, 100 (the former 101) and 101 (the former 102) are the ones explained above.

The arbiter's overdue rule (commit 536f95c) moved the draw again. T20's sign-off at commit 0bfdef4 passed with survivors 8, 14, 91, 100 and 101 as above, and a new one:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
     - Reason
   * - 27, ``rfs_window.sv``: in slice 0, the age bit between entries 15 and 20 stuck in the direction "20 is older than 15"
     - caught by ``+test=rowhit``
     - The deep-window rounds with a hole had covered the pairs (10, 20), (20, 25) and (0, 25) only. A new round frees entry 15 of a 21-entry window and dispatches a younger burst into it, so entry 20 is the only entry older than it while the window drains. The hole's hit takes a prefix tile, since entry 15's own bank has no open row.

``signoff run signoff/rfs_top.toml --only lock,design,bench,coverage,mutants`` with the new round (build/signoff/rfs_top.t20tb): bench 16 of 16, coverage 100%, mutants passed with survivors 8, 14, 91, 100 and 101 only. Survivor 27 is caught. A scratch copy of the RTL with that age bit forced showed the round failing (332 errors in ``+test=rowhit``), and the round passes on the real RTL.

The oldest-work arbiter (commit 5e7c52c) moved the draw once more. The top's sign-off of T23 (the top on S16, commit e8b07a3) passed with 27 of 30 and 17 of 20, with survivors 8, 14 and 92 (the former 91) as above and a new one:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
     - Reason
   * - 4, ``rfs_req_arb.sv``: bit 2 of slice 1's window age stuck at 0 in the comparison with its head's age
     - caught by ``+test=agecap``
     - The check of the arbiter's order judged only grants where every slice's queue could be read from the port order, and right after a run of grants to one slice it leaves that slice out. A directed round now makes each slice's head 3 bursts old while its window holds one 5 old, with the next slice's only request 4 old, and checks that the slice is granted first.

``signoff run signoff/rfs_top.toml --only lock,design,bench,coverage,mutants`` at commit 687937e: bench 16 of 16, coverage 100%, 28 of 30 (two proved equivalent) and 17 of 20, with survivors 8, 14, 92, 101 and 102, the last two the former 100 and 101. A scratch copy of the RTL with the mutation made by hand fails ``+test=agecap`` ("slice 1 holds O (5 old) in its window, so its head H1 (3 old) goes before slice 2's Y (4 old)").

S18's slice-level run (``signoff run signoff/rfs_slice.toml`` on the clean build of d562025) passed with 29 of 30 and 19 of 20, and survivors 98 (explained below) and 12, bit 2 of window entry 25's sequence number in the oldest-entry select of ``rfs_window.sv``, which makes that entry look 4 bursts older. Two rounds were added. In ``+test=agecap`` each slice's head is 3 and its window's oldest burst 4 bursts old, with a sequence number that has bit 2 set, and the next slice's only request is 5 old, so the next slice must be granted first. A second round fills slice 0's window so that its oldest burst (sequence number 596, 24 old) lands in entry 25 while slice 1's request is 25 old. It runs in ``+test=agecap`` and again in ``+test=rowhit``, since the slice's own bench runs no agecap. A scratch copy with entry 25's bit cleared in ``u_slice0`` fails both benches (``slice 0 holds O (24 old, sequence 348) in its last entry and slice 1 Y (25 old), so a grant to slice 1 goes before H1`` in the slice's rowhit), and one with the bit cleared in every entry fails rowhit's order check as well. On the real RTL the top's bench passes 16 of 16 and the slice's 6 of 6, both at 1000.

The closing run's slice-level mutant run, with these rounds in its bench (commit ae510dc), still lists survivor 12, so the tool's mutation is not at the entry and bit that the rounds assumed (entry 25, from the description's last ``$or``). The slice's bars passed with it (29 of 30 and 19 of 20).

The run's ``mutants/mutated.v`` shows where the mutation lies. Yosys drops the loop's first OR with the constant 0, so line 330 leaves 25 ``$or`` cells, and the first of them adds entry 1 to entry 0. Mutant 12 sits on pin B of the twenty-first, which adds entry 21 to the OR of entries 0 to 20. In the lines below ``_0701_`` is the sequence number of ``g_entry[21]`` and ``_0301_`` is ``oldest_entry[21]``, and bit 12 of ``_3287_`` is the mutant's select. The select is read inside ``rfs_slice``, so the mutant is on in all four slices of the bench.

.. code-block:: text

   assign _0301_ = _0593_[21] & _0300_;
   assign _0368_ = _0701_ & { _0301_, _0301_, _0301_, _0301_, _0301_, _0301_, _0301_, _0301_, _0301_, _0301_ };
   assign _3134_ = _0368_[2] & ~(_3287_[12]);
   assign _0369_ = _0367_ | { _0368_[9:3], _3134_, _0368_[1:0] };

While entry 21 holds a slice's oldest pending burst and that burst's sequence number has bit 2 set, ``oldest_seq`` shows a number 4 lower, so the arbiter takes the slice's window as 4 bursts older than it is. A queue head of that slice is then granted before another slice whose oldest work is up to 4 bursts older, against the arbitration rule. Data, the retire order and each window's own issue order do not change. The rounds before placed O in a low entry and in entry 25 only.

The round for entry 25 is now ``oldest_entry_round``, which takes O's entry n as an argument. The slice's first four bursts leave on its request credits before the rest of its fill is dispatched, so the fill takes entries 0 to n - 1 and O lands in entry n. The hits H1 to H4 are dispatched before the memory runs, which keeps O in the window until H1 is the slice's queue head. O is then slice 0's oldest burst at 24 bursts old, and slice 1's oldest work is its Y at 25, so a grant to slice 1 must come before H1. ``+test=rowhit``, which both benches run, repeats the round for each of the 26 entries of slice 0. ``+test=agecap`` keeps it for entry 25. A scratch copy of the bench that read the window found O in the chosen entry, with bit 2 of its sequence number set, and as the only oldest entry when H1 was requested, in all 26 rounds.

.. list-table::
   :header-rows: 1

   * - Build
     - ``+test=rowhit``
     - ``+test=agecap``
   * - RTL
     - pass
     - pass
   * - scratch RTL, bit 2 of entry 21 cleared in every slice
     - fail
     - pass
   * - scratch RTL, the same in ``u_slice0`` only
     - fail
     - pass
   * - the closing run's ``mutated.v`` with ``+signoff_mutant=12``
     - fail
     - pass
   * - the same with no mutant
     - pass
     - pass

.. code-block:: text

   ERROR 257745000: slice 0 holds O (24 old, sequence 300) in entry 21 and slice 1 Y (25 old), so a grant to
   slice 1 goes before H1; port order 0 1 2 3 4 5 6 7 8 32 33 ... 42 43 29 52 53 54 44 45 55 46 47 31 48 49 50 51 30

``signoff run signoff/rfs_slice.toml --only mutants -j 2`` on a clone with the new bench drew the same 50 mutants and passed with 30 of 30 and 19 of 20. Mutant 12 is caught by ``+test=rowhit``, and survivor 98 is the only one left. ``--only design,bench`` passed on both levels (slice 6 of 6, top 16 of 16, 1000 beats per 1,000 cycles, retire latency 8). The sweep adds 131 us of simulated time to ``+test=rowhit`` (232 to 363 us), which is 0.2 to 0.6 s on the RTL and about 0.7 s in the mutant build, depending on the machine's load. The top's mutant run on the same clone passed as before, 28 of 30 (two proved equivalent) and 17 of 20, with survivors 8, 14, 92, 101 and 102. The lock check and coverage were not run on the clone.

Slice level
-----------

``signoff run signoff/rfs_slice.toml --only mutants`` draws its mutants in the slice RTL and runs them through ``dut.u_slice0`` of the top-level bench. At commit b557355 its bench listed only ``+test=workload``, and three mutants survived:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
     - Reason
   * - 19, ``rfs_window.sv``: bit 2 of ``ref_pic`` in window entry 11 stuck at 0
     - caught by ``+test=workload`` and ``+test=rowhit``
     - The deep-window fill now has a mirrored variant, so every entry carries every ``ref_pic`` bit at 1 and at 0.
   * - 98, ``rfs_slice.sv``: ``ret_valid_q`` never reset
     - survives
     - Its input comes from a flop of the return router that the same reset holds at 0, so it reloads 0 at the first edge in reset. The one stale write at that edge goes to a slot that is written again before it can be read.
   * - 106, ``rfs_rob.sv``: a deep-bank write also writes the shallow bank
     - caught by ``+test=workload`` and ``+test=starvation``
     - A new round withholds output credits until one slice holds more than 128 returned bursts, then checks every beat.

.. code-block:: text

   slice, after:  mutants_percent=100.0, control_mutants_percent=95.0, survivor 98 only

The slice bench now lists ``+test=workload``, ``+test=rowhit`` and ``+test=starvation``.

With the round for survivor 27 (commit 6a2de5f), ``signoff run signoff/rfs_slice.toml --only lock,design,bench,coverage,mutants`` (build/signoff/rfs_slice.t20tb) passed bench (6 of 6), coverage (100%) and mutants, with survivor 98 only.
