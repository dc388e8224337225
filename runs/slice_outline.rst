Slice outline for routing
=========================

The placed slice S7 (1,620 x 752 um, 52.3% utilization) could not be routed. Its northern band was 157 um tall and held only 39% of the window, so the rest of the window was placed in the SRAM channel and its nets crossed the bank 1 row through the column gap and the sides. Global routing overflowed by 3,381, mostly in vertical Metal4 over bank 1 (runs/excerpts/rfs_slice_congestion.txt).

The window is 223,000 um2 of the slice's 293,000 um2 of cells at ``WINDOW_DEPTH`` 26, against the 9,500 cells of the estimate that set the band's height. At the 65% bound the band needs about 400,000 um2, which the plan's outline of 1,620 x 870 um gives (a band 275 um tall). The slice therefore returns to that outline (S8), with the same SRAM rows, channel, gap and sides. The window then lies in the band and the ROB tracking in the channel, as the plan places them.

.. code-block:: text

   cell area by unit and the part placed below the band (y < 583 um), um2
              S7 (752 um)          S8 (870 um)
   window     225,407  137,143     223,418    7,493
   rob_track   32,643    3,616      32,238   31,356
   rob         12,692   11,810      13,033   12,445
   slice top   24,502    1,575      23,879    1,858

   S8 region densities (scripts/check_floorplan.tcl on 3_place.odb)
   utilization 38.9% (cells 292568 um2, core 1354617 um2, macros 602601 um2, 15959 cells, 4 macros)
   region northern band     54.9% of   436128 um2 (10, 583) to (1610, 858)
   region sram channel      20.3% of   201113 um2 (10, 231) to (1610, 363)
   region column gap        29.8% of    60040 um2 (756, 11) to (864, 583)

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Utilization
     - Band density
     - Placed WNS
     - Global-route overflow
   * - S7
     - 1,620 x 752 um
     - 52.3%
     - 57.0%
     - +0.11 ns
     - 3,381
   * - S8
     - 1,620 x 870 um
     - 38.9%
     - 54.9%
     - +0.15 ns
     - 0

The price is the utilization target. The slice's cells are smaller than the estimate assumed (18.3 um2 a cell against about 24), so the plan's outline gives 38.9% at placement instead of 52%. The miss stands in signoff/pending, and the floorplan check prints it as open. The core that 52% would imply, and the final cell area that it rests on, are given in the README. A smaller core at 52% must either move part of the window out of the band, which is what overflowed, or give the band more of the height by narrowing the channel, which holds only 20% of its area in cells at S8. The second is the change to try when the outline is locked.

Slice on the locked die area
============================

The specification's die area for the slice is at most 1,321,000 um2, which S13 (1,620 x 870 um, 1,409,400 um2) misses. The outline was set to 1,612 x 811 um (1,307,332 um2): the SRAM columns and the 60 um sides and 100 um gap keep the width, and the height follows from the area with a row of margin. The core left after the SRAMs is 648,841 um2, so S13's final cell area (348,263 um2) would give 53.7%.

Four arrangements were judged at placement and global route from S13's synthesis, with 4 threads each and the present flow otherwise. Densities are from ``scripts/check_floorplan.tcl`` on ``3_place.odb``, and placed WNS is the flow's report after detailed placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Band density
     - Placed WNS
     - Global route
   * - S13
     - stacked banks, 130 um channel, 1,620 x 870 um
     - 55.6%
     - +0.15 ns (S8)
     - 0 overflow
   * - F1
     - stacked banks, 70 um channel
     - 52.3%
     - +0.10 ns
     - not converged, 4,947 at the 25th iteration, stopped
   * - F2
     - stacked banks, 70 um channel, 40 um sides
     - 52.0%
     - +0.26 ns
     - 2,889 overflow (1,848 on Metal4)
   * - F3
     - stacked banks, channel 70, 85 and 100 um, ROB region below bank 1
     - 58.8%, 62.5%, 66.5%
     - -0.65, -0.14, +0.03 ns
     - 4,401, not converged, 7,400
   * - FM
     - bank 0 on the south edge, bank 1 on the north edge, one band between them
     - 48.8%
     - +0.12 ns
     - 0 overflow

