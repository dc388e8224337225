Placement of both levels and the window depth
=============================================

Both levels were placed at 115 MHz with scan flip-flops, clock gates, 5% OCV and 0.26 ns uncertainty from the first run. The figures come from ``build/flow/records/runs.txt`` of each run, and the short excerpts in excerpts/ are from the kept runs S7 and T9 at commit 4c6d517.

Window depth
------------

The plan sets ``WINDOW_DEPTH`` (24 to 48) on the placed slice, ties and buffer trees included, to bring it nearest the planned 16,000 cells. The first slice placement at 32 entries gave 20,490 cells, of which the window alone was 14,121 against an estimate of 9,500. A copy of the RTL at 24 entries placed at 14,800.

=====  ==========  =============
Depth  Synthesis   Placement
=====  ==========  =============
24     9,780       14,800
26     13,797      15,936 to 16,088
32     13,334 (1)  20,490
=====  ==========  =============

(1) The synthesis figures come from different runs: 32 entries from the unit's own Yosys run, 26 from the flow's hierarchical synthesis, which keeps more buffers.

26 entries is nearest 16,000 (27 would add about 600), so ``WINDOW_DEPTH`` is 26 from commit 12a4d6a. The bench's throughput and latency did not change (999 and 8).

With the oldest-work arbiter the placed slice grew from 15,753 cells (S15) to 17,241, so the depth was placed again on the new RTL at 24 and 25 entries, on the floorplan of S15 with the new pins in the column gap, in scratch copies of the checkout (``make check-floorplan``, cells counted as the specification defines them).

=====  =============  ===========  ==========================================
Depth  Placed cells   Utilization  Workload, lowest of seeds 1 to 9
=====  =============  ===========  ==========================================
24     15,848         43.4%        999 (seeds 2 and 4), ``+test=rowhit`` fails
25     17,229         45.9%        not run
26     17,241         47.0%        1000
=====  =============  ===========  ==========================================

24 entries is nearest 16,000, but it gives 999 at two seeds and fails the refilled-entry check of ``+test=rowhit``, so ``WINDOW_DEPTH`` stays at 26. The step of 1,400 cells between 24 and 25 entries, against about 700 an entry under round robin, was not traced.

Slice outline
-------------

At 26 entries the old outline of 1620 x 870 um gave 38.9% utilization (S5), against the specification's 52%. The SRAM columns and gaps fix the width, so the core height was derived from the placed cell area: 193 rows of 3.78 um, a die of 1620 x 752 um and a northern band 157 um tall. The kept run S7 gives 52.3% and these region densities, all within the 65% bound:

.. code-block:: text

   utilization 52.3% (cells 295243 um2, core 1167147 um2, macros 602601 um2, 16088 cells, 4 macros)
   region northern band     57.0% of   248659 um2 (10, 583) to (1610, 741)
   region sram channel      50.0% of   201113 um2 (10, 231) to (1610, 363)
   region column gap        52.0% of    60040 um2 (756, 11) to (864, 583)

The band can no longer hold the window at 65%, so about a third of the window is placed below bank 1. Its nets cross the SRAM rows only through the column gap and the sides, since the SRAMs block Metal1 to Metal4. Crossing nets rose from 124 to 325, and global routing overflows by 3,381, 93% of it over bank 1 and in the channel. Placement densities from 0.54 to 0.65 gave 3,381 to 7,939, and routability-driven placement 10,905. A window region and a partial blockage on the channel both failed to legalize. This is the open problem of the slice: detailed routing must not start with this overflow, and the next floorplan change has to trade band height, gap width and the 65% bound against each other.

Top outline and east column
---------------------------

The top die follows from the slice: 4080 x 1788 um with a 261 um channel, a west column of 350 um and an east column of 469 um. The slices' timing views first carried 4.58 ns of clock delay from an unbuffered clock net inside the placed view (T1, WNS -3.51 ns), so the views are taken from the slice's clock-tree database (T2 onwards). Without a region the retire controller and gather sat in the channel (T6). A region between the two retire SRAMs failed with GPL-0301, because the placer counts every blockage on the die against the region. A region over the whole east column, deleted after global placement, kept them there (T9): 373 of 404 retire cells and 1,115 of 1,348 gather cells lie east of x = 3600 um, at WNS +0.18 ns and no overflow.

Not run
-------

Clock trees of the top, routing of either level, hold repair, and every sign-off check after placement. Hold at placement is -0.34 ns in the slice (SRAM data inputs) and -0.48 ns in the top (arbiter queue registers behind the slices' request outputs), with ideal clocks and before repair.
