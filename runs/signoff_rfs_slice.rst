Sign-off of the slice
=====================

``signoff run signoff/rfs_slice.toml -j 5 --record`` ran every check on the routed slice S12 (commit aeffb57 with the working tree of 41c64d6, RTL of 12a4d6a), in the modes ``func`` and ``shift`` at the slow, typical and fast corners. The verdict is FAIL, with 26 checks passed and two failed. Both misses stand in signoff/pending.

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.33353 ns (at least 0), disp_burst_q[24]$_DFF_P_/Q to
              u_window/g_low[0].g_high[12].same_row$_DFFE_PP_/D; 15 of 5805 endpoints miss, by 2.928 ns in all
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rob/u_bank1_lo/u_macro/B_DOUT[24] 64.35 fF (at most 64)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  antenna, routing, placement, grid, ir, power, macros, parasitics, corners, clocks, sdc, constrained,
         exceptions, crossings, structure, equiv, rtl, gatesim, bench, coverage, mutants, size, design, lock
   SIGNOFF FAIL rfs_slice (not signed off): 26 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - -0.334 / +1.480 / +2.234 ns
   * - Hold slack, func, slow / typical / fast
     - +0.272 / +0.138 / +0.034 ns
   * - Clock latency (mean), skew of the port registers, clock slew at typical
     - 1.790 ns, 0.223 ns, 112.6 ps
   * - Static IR drop, VDD and VSS
     - 0.126% and 0.082% (limit 2%)
   * - Power on the workload at typical
     - 14.94 mW, of which the clock 8.39 mW
   * - Standard cells placed, cell area
     - 17,600, 346,353 um2
   * - Utilization as the specification defines it (cells over the core less the SRAMs)
     - 46.1% (the tool's own figure, 70.1%, counts the SRAMs as cells)
   * - Coverage, mutants
     - lines and branches 100%, mutants 30 of 30 and 19 of 20
   * - DRC, LVS
     - no marker of the main rules (density not checked), clean

The setup miss lies in the window's same-row update, where a dispatched burst's row is compared with every entry. The flow's own extraction with the nominal rules gives +0.21 ns after the repair stage, and sign-off's slow corner takes 1.12 times that capacitance. The repair stage repairs on scaled parasitics and then routes the design again, and the new route lost 0.23 ns against the repair's own figure (-0.10 ns before the repair). A run with corner-scaled layer estimates from placement onwards and 0.3 ns of repair margin is recorded in runs/slice_margin_trial.rst.

The SRAM output pin ``B_DOUT[24]`` is over its own 64 fF limit by 0.35 fF after the new route. Its read register sits at the pins, and the net's extra length comes from the route around the pin row.

Not run at this level: flat timing across the hierarchy, which needs the top (runs/flat_timing.rst), and density fill, which the kit's density rules would ask for at the chip level.
