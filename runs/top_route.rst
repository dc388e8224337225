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

T15 to T17: hold, port skew and clock slew
------------------------------------------

T14's three timing misses were each read from its sign-off reports and its final database, in sessions that loaded the slow corner alone with sign-off's slow SPEF and the project's SDC:

- Port skew. Measured against the mean arrival of all 3,808 core-clock registers (the SDC's ``at_mean_arrival``, which sign-off also uses), the return router's 72 port registers, all behind ``u_ret_route/u_return_gate``, were 0.82 ns early, the footprint's 120 behind ``u_footprint/u_capture_gate`` 0.30 ns early and the arbiter's 46 output registers 0.34 ns late. The same database after the tree step, with estimated wires, had the return router's branch only 0.28 ns early: the tree is balanced on estimates, and the extraction moves branches apart by up to half a nanosecond, which is why the gather's branch, balanced after the tree in T13, did not stay balanced. The repair stage of the top now measures each gated branch's port registers on the extraction and delays a branch that is more than 0.3 ns early by buffers at its gate's output, to within 0.1 ns (flow/rfs_top/port_clock.tcl). The port registers are the registers that capture from a data input or reach an output, scan inputs and outputs included, as sign-off counts them: the script's count on T16 was 348, sign-off's too.
- Clock slew at typical. The two pins (``u_apb_regs/u_cfg_cdc/snapshot_acknowledge_core`` and ``u_dispatch/disp_valid[0]``) hung straight on upper nets of the tree, 0.94 mm and 0.73 mm from the driving buffer, where the tree builder had left them. After the tree, each register more than 300 um from its clock net's driver now gets a buffer of its own beside it (flow/rfs_top/post_cts.tcl): 23 registers in T15, 29 in T17.
- Hold at fast. The six misses were the slices' request outputs straight into the arbiter's queue registers. The repair stage repaired hold with a 0.05 ns margin on its own extraction and then routed the top again, which left them 0.037 ns short. Its hold margin at the top is now 0.15 ns, which added 1,665 to 1,728 cells (most of them hold buffers) against 98 in T14.

.. code-block:: text

   T17 repair stage (build/flow/logs/ihp-sg13g2/rfs_top/base/5_3_fillcell.log)
   port clock: core_clk mean 5.060 ns at slow, 433 port registers
   port clock: u_footprint/u_capture_gate.u_gate             120 registers -0.288 ns
   port clock: u_gather/u_output_gate.u_gate                  64 registers -0.325 ns
   port clock: u_gather/u_output_gate.u_gate delayed by 2 buffers of 0.128 ns
   port clock: u_req_arb/u_output_gate.u_gate                 46 registers +0.015 ns
   port clock: u_ret_route/u_return_gate.u_gate               72 registers -0.458 ns
   port clock: u_ret_route/u_return_gate.u_gate delayed by 3 buffers of 0.131 ns
   port clock after: u_gather/u_output_gate.u_gate            64 registers -0.095 ns
   port clock after: u_ret_route/u_return_gate.u_gate         72 registers -0.077 ns
   eco: 1665 cells added

(433 counts the APB domain's port registers too; the means are over the core clock's.)

T15 (commit f1eb1c3, run as a flow variant of its own on a copy of S13's views, byte for byte the same as those that ``make`` writes) passed hold (+0.111 ns), port skew (0.449 ns) and clock slew (112.3 ps) at sign-off, DRC (34 minutes) and LVS included. It failed on the recorded cell area (555,190 um2 against T13's 538,200, from the hold buffers) and on capacitance: the repair stage had driven a 1.2 mm slice input net with an ``sg13g2_buf_1``, and after the new route the net held 381 fF at the slow corner against that cell's 0.3 pF limit. The repair stage estimates wires at the platform's 0.17 fF/um, and the route came out at about 0.31 fF/um. The top's dont-use list now holds ``sg13g2_buf_1``. T16, built in place with that list, still had two such buffers at 390 fF: the flow's fill step, which runs the repair stage, sets no dont-use list at all. The top's repair stage now sets it first (flow/rfs_top/eco.tcl). T16 (commit 7493e81, built in place) passed hold, port skew and clock slew at sign-off; that run was stopped before its DRC had ended, since the layout was to be replaced.

T17 is ``make rfs_top-final`` at the commit that added that step, built in place on S13's views with 8 threads: no overflow at global route, no router violation, 0.64 ns of setup slack in the flow's own final report. Its sign-off is in runs/signoff_rfs_top.rst.

T18: the slices' scan inputs on their ports
-------------------------------------------

T17's chains ran from each ``scan_in`` port through a share of the top's core flip-flops into a slice's ``scan_in[0]`` or ``scan_in[2]``. The RTL joins those slice pins to the ports directly, so ``equiv`` and ``rtl`` found eight macro inputs that differ, and ``[[inserted]]`` names only the top's ports. The chains now run from the port through the slice's two chains first, and the top's share follows the slice's ``scan_out[1]`` or ``scan_out[3]`` up to the chain's ``scan_out`` port (flow/rfs_top/global_place.tcl). The slices' scan inputs then keep the RTL's connections, and only the ``scan_out`` ports, listed under ``[[inserted]]``, are rewired. Chain lengths are unchanged.

T18 is ``make rfs_top-final`` with that change (commit d9a9b96), built in place on S13's views with 8 threads from the placement stage on. The chain report and the floorplan check on the placed database:

.. code-block:: text

   chain 0 top flops 476 after u_slice0/scan_out[1]
   ...
   chain 7 top flops 476 after u_slice3/scan_out[3]
   chain 8 apb flops 786
   chain 0: 476 flip-flops, 2 block segments, to scan_out[0]
   4594 scan flip-flops, 4594 in chains
   check_floorplan rfs_top: pass

Global routing had no overflow (16.3% of the resources used) and detailed routing ended with no violation. The repair stage added 1,600 cells and balanced the same two branches as in T17:

.. code-block:: text

   port clock: core_clk mean 5.062 ns at slow, 434 port registers
   port clock: u_gather/u_output_gate.u_gate delayed by 2 buffers of 0.128 ns
   port clock: u_ret_route/u_return_gate.u_gate delayed by 3 buffers of 0.132 ns
   port clock after: u_footprint/u_capture_gate.u_gate             120 registers -0.295 ns
   port clock after: u_gather/u_output_gate.u_gate                  64 registers -0.073 ns
   port clock after: u_ret_route/u_return_gate.u_gate               72 registers -0.059 ns

Its sign-off (runs/signoff_rfs_top.rst) passed equiv and rtl with all 960 macro inputs proved. Setup slack fell from +0.568 to +0.196 ns. The worst path now starts at ``mreq_ready``, which carries a 0.61 ns hold buffer ahead of its port buffer, and an ``sg13g2_nand2b_1`` in the arbiter drives 102 fF at a 0.97 ns slew there. It meets timing and was left as it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router violations
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - equiv, rtl
   * - T17
     - 0
     - 0
     - +0.568
     - +0.080
     - 8 of 960 macro inputs differ
   * - T18
     - 0
     - 0
     - +0.196
     - +0.072
     - pass

T19 and T20: the arbiter's overdue rule
---------------------------------------

T19 is ``make rfs_top-final`` at commit 536f95c, which adds the arbiter's overdue rule (runs/bench_throughput.rst), on S13's views, rebuilt from synthesis with 8 threads. It routed with no overflow and no router violation. Its sign-off run (``-j 10``) passed every check that ended before it was stopped, equiv, rtl, slack, bench and coverage among them, and failed one:

.. code-block:: text

   FAIL  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.61108 ns (at most 0.5),
                 u_req_arb/mreq_data[32]$_DFF_P_/CLK at 5.591, mean 4.98; 3 of 360 port registers over

The repair stage had measured the arbiter's output branch late and left it, since it only delayed early branches:

.. code-block:: text

   port clock: u_req_arb/u_output_gate.u_gate                 46 registers +0.438 ns
   port clock: u_req_arb/u_output_gate.u_gate is late, left as built

The tree builder had put six delay buffers (0.60 ns at the slow corner) between the tree's second level and the arbiter's output gate, and three of the gate's registers hang behind a far-sink buffer (0.19 ns). The repair stage now moves a gate whose branch is more than 0.3 ns late up its clock buffer chain, to the net that brings the branch nearest the mean, and removes the buffers that then drive nothing (flow/rfs_top/port_clock.tcl). On T19's database and sign-off's slow SPEF, in a session of its own, that moved the output gate 0.46 ns up its chain (one buffer then drove nothing and was removed) and left the branch at -0.011 ns. T19's sign-off was stopped before IR, LVS, mutants, DRC and goals had ended, since T20 was to replace it.

T20 is T19 with that repair stage (commit 0bfdef4), built in place from the route stage with 8 threads. The repair stage moved the arbiter's output gate and left every gated branch of port registers within 0.25 ns of the mean:

.. code-block:: text

   port clock: u_req_arb/u_output_gate.u_gate                 46 registers +0.438 ns
   port clock: u_req_arb/u_output_gate.u_gate moved up its clock chain, 1 buffers removed, -0.011 ns expected
   port clock after: u_footprint/u_capture_gate.u_gate             120 registers -0.033 ns
   port clock after: u_gather/u_output_gate.u_gate                  64 registers -0.241 ns
   port clock after: u_req_arb/u_output_gate.u_gate                 46 registers -0.011 ns
   port clock after: u_ret_route/u_return_gate.u_gate               72 registers -0.040 ns
   eco: 1579 cells added

It routed with no overflow and no router violation, and sign-off passed every check (SIGNOFF PASS, runs/signoff_rfs_top.rst). Port skew is 0.287 ns at the slow corner, 0 of 360 port registers over.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router violations
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - Port skew, slow (ns)
   * - T19
     - 0
     - 0
     - passed (stopped run)
     - passed (stopped run)
     - 0.611, failed
   * - T20
     - 0
     - 0
     - +0.245
     - +0.062
     - 0.287

T21: the clock tree on the new slice
------------------------------------

At T20 the core clock reached the top's port registers at 4.986 ns (slow) and 2.212 ns (fast) by sign-off, 57% of the period, and the repair stages added 2,818 hold buffers (1,094 after the tree, 154 at global route and 1,570 in the repair stage). The causes were traced on T20's database:

- The tree put a buffer every 190 um of the trunk (``CTS_BUF_DISTANCE`` 100), 0.12 ns each at slow, and 1.12 ns passed between the clock port and the root buffer at the die's centre.
- The tree was estimated on the platform's clock wire, four times the resistance of Metal4, while the router took the trunk to Metal3 to Metal5. After extraction the slices' clock pins came 0.5 to 1.1 ns earlier than the tree had assumed, so the tree had delayed the top's registers against slices that came out early (flat offset 0.615 ns at slow, 0.249 ns at fast).
- The slice's timing views were written with ``sg13g2_buf_4`` driving the clock port, which added 171 ps (slow) and 61 ps (fast) to every clock-to-output arc.
- The tree builder balances a slice at the latest register of its view (1.947 ns), not at the mean of its registers (1.578 ns at slow). This one was not changed.
- The repair stage read the fast corner at 0.786 times the nominal capacitance instead of 0.88, since ``adjust_rc`` scales the extraction and not the last adjustment, and it timed repaired nets without wire (EST-0027).

T21 (commit e5ca952, on S14) builds the tree with buffers 600 um apart, estimates it on Metal4, routes the clock nets on Metal4 to TopMetal1, takes the slice views from constraints without a driving cell, reads 0.88 at the fast corner, estimates repaired nets from placement, and repairs hold with a margin of 0.1 ns instead of 0.15. Sign-off's timing and clock checks on T21 (``--only lock,design,size,placement,parasitics,corners,slack,clocks,electrical``, build/signoff/rfs_top.t21):

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
     - T21
   * - core clock at the port registers, slow / fast
     - 4.986 / 2.212 ns
     - 3.494 / 1.582 ns
   * - port skew, slow
     - 0.287 ns
     - 0.202 ns
   * - clock slew, typical
     - 116.6 ps
     - 84.8 ps
   * - hold buffers after the tree, at global route, in the repair stage
     - 1,094, 154, 1,570
     - 788, 14, 207
   * - setup and hold, sign-off
     - +0.245, +0.062 ns
     - -0.028, +0.078 ns

T21 failed two items. Setup missed by 0.028 ns at three endpoints, from ``mv_data[74]`` into ``u_footprint/capture_base[1]``, and 14 clock buffers exceeded the kit's fanout of 8:

.. code-block:: text

   clkbuf_0_u_apb_regs/counters_clock/X      8     32    -24 (VIOLATED)
   clkbuf_0_u_footprint/capture_clk/X        8     32    -24 (VIOLATED)
   clkbuf_0_u_gather/output_clk/X            8     16     -8 (VIOLATED)

With buffers 600 um apart the tree builder leaves the root buffer of each small gated branch driving all of that branch's leaf buffers. The tree step now splits every clock net over a fanout of 8 into groups of eight, each behind a buffer of its own (commit 16aa4b1). This delays the footprint's capture branch by one stage, which is the branch of the failing input paths. The flat offset, the flat hold and the rest of sign-off were not run on T21.
