Coverage of the bench
=====================

Coverage is judged by ``signoff run signoff/<level>.toml --only coverage``, which rebuilds the bench with Verilator line coverage and runs every run of the level's bench. The RTL is hand-written, so the tool holds it to 90% of lines and of branches, and counts no toggles. The slice is measured through ``dut.u_slice0`` to ``dut.u_slice3`` of the top-level bench, with the three slice runs (``workload``, ``rowhit``, ``starvation``). The top is measured with all twelve runs. Runs at commit db304ff, RTL unchanged, bench as described below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, before
     - Branches, before
     - Lines, after
     - Branches, after
     - Toggles
   * - ``rfs_slice``
     - 100% (205 of 205)
     - 100% (55 of 55)
     - 100% (205 of 205)
     - 100% (55 of 55)
     - not judged, no emitted Verilog
   * - ``rfs_top``
     - 100% (787 of 787)
     - 99.625% (266 of 267)
     - 100% (787 of 787)
     - 100% (267 of 267)
     - not judged, no emitted Verilog

The only gap that the tool reported was the scan-mode arm of the reset synchronizer:

.. code-block:: text

   branches  99.625 % (at least 90), 266 of 267 covered; not rtl/rfs_reset_sync.sv:22 (cond_then)
   rtl/rfs_reset_sync.sv:22  rfs_reset_sync  cond_then  assign rst_n_out = scan_mode ? rst_n_in : stage2;

The bench tied ``scan_mode`` to 0. The ``release_skew`` run now ends with releases in which ``scan_mode`` is 1 and ``scan_en`` stays 0. Because ``scan_mode`` bypasses both two-stage synchronizers, each domain must leave reset two of its own edges sooner. The run measures the first ``mret_credit`` after a core release and the wait states of an ``AGE_CAP`` read offered in the first APB cycle after an APB release, in both settings, and requires a difference of exactly two:

.. code-block:: text

   first mret_credit 11 core cycles after the release with scan_mode 0, 9 with scan_mode 1
   AGE_CAP read after the APB release: 4 wait states with scan_mode 0, 2 with scan_mode 1

Traffic runs after each of these releases and after a release of both domains together in scan mode, and ``scan_mode`` returns to 0 inside a reset of both domains. The scoreboard takes the release edge as the first active edge when ``scan_mode`` is 1. ``scan_mode`` changes only while the domain whose synchronizer it switches is in reset, or while the other domain's synchronizer has settled, so no reset glitches. In a scratch copy of the RTL with ``rst_n_out = stage2``, the run failed with ``scan_mode 1 moved the first mret_credit after a core release by 0 cycles, not 2`` and the matching APB message.

Toggles on the RTL
------------------

