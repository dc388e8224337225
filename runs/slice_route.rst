Routing the slice
=================

The slice on its 870 um outline (runs/slice_outline.rst) was taken through the clock tree, routing and the finishing steps three times. Every route ended with no global-route overflow and no detailed-route violation. What changed between runs was timing after extraction.

S8: the first route
-------------------

After the tree the slice met setup by 0.03 ns and hold by 0.04 ns on placement estimates. After routing and extraction it missed setup by 0.67 ns (TNS -13.15 ns) at the slow corner, in the window's pick loop:

.. code-block:: text

   u_window/_11283_/Y (sg13g2_nor2_1)   fanout 2   cap 0.165 pF   slew 2.093 ns   delay 1.611 ns
   -0.668   slack (VIOLATED)   u_window/entry_hit[3] to u_window/winner_row_mates[14]

The net runs 90 um up in Metal4, 566 um along Metal5 and 83 um down. A fit of extracted capacitance against routed length by layer, over 6,051 nets of 50 um or more, gave these figures (fF/um), against the platform's estimates:

========  ==========  ==========
Layer     Extracted   Estimate
========  ==========  ==========
Metal2    0.137       0.169
Metal3    0.174       0.183
Metal4    0.154       0.166
Metal5    0.194       0.086
========  ==========  ==========

The estimate for Metal5 is less than half of what extraction gives, so every repair before routing took the window's long east-west nets as light. flow/common/layer_rc.tcl sets Metal5 to 0.2 fF/um for both levels, and the repair margins were raised to 0.1 ns for setup and hold (S9).

S9: Metal5 estimate corrected
-----------------------------

Setup after extraction became +0.32 ns and hold -0.05 ns, at the write-data pins of the bank 1 SRAMs (``A_DIN``) at the slow corner. The first full sign-off run (build/signoff/rfs_slice.s9) passed 22 checks and failed these:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.13294 ns, u_window/entry_hit[3]$_DFFE_PP_/Q to u_window/winner_row[12]$_DFF_P_/D; 17 of 5805 endpoints miss
                 hold/func/fast_1p32V_m40C: -0.012563 ns, ret_data_q[60]$_DFF_P_/Q to u_rob/u_bank1_hi/u_macro/A_DIN[28]
   FAIL  electrical   capacitance/func/slow_1p08V_125C: worst place5006/X 336.5 fF (at most 300)
                      port_buffers: scan_in[0], scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  parasitics   1 of 17726 loaded nets have no or partial parasitics: u_rob/u_bank1_hi/_1__137
   FAIL  structure    unread_input: scan_mode
   ERROR drc, lvs     no 6_final.gds

Sign-off takes the extraction rules' capacitance times 1.12 at the slow corner and 0.88 at the fast one, which the flow's own report (nominal) does not. That is the 0.45 ns between the flow's +0.32 ns and sign-off's -0.13 ns.

S10: repair on extracted parasitics
-----------------------------------

A repair stage now runs between detailed routing and fill (flow/common/eco.tcl). It extracts the routed slice, scales the capacitance as sign-off does for each corner, runs repair_design and repair_timing with 0.05 ns of margin, legalizes, and routes the design again from global routing. An incremental route was tried first. It stopped at once with DRT-1010 (a non-orthogonal wire) on the nets whose pin access the router had stored as extended points, and with those nets' wires removed as well it started from 208,941 violations and did not converge, so the stage reroutes every net (about 5 minutes).

The scan ports that the RTL leaves unread or tied low now get a port buffer when the chains are stitched (flow/common/scan_chains.tcl), the flow streams the SRAM's GDS, and ``scan_mode`` is listed as unread in the slice, since only the top has reset synchronizers.

S12: 4 um halo, antenna repair in the repair stage
--------------------------------------------------

Sign-off of S10 found 120 markers of rule NW.b1 (p-well width between n-wells of different nets, 1.8 um) along the west edge of ``u_bank1_hi``, where cells stood 2 um from the SRAM, and three antenna violations on nets that the repair stage had routed again. The rows now stop 4 um short of each SRAM, and the repair stage repairs antennas after its detailed route as the flow's own route step does. S12 passed DRC, LVS and antenna at sign-off, and missed setup by 0.334 ns (runs/signoff_rfs_slice.rst). The repair stage saw -0.10 ns on its scaled parasitics before repair, so the loss came both from the estimates before routing and from the new route.

S13: estimates scaled per corner, 0.3 ns of margin
--------------------------------------------------

flow/common/layer_rc.tcl now scales the platform's capacitance per corner as sign-off scales the extraction (1.12 at slow, 0.88 at fast, Metal5 from extraction as above), so every repair from the tree on works against the slow corner that sign-off times. The slice's setup margin in those repairs and in the repair stage is 0.3 ns. The run was made first as a trial in a variant of its own, with these settings on the command line (4 threads), then committed (d6bd5bb) and built again by ``make``.

.. code-block:: text

   repair stage, before repair (slow corner, scaled):  worst slack max 0.29, worst slack min -0.13
   sign-off of the trial, --only slack,electrical,parasitics:
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed

========  =================  ==============  ===============
Run       Setup (ns)         Hold (ns)       Route
========  =================  ==============  ===============
S8        -0.67 (nominal)    -0.14           0 violations
S9        +0.32 (nominal)    -0.05           0 violations
S9        -0.133 (sign-off)  -0.013          0 violations
S10       +0.35 (nominal)    +0.04           0 violations
S12       -0.334 (sign-off)  +0.034          0 violations
S13       +0.233 (sign-off)  +0.061          0 violations
========  =================  ==============  ===============

Setup and hold marked nominal come from the flow's own extraction, read with both corners loaded. ``make`` then built S13 at commit 010e047 with 4 threads, and its final DEF and views equalled the trial's byte for byte. The final cell area grew from 345,901 um2 (S12) to 347,724 um2 (S13), and the band's final density from 66.1% to 66.4%. Sign-off of S13 passed (runs/signoff_rfs_slice.rst).
