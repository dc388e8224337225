Sign-off of the slice
=====================

S18 from a clean checkout
-------------------------

S18 is the slice of ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit d562025 with an empty build folder: S17 with the long-net drivers sized between the repair stage's design repair and its timing repair, and the SRAM pins' outside wire held to 85% of the antenna ratio. While that run built the top, the slice's sign-off was run on the same build as ``signoff run signoff/rfs_slice.toml -j 3`` in the clone:

.. code-block:: text

   FAIL  record       12 of 16 items passed (figures compared with S15's record; the RTL changed)
   PASS  slack        setup +0.389 ns (u_window/entry_urgent[22] to winner_row[5]), hold +0.048 ns
   PASS  electrical   worst slew u_rob/u_bank0_lo/u_macro/A_DIN[28] 0.572 ns (at most 0.595)
   PASS  clocks       clock slew 143.4 ps, port skew 0.167 ns, insertion 1.641 ns at slow
   PASS  goals        die_area_um2 1,307,332 (at most 1,321,000)
   PASS  mutants      29 of 30 and 19 of 20, survivors 12 and 98
   PASS  drc, lvs, antenna, ir (0.174%), routing, equiv, rtl, gatesim, power (15.54 mW), coverage (100%, 100%), bench (1000)

Every check of the design passed. The record compares the run's figures with S15's (synthesis cells 15,456 against 13,793, setup +0.389 against +0.659 ns, wire length 1.55 against 1.33 m), which the arbiter's change moved, so the figures were recorded with ``--record`` and committed before the clean run's own sign-off step. ``make check-final`` on S18's database gives 55.0% utilization (356,644 um2 of cells, 18,835 cells) and a band density of 63.1%. The strict antenna deck finds no violation on S18's GDS (``make antenna-rfs_slice``: 0 report items). Survivor 98 is the one explained in runs/mutants.rst. Survivor 12 is bit 2 of the window's oldest-entry sequence number.

S16 and S17 with the oldest-work arbiter
----------------------------------------

S16 is the slice at commit e8b07a3: the oldest-work arbiter's 21 outputs, ``oldest_*`` on the west side, the column gap held sparse during global placement, the SRAM pins' antenna model and long-net drivers sized up in the repair stage (runs/slice_outline.rst). Its sign-off ran as ``signoff run signoff/rfs_slice.toml -j 4`` on the build in place:

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
         slew/func/slow_1p08V_125C: 1 pins over; worst u_rob/u_bank1_lo/u_macro/A_DIN[13] 0.6689 ns (at most 0.5952)
         pending/capacitance*: nothing fails under the pending row rfs_slice:electrical:capacitance*: remove the row
   FAIL  record       (figures compared with S15's record; the RTL changed)
   PASS  slack        setup +0.254 ns (u_window/entry_urgent[11] to winner_seq[3]), hold +0.050 ns
   PASS  clocks       clock slew 144.9 ps, port skew 0.166 ns
   PASS  mutants      96.7% and 95%
   PASS  drc, lvs, antenna, ir (0.172%), routing, equiv, rtl, gatesim, coverage (100%, 100%), bench (1000)

Both capacitance misses of S15 are gone. The slew miss is at an SRAM input, driven by an ``sg13g2_buf_1`` that the repair stage's own design repair had added on a 475 um net, after the stage's sizing had run. Setup fell from +0.659 to +0.254 ns, on the one-cycle pick into the new ``winner_seq`` bits of the descriptor. Sign-off's cell area is 356,513 um2, 54.9% of the core less the SRAMs.

S17 (commit 66744a1) sized the drivers after the repair stage's design and timing repairs, and for nets to an SRAM from 150 um (101 drivers). Its sign-off passed electrical and every other check run, but missed hold at the fast corner:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         hold/func/fast_1p32V_m40C: -0.00953 ns, ret_data_q[32]$_DFF_P_/Q to u_rob/u_bank0_hi/u_macro/A_DIN[0]; 2 of 5867 endpoints miss

The sizing came after the hold repair and made two return-data paths into an SRAM faster. It now runs between the design repair and the timing repair (commit d562025). S17's sign-off was stopped after 22 checks (drc, ir, gatesim and mutants not run), and the strict antenna check of its GDS found one ratio of 222.6 and one of 214.7 at bank 1's pins (runs/antenna.rst).

S15 on the locked outline
-------------------------

S15 is the slice of a ``make signoff`` run from a clean checkout at commit 377958b (1,612 x 811 um, edge banks, the repair stage resizing 14 long-net input buffers and buffering one far clock sink). Its sign-off ran as ``signoff run signoff/rfs_slice.toml -j 6 --out build/signoff/rfs_slice.early`` in that checkout while the top was being built. Every check passed but two:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         capacitance/func/slow_1p08V_125C 2 pins over; worst req_data[7]$_DFF_P_/Q 365.9 fF (at most 300), place4134/X 331.6 fF
   FAIL  record       10 of 16 items passed (figures compared with S13's record; the outline changed)
   PASS  clocks       10 of 10 items passed    clock slew 101.0 ps, port skew 0.196 ns
   PASS  slack        42 of 42 items passed    setup +0.659 ns, hold +0.020 ns
   PASS  goals        1 of 1 items passed      die_area_um2 1,307,332 (at most 1,321,000)
   PASS  drc, lvs, antenna, ir, routing, equiv, rtl, gatesim, coverage (100%, 100%), mutants (100%, 95%)

S14 had failed clock slew (220 ps) and capacitance at the input buffer of ``disp_data[29]`` (345.7 fF). Both are mended in S15. The output register ``req_data[7]``, which global placement put far from its pin in the column gap, now drives 365.9 fF through its own Q, and a placement repair buffer drives 331.6 fF. The repair stage now gives the stronger scan flip-flop to port output registers whose net to the output buffer reaches more than 400 um (16 registers on S15, commit 0efa0a3). This was not run, and the repair buffer is not covered by it. The bench's workload figure is 995 (the throughput goal belongs to the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - S13
     - S14
     - S15
   * - die
     - 1,620 x 870 um
     - 1,612 x 811 um
     - 1,612 x 811 um
   * - cell area, sign-off
     - 348,263 um2
     - 340,733 um2
     - 340,853 um2
   * - setup, hold
     - +0.233, +0.061 ns
     - +0.612, +0.002 ns
     - +0.659, +0.020 ns
   * - clock slew, typical
     - not recorded
     - 220.1 ps
     - 101.0 ps
   * - worst capacitance over 300 fF
     - none
     - 345.7 fF
     - 365.9 fF
   * - power
     - 14.99 mW
     - 15.31 mW
     - 15.34 mW

``signoff run signoff/rfs_slice.toml -j 6 --record`` ran every check on the routed slice S13 (``make rfs_slice-final`` at commit 010e047, RTL of 12a4d6a), in the modes ``func`` and ``shift`` at the slow, typical and fast corners. The verdict is SIGNOFF PASS.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfs_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S12 (FAIL)
     - S13 (PASS)
   * - Setup slack, func, slow / typical / fast
     - -0.334 / +1.480 / +2.234 ns
     - +0.233 / +1.807 / +2.425 ns
   * - Hold slack, func, slow / typical / fast
     - +0.272 / +0.138 / +0.034 ns
     - +0.262 / +0.128 / +0.061 ns
   * - Worst capacitance
     - ``B_DOUT[24]`` 64.35 fF against 64
     - within every limit
   * - Clock latency (mean), skew of the port registers, clock slew at typical
     - 1.790 ns, 0.223 ns, 112.6 ps
     - 1.786 ns, 0.229 ns, 118.0 ps
   * - Static IR drop, VDD and VSS (limit 2%)
     - 0.126% and 0.082%
     - 0.127% and 0.082%
   * - Power on the workload at typical
     - 14.94 mW
     - 14.97 mW, of which the clock 8.39 mW
   * - Standard cells placed, cell area
     - 17,600, 346,353 um2
     - 17,683, 348,263 um2
   * - Coverage, mutants
     - lines and branches 100%, 30 of 30 and 19 of 20
     - the same

S12's setup miss lay in the window's same-row update, where a dispatched burst's row is compared with every entry, and its capacitance miss at an SRAM output pin. Both went when every repair from the tree on took the slow corner's capacitance as sign-off does, with 0.3 ns of setup margin (runs/slice_route.rst). S12 was signed off at commit 41c64d6 with the same command.

Utilization as the specification defines it (cells over the core less the SRAMs) is 46.2% by the floorplan check and 46.3% by sign-off's cell area, against 52%. The tool's own figure (70%) counts the SRAMs as cells. The band's final density is 66.4% against the 65% bound. Both stand open in signoff/pending as the project's own rows, and ``make check-final`` prints them as open.

Not judged here: flat timing across the hierarchy, which needs the top (runs/flat_timing.rst), the kit's density rules (density fill is left to the chip), and DRC inside the SRAM, which the deck takes as a black box.