Full line and branch coverage leaves bits that no run drives to both levels, and a fault on such a bit passes the bench. The bench was therefore also built with ``verilator --coverage-toggle`` (the tool's own build command with toggle in place of line coverage) and run with the twelve top-level runs. A bit counts when it rises and falls in any instance of its module. This is an own measurement that sign-off does not judge. Before the changes below, 14,421 of 15,158 named RTL bits (95.1%) toggled, and after them 14,585 (96.2%).

The gaps that a test can reach were closed. Each new check was seen to fail on a scratch copy of the RTL with the fault in the table.

.. list-table::
   :header-rows: 1

   * - Bits never toggled
     - Cause
     - Test added
     - Fault in a scratch copy, and the result
   * - bits 29 to 31 of the low word of every return and output beat (``mret_data``, ROB low halves, gather, ``pix_data``)
     - the memory model's beat pattern put a zero-padded key there
     - the pattern repeats the key's lowest three bits in those bits (``beat_data`` in ``rfs_tb_pkg.sv``)
     - ``pix_data[30]`` forced to 0: every run passed with the old pattern and every run fails with the new one
   * - ``credit_count[5]`` in ``rfs_retire``
     - no run granted more than 16 output credits
     - ``release_skew`` grants 32 after a core reset, returns none, and expects exactly 8 bursts
     - bit 5 ignored in the credit test: ``32 output credits and none returned let 0 bursts out, not 8``
   * - ``item_id`` bits 11, 13, 14 and 15 on their way to ``STAT_ITEM``
     - item identifiers stayed below 2,048
     - ``config`` gives the last item the complement of the previous last identifier, so two exact snapshots see every bit at both levels
     - bit 15 of the last identifier forced to 0: ``read of 0x024 gave 0x00007fe8, expected 0x0000ffe8``
   * - single bits of ``BASE[n]`` that the random pattern left at 1
     - each base was written all ones and then restored, never cleared
     - ``config`` writes 0 to every base and reads it back between the two
     - bit 10 of every base read as 1: ``read of 0x104 gave 0x00000400, expected 0x00000000`` from the new read-back, and from the reset-value read-back at the start of the run as well

These bits stay untoggled:

.. list-table::
   :header-rows: 1

   * - Bits
     - Module
     - Reason
   * - upper bits of the four statistics counters and their snapshots, from bit 10, 11, 13 or 14 upward
     - ``rfs_cfg_cdc``, ``rfs_apb_regs``
     - The counters are 32 bits and a run counts at most about 20,000 events. Reaching bit 31 takes 2^31 events.
   * - bits 11, 13, 14 and 15 of ``item_id``, and several of bits 7 to 15 in its counter and snapshot copies
     - ``rfs_footprint``, ``rfs_cfg_cdc``, ``rfs_apb_regs``, ``rfs_top``
     - The ``config`` run now drives every bit to 1 and checks it at both levels in ``STAT_ITEM``, but no item follows the complemented one, so the bits rise without falling and still count as untoggled.
   * - bits 27 and 28 of the low word in the reorder buffers, channel registers and gather
     - ``rfs_rob``, ``rfs_slice``, ``rfs_gather``, ``rfs_top``
     - They carry row bits 14 and 15 of the pattern key, which only runs with bases above 0x4000 set. They toggle at ``mret_data`` and ``pix_data`` but not on both edges in any one slice's read path. Not analysed further.
   * - a few bits of the captured picture size and its chroma halves (``capture_width``, ``capture_height``, ``span_*``, ``chroma_*``)
     - ``rfs_footprint``
     - The runs set these bits with their last picture size and do not clear them again within the run. Not analysed further.
   * - bit 0 of the picture width and height, in every copy
     - ``rfs_apb_regs``, ``rfs_cfg_cdc``, ``rfs_footprint``, ``rfs_top``
     - Both sizes are even, and a write with an odd field is refused, so the bit is 0.
   * - bit 8 of the row offset (``offset``, ``mapped_offset``)
     - ``rfs_addr_map``
     - The offset is (ty >> 5) x stride + (tx >> 6), at most 31 x 8 + 7 = 255 for the largest picture (4094 by 4094), so bit 8 is never set.
   * - bit 5 of each window credit count
     - ``rfs_dispatch``
     - The count holds at most ``WINDOW_DEPTH``, 26.
   * - bit 0 of the round-robin masks of slices after the last winner (``above_last``, ``eligible_above``, ``after_last``, ``candidate_after``)
     - ``rfs_dispatch``, ``rfs_req_arb``
     - No slice lies below slice 0, so the bit is constant 0.
   * - ``scan_en``, ``scan_in``, ``scan_out`` and the clock gates' test enable
     - every module with a register bank, ``rfs_slice``, ``rfs_top``
     - The bench holds ``scan_en`` at 0, because it forces every clock gate open and in the stitched netlist shifts the chains. The RTL ties ``scan_out`` low, since the chains exist only after stitching.

Runtime and mutants
-------------------

The runs still pass on both levels (``--only lock,design,bench,coverage``). The top-level bench takes 8.9 s of simulation (``rtl_simulation_s``), against 8.1 s before. The mutant check on the top was run before and after with the same draw and gave the same score, 28 of 30 over all modules and 17 of 20 in control logic, with the survivors listed in mutants.rst. The mutant check of the slice and gate-level simulation were not run after these changes.

In CI
-----

The bench step of ``make ci`` runs ``signoff run --only lock,design,bench,coverage,mutants`` on both levels, so every landing is held to the same line and branch figures as sign-off. In a fresh clone at commit 852de89 (``.ci/run``, empty HOME) both levels reached 100% of lines and branches, 216 lines and 55 branches in the slice and 798 lines and 267 branches in the top. Coverage runs beside the bench and the mutants, and its runs took 157 s (slice) and 188 s (top), against 211 s and 229 s for the bench and 320 s and 553 s for the mutants, so the step's length is still set by the top's mutants. The benches of both levels now run side by side beside the flow's steps, and at a62fd27 the top's bench step ended after 895 s and the slice's after 739 s, within a CI run of 896 s on eight cores (README).