With stacked banks the band above bank 1 is 276 um tall at a 70 um channel, and global placement put the ROB tracking (32,000 um2) in the band and 48,000 um2 of the window below it. The nets that crossed bank 1 rose from 112 (S13) to 272. Bank 1 blocks Metal1 to Metal4, and Metal5 runs east to west, so every crossing net must pass through the sides or the column gap. Nearly all overflow lay over bank 1 at zero capacity:

.. code-block:: text

   F1 congestion-25.rpt: 4947 entries, 4424 of them "capacity:0", all at y = 300 to 520 um (bank 1)
   F3 at 70 um: u_rob_track in the band 2,812 um2, beside bank 1 17,182, below 12,532; 238 nets cross bank 1

A region that held the tracking below bank 1 during global placement kept the window in the band, but the tracking spread over the column gap and the channel, its own nets crossed bank 1 (105 of 238), and overflow was no better. Narrower sides (F2) moved the overflow onto Metal4 in the gaps.

FM puts the banks on the outer edges with their pins facing the band, so the window, the ROB and its tracking lie in one band of 343 um, and only the slice's port nets pass the north SRAM row, through the sides and the gap where the pins are now placed (returns in the west side, dispatch, requests, clock, configuration and scan in the column gap, the retire port in the east side). At global route its setup repair started from -1.109 ns against S13's -1.424 ns.

.. code-block:: text

   FM 3_place.odb: utilization 44.6% (cells 289620 um2, core 1251442 um2, macros 602601 um2, 15753 cells)
   region band              48.8% of   526409 um2 (10, 231) to (1602, 575)
   region column gap        55.3% of    74907 um2 (756, 11) to (856, 798)
   FM 5_1_grt.log: Total 518078 182427 35.21% 0 / 0 / 0

The trials ran in scratch copies of the checkout. F1 to F3 were stopped in global routing, and FM after its first global route and setup repair, since the same stages then ran in the slice's own build.

Oldest-work arbiter on the edge-bank floorplan (S16)
====================================================

The oldest-work arbiter adds 21 slice outputs (``req_data`` from 44 to 54 bits, ``oldest_valid``, ``oldest_seq``) and the window's oldest-entry select. The floorplan of S15 was kept, and each change was judged at global route, 4 threads, in the slice's own build or in scratch copies of the checkout. Densities are from ``make check-floorplan`` on ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells, utilization
     - Band, column gap
     - Global route overflow
   * - depth 26, new pins in the column gap
     - 17,241, 47.0%
     - 51.7%, 56.3%
     - 1,443 after 30 extra iterations
   * - depth 24, new pins in the column gap
     - 15,848, 43.4%
     - 47.4%, 55.1%
     - 1,970
   * - depth 24, ``oldest_*`` on the west side
     - about 15,850
     - not measured
     - 0 after 14 extra iterations
   * - depth 26, ``oldest_*`` on the west side
     - about 17,240
     - not measured
     - 167
   * - depth 26, ``oldest_*`` on the west side, partial blockages in the column gap during global placement (S16)
     - 17,203, 46.9%
     - 54.3%, 38.3%
     - 0 after 14 extra iterations

With the new pins in the column gap the overflow lay at that gap from the band's top edge to the pins, and along the north edge over bank 1, where nets to the gap's pins ran east and west on Metal5. The column gap held 144 pins and, beside bank 1, 12,900 um2 of cells, 340 of them the window's. With ``oldest_*`` moved to the west side, next to the returns and nearest the arbiter in the top, the overflow at depth 26 fell to 167, all at the column gap at the two banks' pin edges (x = 700 to 900 um, y = 150 to 250 and 550 to 600 um). The global placer had filled the gap beside bank 0, which holds no pins, with 560 of the window's cells (10,700 um2).

S16 therefore holds the column gap sparse while the global placer runs: a partial blockage at 20% beside bank 0 and at 50% beside bank 1, which keeps room for the port registers of the gap's 133 pins. The detailed placer treats every blockage as hard, so ``flow/rfs_slice/global_place.tcl`` deletes them before legalization. The cells in the gap fell to 6,600 um2 beside bank 1 and 2,000 um2 beside bank 0, the band rose from 51.7% to 54.3% (the bound is 65%), and global routing converged with no overflow.
