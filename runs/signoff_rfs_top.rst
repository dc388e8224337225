Sign-off of the top
===================

The top was signed off twice with every check, in the modes ``func`` and ``shift`` at the slow, typical and fast corners. T13 (commit ab322da, on the slices of S12) ran as ``signoff run signoff/rfs_top.toml -j 10 --record``. T14 (commit de086d9, on the slices of S13) was built as a flow variant of its own, so its run used a copy of the configuration whose ``[files]`` name that variant (build/t14_top.toml, ``-j 8``). Both are timed through the slice's Liberty views, and the slice's own paths under the top's tree are timed flat by ``make flat-timing`` (runs/flat_timing.rst).

.. code-block:: text

   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.03665 ns (at least 0), u_slice3/req_data[42] to u_req_arb/entry[658]$_DFF_P_/D; 6 of 9238 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.81871 ns (at most 0.5), u_ret_route/ret_data[49]$_DFF_P_/CLK at 4.228, mean 5.047; 73 of 348 port registers over
         fail slew/func/typ_1p20V_25C: 165.53 ps (at most 150), u_apb_regs/u_cfg_cdc/snapshot_acknowledge_core$_DFFE_PN0P_/CLK; 2 of 4594 pins over
   OPEN  equiv, rtl   macros: 8 of 960 macro inputs differ: u_slice3/scan_in[0], u_slice3/scan_in[2], ...
   ERROR lvs          inside/rfs_slice: nothing shows that this macro is clean
   PASS  electrical, antenna, routing, placement, grid, ir, power, macros, parasitics, corners, sdc, constrained,
         exceptions, crossings, structure, bench, gatesim, coverage, mutants, size, design, lock

T14's ``drc`` had run for more than 60 minutes when this record was written and had not ended, so T14 has no verdict here. T13's DRC on the same outline and SRAM placement was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - T14
   * - Setup slack, func, slow
     - +0.374 ns
     - met: every setup item passed
   * - Hold slack, func, fast
     - +0.027 ns
     - -0.037 ns, 6 of 9,238 endpoints
   * - Port registers' clock skew at slow (limit 0.5 ns)
     - 0.641 ns, 2 registers (the gather's select branch)
     - 0.819 ns, 73 registers (the return router's data registers)
   * - Clock slew at typical (limit 150 ps)
     - 216.6 ps, 2 pins
     - 165.5 ps, 2 pins
   * - Worst capacitance (limit 300 fF)
     - 376.3 fF, 5 pins
     - within every limit
   * - Static IR drop (limit 1%)
     - 0.189%
     - passed (figure not read)
   * - Power on the workload at typical, all four slices with their own
     - 80.3 mW
     - passed (figure not read)
   * - Standard cells of the top, cell area
     - 23,359, 538,195 um2
     - 21,357, 520,481 um2 (floorplan check)
   * - Coverage, mutants
     - 100% lines and branches, 28 of 30 and 17 of 20
     - the same
   * - DRC, LVS
     - clean
     - DRC not ended, LVS passed on the run again

The hold misses are the slices' request outputs into the arbiter's queue registers. The repair stage repaired hold on its own extraction and then routed the top again, and the new route left these six endpoints short, as the slice's S12 showed for setup. The same margin and corner scaling that closed the slice are the next step here. The port skew moved from the gather's branches, now delayed at their roots, to the return router's registers in the west column, so a fix per branch does not converge, and the next step is to balance the port registers' branches as a group after the tree. The slew at typical is at two pins of the core-clock flip-flops in ``u_apb_regs/u_cfg_cdc``, and their branch was not analysed further.

``equiv`` and ``rtl`` compare the slices' inputs as macro pins. The stitched chains drive eight of them (``scan_in[0]`` and ``scan_in[2]`` of each slice) from the top's last flip-flop of a chain segment, where the RTL joins them to the ``scan_in`` ports. ``[[inserted]]`` takes only the top's own ports (a run with ``u_slice*/scan_in*`` there stopped with "matches no port of the final netlist"), so these stand as ``tool:`` rows, and the scan flush of the final netlists checks the links.

T14's first ``lvs`` gave an error at ``inside/rfs_slice`` ("nothing shows that this macro is clean"), because the slice's own sign-off was being run again at that moment and its report was not yet written. ``--only lvs,levels`` after it had ended gave ``PASS lvs 11 of 11`` and ``PASS levels 1 of 1``.

Not run: the kit's density rules and its extra rules, DRC inside the SRAMs, and a top rebuilt in place by ``make rfs_top-final`` at this commit.
