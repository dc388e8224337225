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
