Clock tree and routing of the top
=================================

The top was re-floorplanned on the routed slice's outline (4,080 x 2,022 um, channel 262 um) and taken to GDS with the slice's views from its final database, one corner a session. Four runs decided the settings.

T10: scan enable against the APB domain
---------------------------------------

The first tree stopped in repair with 806 endpoints failing setup by up to 3.56 ns, all at the scan-enable pins of chain 8's APB flip-flops:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_apb_regs/counter_hits[4]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by apb_pclk)
     5.49 ^ u_addr_map/skid[0]$_DFF_PN0_/CLK      (the reference register of the core clock's mean arrival)
     4.35    9.84 ^ input external delay
     ...    13.47 ^ u_apb_regs/counter_hits[4]$_DFF_PN0_/SCE
     8.69   max_delay                                (the bound of the core-to-APB crossing)
    -4.93   slack (VIOLATED)

In the flow's mode ``scan_en`` is left free, so that shift paths get hold repair, and its input delay is referenced to the core clock's mean arrival. The crossing's ``set_max_delay -ignore_clock_latency`` ignores the launch clock's latency but not that reference, so the path was charged the core tree's latency as data delay. Both sign-off modes hold ``scan_en`` constant, so the flow's SDC now cuts ``scan_en`` from the APB clock, with that reason.

With that change T10 routed with no overflow and no router violation, and the repair stage added 212 hold buffers. Its sign-off with ``--only slack,electrical,antenna,structure,crossings,clocks,parasitics,routing`` (build/signoff/rfs_top.t10) passed slack, antenna, routing and parasitics, and failed these:

.. code-block:: text

   fail unread_input: 10 unread inputs: apb_paddr[0], apb_paddr[1], mv_data[0], mv_data[18], mv_data[19] and 5 more
   fail unlisted/func: 795 crossings with no [[crossing]] entry
   fail slew/func/slow_1p08V_125C: 12 pins over; worst antenna_slice_1230/A 3.08 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 19 pins over; worst wire9544/X 480.6 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: worst clkbuf_0_u_gather/g_channel[2].u_channel_gate.gated_clk/X 16 (at most 8)
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.72583 ns (at most 0.5), u_gather/pix_data[36]$_DFF_P_/CLK at 4.362, mean 5.087
   fail slew/func/typ_1p20V_25C: 195.06 ps (at most 150), u_dispatch/disp_valid[0]$_DFF_PN0_/CLK; 2 of 4594 pins over

The unread inputs are the byte offset of ``apb_paddr`` and the four fraction bits of each motion vector, which the footprint does not use. They are listed under ``[[allow]]`` with that reason, and interface.rst now states it for the vector. The crossings are the configuration and status handshakes and the two reset synchronizers, listed under ``[[crossing]]``. The worst slew and capacitance lie on the return bus, which a single ``sg13g2_buf_1`` drove 1.45 mm from the west column to slices 2 and 3 with an antenna diode at each slice pin. The top now repairs with the slice's 20% capacitance and slew margins. The gather's output registers, the only port registers on their gated branch, are clocked 0.73 ns ahead of the port registers' mean, so four buffers now delay that branch at its root after the tree (flow/rfs_top/post_cts.tcl, about 0.5 ns at the slow corner).

T11 and T12: legalization after the tree
----------------------------------------

With the new settings the tree step stopped in legalization:

.. code-block:: text

   [INFO DPL-0035]  clkbuf_leaf_17_core_clk
   [INFO DPL-0035]  u_apb_regs/u_cfg_cdc/delaybuf_132_core_clk ... delaybuf_147_core_clk
   [ERROR DPL-0036] Detailed placement failed.

The tree builder balances the core-domain flip-flops of the APB region against the slices' insertion delay (1.60 to 2.02 ns at the slow corner in the slice's Liberty view) with a chain of 17 delay buffers, and placed the chain along the die's north edge over ``u_slice1``, about 500 um from a free row. That is beyond the legalizer's default reach. The same failure came back with the margins taken out again (T12), so it does not follow from them. ``-obstruction_aware`` is obsolete in this version of the tree builder. The tree step of the top now lets legalization move a cell up to 1,200 um across and 400 um up or down (flow/rfs_top/pre_cts.tcl), and the margins are back (T13).

T13 and T14
-----------

T13 (commit ab322da, on the slices of S12) passed the tree step, routed with no overflow and no router violation, and its full sign-off (build/signoff/rfs_top) passed 24 checks, DRC, LVS, antenna, slack and the bench on the netlists among them. It failed four:

.. code-block:: text

   FAIL  electrical   capacitance: 5 pins over; worst wire9962/X 376.3 fF (at most 300)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.64062 ns (at most 0.5), u_gather/gather_data[41]$_DFF_P_/CLK; 2 of 348 port registers over
                      slew/func/typ_1p20V_25C: 216.55 ps (at most 150), u_apb_regs/u_cfg_cdc/hit_events[3]$_DFF_PN0_/CLK; 2 of 4594 pins over
   FAIL  equiv, rtl   macros: 8 of 960 macro inputs differ: u_slice3/scan_in[0], u_slice3/scan_in[2], ...

The gather's select branch is now delayed at its root as its output branch is. The eight macro inputs are the slices' scan inputs, which the stitched chains drive from the top's flip-flops. ``[[inserted]]`` takes only the top's own ports, so they stand as ``tool:`` rows in signoff/pending and the scan flush checks those links.

T14 is the top at commit de086d9 on the slices of S13 (the same views that ``make rfs_slice-views`` writes), run through the flow as a variant of its own with 8 threads while S13 was built in place. It placed 17,718 cells at -0.24 ns with ideal clocks, routed with no overflow and no router violation, and the repair stage added 98 hold buffers. Its sign-off is in runs/signoff_rfs_top.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree step
     - Overflow
     - Router violations
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
   * - T10
     - passed after the SDC change
     - 0
     - 0
     - passed
     - passed
   * - T11, T12
     - DPL-0036
     - not run
     - not run
     - not run
     - not run
   * - T13
     - passed
     - 0
     - 0
     - +0.374
     - +0.027
   * - T14
     - passed
     - 0
     - 0
     - met
     - -0.037
