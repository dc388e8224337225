Sign-off of the slice
=====================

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
