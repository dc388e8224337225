Density of the unfilled block
=============================

The block is delivered without density fill, and the fill policy that follows from it is in integration.rst (Fill). This record holds the kit's density figures of the final GDS of release 1.0, S18 and T25 at commit c042338, from which the policy takes the fill that the chip must add.

Run
---

``make density`` runs the kit's density deck (``density.drc``, through the kit's ``run_drc.py --density_only``) on ``6_final.gds`` of each level in turn, with four threads, into ``build/density/LEVEL/``. ``scripts/density.py`` reads the deck's log and marker file and writes ``summary.txt``. The deck exits with 1 on any marker, so the script judges a run by its report. It fails when the GDS is missing, when the deck exits otherwise, or when its log, its marker file, the area or a layer's figure is missing. Markers do not fail it, because the block is unfilled. ``make density-fault`` runs it on a missing GDS and on a top cell that the layout does not hold, and both fail.

The release build's GDS files were read in place, with ``DENSITY_OUT`` in a scratch folder. The deck took 3 minutes on the slice and 29 minutes on the top, in KLayout 0.30.8 on about one core, and the target ended with ``density: PASS, both reports written``.

.. code-block:: text

   rfs_slice density, kit deck density.drc on build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.gds
   area 1307332 um2 (layout extent, no prBoundary or seal ring)
   layer       density  global rule            result   windows
   Activ        35.70%  35.00 to 55.00%        within   25 to 65% per 800 um: none outside
   GatPoly      19.86%  min 15.00%             within   no window rule
   Metal1       30.96%  35.00 to 60.00%        below    25 to 75% per 800 um: none outside
   Metal2       23.73%  35.00 to 60.00%        below    25 to 75% per 800 um: 8 below, lowest 24.05%
   Metal3       28.73%  35.00 to 60.00%        below    25 to 75% per 800 um: none outside
   Metal4       27.50%  35.00 to 60.00%        below    25 to 75% per 800 um: none outside
   Metal5       11.34%  35.00 to 60.00%        below    25 to 75% per 800 um: 8 below, lowest 10.28%
   TopMetal1     5.81%  25.00 to 70.00%        below    no window rule
   TopMetal2     0.00%  25.00 to 70.00%        below    no window rule
   LBE           0.00%  max 20.00%             within   no window rule
   other markers: none

.. code-block:: text

   rfs_top density, kit deck density.drc on build/flow/results/ihp-sg13g2/rfs_top/base/6_final.gds
   area 8160800 um2 (layout extent, no prBoundary or seal ring)
   layer       density  global rule            result   windows
   Activ        33.53%  35.00 to 55.00%        below    25 to 65% per 800 um: none outside
   GatPoly      22.78%  min 15.00%             within   no window rule
   Metal1       26.35%  35.00 to 60.00%        below    25 to 75% per 800 um: 20 below, lowest 21.10%
   Metal2       17.42%  35.00 to 60.00%        below    25 to 75% per 800 um: 50 below, lowest 11.52%
   Metal3       21.73%  35.00 to 60.00%        below    25 to 75% per 800 um: 29 below, lowest 14.31%
   Metal4       19.52%  35.00 to 60.00%        below    25 to 75% per 800 um: 29 below, lowest 10.88%
   Metal5        9.00%  35.00 to 60.00%        below    25 to 75% per 800 um: 50 below, lowest 4.53%
   TopMetal1     5.70%  25.00 to 70.00%        below    no window rule
   TopMetal2    13.12%  25.00 to 70.00%        below    no window rule
   LBE           0.00%  max 20.00%             within   no window rule
   other markers: none

The deck's windows step by 400 um and add a row and a column along the north and east edges, so the slice has 8 windows and the top 50, and a window counts once in each rule that it breaks. No slit marker (``Slt.i``) was written at either level.

Results
-------

.. list-table:: Density against the kit's global rules (S18, T25)
   :header-rows: 1

   * - Layer
     - Rule (%)
     - ``rfs_slice`` (%)
     - ``rfs_top`` (%)
     - Lowest window, ``rfs_slice`` and ``rfs_top`` (%)
   * - Activ
     - 35 to 55, windows 25 to 65
     - 35.70
     - 33.53 (below)
     - none outside
   * - GatPoly
     - at least 15
     - 19.86
     - 22.78
     - no window rule
   * - Metal1
     - 35 to 60, windows 25 to 75
     - 30.96 (below)
     - 26.35 (below)
     - none outside, 21.10
   * - Metal2
     - 35 to 60, windows 25 to 75
     - 23.73 (below)
     - 17.42 (below)
     - 24.05, 11.52
   * - Metal3
     - 35 to 60, windows 25 to 75
     - 28.73 (below)
     - 21.73 (below)
     - none outside, 14.31
   * - Metal4
     - 35 to 60, windows 25 to 75
     - 27.50 (below)
     - 19.52 (below)
     - none outside, 10.88
   * - Metal5
     - 35 to 60, windows 25 to 75
     - 11.34 (below)
     - 9.00 (below)
     - 10.28, 4.53
   * - TopMetal1
     - 25 to 70
     - 5.81 (below)
     - 5.70 (below)
     - no window rule
   * - TopMetal2
     - 25 to 70
     - 0 (below)
     - 13.12 (below)
     - no window rule

Every metal layer is below its global minimum at both levels, and the top also lacks Activ. The rules can therefore be met only with the chip's fill, and they are not a step of ``make signoff``. The GDS holds no shape on any filler, no-fill or slit datatype. The row filler cells (28,093 in the slice, 150,444 in the top outside its slices) carry 6.75% Activ and 6.42% GatPoly of the slice's area, and 8.72% and 8.51% of the top's. The pin shapes on the pin datatype (2) all lie on drawn metal, so no metal is left out of the figures.

Keep-away
---------

A KLayout session on S18's GDS grew the drawn shapes of each metal layer by the largest spacing that the kit's OpenRCX rules give for that layer (2.16 um on Metal1, 2.52 um on Metal2 to Metal5 and 19.68 um on TopMetal1) and measured what area of the die was left. Fill there would leave the sign-off extraction exactly as it is.

.. list-table::
   :header-rows: 1

   * - Keep-away from
     - Die area left open on S18 (%)
   * - Metal1 alone
     - 4.59
   * - Metal2 alone
     - 7.97
   * - Metal3 alone
     - 7.59
   * - Metal4 alone
     - 13.30
   * - Metal5 alone
     - 46.46
   * - Metal1 to Metal5 and TopMetal1 together
     - 0.60

Metal2 lacks 11.27% of the slice's area against the global minimum and has 7.97% open, so the chip's fill cannot meet the rules outside the keep-away, and the policy requires the block to be extracted again with the chip's fill.

Not checked
-----------

No fill was placed in either level, so the fill's effect on the block's timing is not known, and the margins that integration.rst gives are the signed-off runs' own. The kit's fill generator was not run on the block. The top was not measured for open area. The figures of release 1.1 will be added when ``make density`` is run on its release build.
