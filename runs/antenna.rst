Strict antenna check
====================

Sign-off's antenna check reads the slice's abstract at nets that cross the slice's edge. Up to release 1.0 that abstract gave no gate area at its pins, and since then it gives the gate, diffusion and partial metal areas of each pin (section Antenna figures in the abstracts below). The kit's KLayout antenna deck treats every net that reaches a driver's diffusion as protected by a diode, so a gate whose long wire reaches the diode only through a higher metal passes it too. ``make antenna`` runs a stricter copy of the kit's deck on each level's final GDS (``make antenna-rfs_slice``, ``make antenna-rfs_top``), one level after the other, as a step of ``make signoff``.

Deck and verdict
----------------

``scripts/antenna.py`` derives the copy from the kit's ``antenna.drc`` at every run, into ``build/antenna/LEVEL/strict.drc``, by the sed edits that the sign-off command's closing notes for ihp-sg13g2 give. Three edits change the rules. The diode flag is held at 0, so that every gate is judged against Ant.b (200) and none against Ant.e (20,000). Each layer's ratio also takes the diffusion layer, and is zero where the net, as joined up to that layer, reaches more than 0.16 um2 of diffusion. The fourth edit points the copy at the kit's folder for its rule values. The script then compares the copy with the kit's deck line by line and fails unless each edit changed exactly one line and nothing else changed, since an edit that no longer matches after a kit update would leave the lenient deck in place.

KLayout 0.30.8 runs the copy in deep mode with ``-rd threads=4``. The report is read item by item. Items of one gate cluster with the same ratios are one violation, listed with the first and last rule that it breaks, its location in the cell that the report names, and the largest cumulative ratio. A cumulative metal ratio up to 220 is listed as standing. A ratio above 220, an item of any other rule (via, poly, contact or diode rules), a KLayout error, a missing report, a report without the deck's last rules or a value that is not read fails the check.

Results
-------

Both levels were run on copies of the kept final databases, S13 for ``rfs_slice`` and T20 for ``rfs_top``, with ``ANTENNA_SLICE_GDS`` and ``ANTENNA_TOP_GDS`` pointing at the copies and ``ANTENNA_OUT`` at a scratch folder. T20's GDS holds the slice's full layout: its ``rfs_slice`` cell has the same 210,963 instances as S13's GDS, and an XOR of Metal1 to Metal5 and TopMetal1 between the two cells is empty. Its SRAMs are the kit's full layouts.

``make antenna`` with both copies took 18 minutes 26 seconds, of which KLayout took 4 minutes 48 seconds on the slice (16.3 million polygons, 1.4 GB) and 13 minutes 14 seconds on the top (150 million polygons, 2.6 GB). The deck used about one core in either run despite the thread count. These are its lines.

.. code-block:: text

   rfs_slice: strict deck derived from /opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc, 4 lines changed
   rfs_slice: standing Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_slice at (408.620, 855.085) to (408.750, 857.470) ratio 204.8
   rfs_slice: standing Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_slice at (1205.230, 177.000) to (1205.360, 179.585) ratio 201.9
   rfs_slice: 18 report items, 2 violations, 0 over 220 or on another rule, 2 standing between 200 and 220
   rfs_slice: PASS
   rfs_top: FAIL Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_top at (737.900, 1153.490) to (738.030, 1155.875) ratio 368.7
   rfs_top: FAIL Ant.b_Metal2 to Ant.b_TopMetal2 in rfs_top at (3806.870, 827.160) to (3807.000, 829.745) ratio 265.7
   rfs_top: standing Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_slice at (1205.230, 177.000) to (1205.360, 179.585) ratio 201.9
   rfs_top: standing Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_top at (2389.100, 1153.490) to (2389.230, 1155.875) ratio 200.6
   rfs_top: 68 report items, 7 violations, 2 over 220 or on another rule, 5 standing between 200 and 220
   rfs_top: FAIL

The slice passes and the top fails. The violations are these, with the top's four ``disp_data[25]`` lines as one row.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell, location (um)
     - Gate
     - First rule
     - Ratio
     - Verdict
   * - top
     - ``rfs_top`` (737.90, 1153.49)
     - ``u_slice1/hold7110/A`` (sg13g2_dlygate4sd3_1), slice input ``disp_newest[7]``
     - Ant.b_Metal4
     - 368.7
     - fail
   * - top
     - ``rfs_top`` (3806.87, 827.16)
     - input gate of ``u_retire/u_rq0/u_macro`` at pin ``B_ADDR[8]``
     - Ant.b_Metal2
     - 265.7
     - fail
   * - both
     - ``rfs_slice`` (1205.23, 177.00)
     - input gate of ``u_rob/u_bank0_hi/u_macro`` at pin ``B_ADDR[4]``
     - Ant.b_Metal4
     - 201.9
     - standing
   * - top
     - ``rfs_top``, one in each slice instance
     - ``u_sliceN/hold6775/A`` (sg13g2_dlygate4sd3_1), slice input ``disp_data[25]``
     - Ant.b_Metal3
     - 200.6
     - standing
   * - slice
     - ``rfs_slice`` (408.62, 855.09)
     - ``hold6775/A``, input ``disp_data[25]``
     - Ant.b_Metal3
     - 204.8
     - standing

The gates were found in the kept databases (6_final.odb) from the locations, and the SRAM pins by tracing the gate's Metal2 in the GDS to the macro's edge.

Diagnosis
---------

``disp_newest[7]`` is one net (``net5356``) from ``place5358`` (sg13g2_buf_2) to all four slices, whose pin is on Metal4. The diode that the global-route hook placed beside ``u_slice1``'s pin (``antenna_slice_326``) was legalized 25 um west of it, at (712.32, 1126.44), and the router joined it through Metal5. The pin's Metal4 wire, which runs 184 um south to the Metal5 trunk, therefore reaches no diode up to Metal4, and its ratio there is 362 against the slice's input gate (0.1092 um2). The diodes of the other three instances join their pins' wires at Metal2 or Metal3. The router's own check counts no gate at a slice pin, so ``repair_antennas`` never looked at the net.

``B_ADDR[8]`` of the retire queue's first SRAM is driven over 189 um of Metal2 that runs straight north from the pin (``u_retire/net5893``, no diode). With the macro's own 14.44 um2 of Metal2 behind the pin, which its LEF gives as partial metal area, the gate (0.20085 um2) sees 53.19 um2, a ratio of 264.8. OpenROAD's check leaves the partial area out and reads about 193 (38.7 um2 of the top's Metal2), so the flow neither repaired nor reported it. The slice's SRAM gate at ``B_ADDR[4]`` (``u_rob/net4814``) is the same case at 201.9 (14.73 um2 inside, 124 um of Metal2 outside).

``disp_data[25]`` reaches its hold buffer inside the slice over the slice's own Metal1 to Metal3 (ratios 3.9, 22.1 and 174.6) from its Metal4 pin. No diode at the top can join below Metal4, so the 200.6 stands with the slice's routing. In the slice alone the pin's own Metal4 adds 4.2.

Repair
------

``flow/rfs_top/global_route.tcl`` now gives the router's check what it missed, before global routing and ahead of the existing diodes. Each slice input gets a gate area of 0.1092 um2, the smallest gate behind a slice input at S13, where each input but ``scan_mode`` drives one sg13g2_dlygate4sd3_1 (57 inputs), sg13g2_buf_1 (83) or sg13g2_buf_2 (4), and 35 of them also carry a diode of the slice's own. Each SRAM input pin's gate area is scaled by (200 - partial ratio) / 200, with the partial ratio taken from the macro's LEF, so that the top's wire is held to the share of the limit that the macro leaves. The antenna repairs of the route stage and of the repair stage before fill then see these nets. The models are kept in the database, so every later stage reads them (checked by writing T20's database with them and reading it back).

The change was checked on T20's final database only, with the new lines run ahead of ``check_antennas``. They set the gate area of 331 pins (145 slice inputs and 186 SRAM pins). The flow was not run with it.

.. list-table::
   :header-rows: 1

   * - T20 final database
     - Router's check (``check_antennas``)
     - Strict deck
   * - as built
     - 0 nets
     - 2 failing, 5 standing
   * - with the repair's gate areas
     - 4 nets: ``u_slice1/disp_newest[7]`` (337.1), ``u_rq0/B_ADDR[8]`` (300.7), ``u_rq0/B_ADDR[2]`` (291.8), ``u_slice0/ret_data[35]`` (236.3)
     - not run

Both failing nets are among the four. The strict deck passes the other two. ``ret_data[35]`` has a diode inside the slice, and for ``B_ADDR[2]`` the LEF's partial area overstates the Metal2 that the gate sees, which was not traced further. Each of the two would cost the top a diode or more.

Failing inputs
--------------

``make antenna-fault`` builds a small GDS at run time (``tests/cases/antenna/long_wire.py``) with three sg13g2_inv_1 gates on long Metal2 wires: one bare at a ratio near 300, one near 210, and one near 300 whose sg13g2_antennanp diode joins only through Metal3. The kit's own deck reports the first two and passes the third. The check then gets a kit deck in which one edit no longer matches, and a top cell that the layout does not hold.

.. code-block:: text

   antenna_fault: FAIL Ant.b_Metal2 to Ant.b_TopMetal2 in antenna_fault at (0.650, 0.590) to (0.780, 3.195) ratio 298.2
   antenna_fault: FAIL Ant.b_Metal2 to Ant.b_TopMetal2 in antenna_fault at (0.650, 40.590) to (0.780, 43.195) ratio 298.2
   antenna_fault: standing Ant.b_Metal2 to Ant.b_TopMetal2 in antenna_fault at (0.650, 20.590) to (0.780, 23.195) ratio 208.9
   antenna_fault: 36 report items, 3 violations, 2 over 220 or on another rule, 1 standing between 200 and 220
   antenna_fault: FAIL
   antenna_fault: FAIL deck: edit 'area(d) > 0.16 ? 1 : 0' changed 0 lines, not one
   antenna_fault: FAIL deck: 3 lines changed, not 4
   rfs_top: FAIL klayout exited with 1, see /var/cache/rfs-work/antenna/make_fault/fault/top_cell/rfs_top.log
   antenna-fault: PASS, every bad input failed

A truncated report and one without the last rules were also read by the script's parser and refused (``unclosed token``, ``rule categories missing``).

Open
----

The flow was not rerun with the repair, so its effect on the top's routing, its diode count and the strict deck's result stand open until the next ``make rfs_top-final`` and ``make antenna``. The slice's SRAM pins get no such step in the slice's own global routing hook, which its standing 201.9 does not yet call for. The kit's own deck was not run on either level's GDS in this work. No via, poly, contact or diode rule was broken on either level.

Clean run of 377958b
--------------------

The step could not write its report in the clean run (klayout took the relative report path from the GDS's folder), so it failed there. With absolute paths (commit 0cb36fe) it was run again on the same S15 and T22 databases in that checkout:

.. code-block:: text

   rfs_slice: FAIL Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_slice at (1200.130, 177.000) to (1200.260, 179.585) ratio 247.2
   rfs_slice: FAIL Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_slice at (513.990, 214.835) to (514.120, 217.420) ratio 220.6
   rfs_slice: 72 report items, 9 violations, 2 over 220 or on another rule, 7 standing between 200 and 220
   rfs_top: 72 report items, 9 violations, 2 over 220 or on another rule, 7 standing between 200 and 220

The top's own nets are now clean: the two nets above 220 at T20 (368.7 at a slice input and 265.7 at a retire-queue SRAM pin) are gone, and every violation of the top lies inside the slice cell. The slice's two failing ratios and its seven standing ones (200.2 to 216.7) lie at bank 0's and bank 1's pin edges, where the SRAMs' internal pin metal adds to the slice's routing, as it did at the top's retire-queue SRAM before the top's repair counted it. The same correction in the slice's repair (each SRAM input's gate area reduced by its internal ratio) is the next change and has not been made.

Slice with the SRAM pin model (S17)
-----------------------------------

The slice's global routing hook now sources flow/common/sram_antenna.tcl, the same step as the top's, which reduces each SRAM input's gate area by the ratio that its internal Metal2 takes (commit e8b07a3). ``make antenna-rfs_slice`` on S17's GDS, two threads:

.. code-block:: text

   rfs_slice: FAIL Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_slice at (440.890, 626.085) to (441.020, 628.670) ratio 222.6
   rfs_slice: standing Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_slice at (398.560, 605.050) to (398.690, 607.635) ratio 214.7
   rfs_slice: 16 report items, 2 violations, 1 over 220 or on another rule, 1 standing between 200 and 220

Nine violations fell to two, both at bank 1's pins, where the shapes inside the macro carry more of the net than the LEF's Metal2 figure. The model now leaves the outside wire 85% of the ratio (commit d562025), and the result is in the clean run's record.

Closing run (S18, T25)
----------------------

``make antenna-rfs_slice`` and ``make antenna-rfs_top`` on the closing run's GDS, with the SRAM pins' outside wire held to 85% of the ratio, find no violation at either level:

.. code-block:: text

   rfs_slice: 0 report items, 0 violations, 0 over 220 or on another rule, 0 standing between 200 and 220
   rfs_top: 0 report items, 0 violations, 0 over 220 or on another rule, 0 standing between 200 and 220

Antenna figures in the abstracts
--------------------------------

Each level's LEF gives every signal pin the antenna figures that a router needs at the level's edge. flow/common/lef_antenna.tcl runs in the abstract session after ``write_abstract_lef`` and adds them to the pin from the loaded database:

.. list-table::
   :header-rows: 1

   * - Statement
     - Content
   * - ``ANTENNAPARTIALMETALAREA``, by layer
     - area of the net's routed wires and via pads inside the level on that layer, overlaps counted once, plus the partial areas that an SRAM pin on the net gives in its own LEF
   * - ``ANTENNAPARTIALCUTAREA``, by layer
     - cut area of the net's vias inside the level
   * - ``ANTENNADIFFAREA``
     - diffusion on the net: output drivers and diodes, each cell pin's figure from the kit's LEF
   * - ``ANTENNAGATEAREA`` (``ANTENNAMODEL OXIDE1``)
     - gate area on the net, each cell pin's figure from the kit's LEF

The gate and diffusion areas are given on the pin's layer and are sums over the net's cell pins, each pin counted with the largest entry of its LEF. That is how OpenROAD's antenna checker (``check_antennas``, and ``repair_antennas`` through it) reads a pin, and it reads no partial area at all. The figures were written for S18 and T25 in scratch sessions on their final databases, and once in the flow's own abstract session on S18 (ORFS ``run`` with a copy of flow/common/abstract.tcl that sources the script after ``write_abstract_lef``), which wrote the same LEF and a Liberty view identical to S18's. The slice's LEF then has figures at 288 signal pins. Every input but ``scan_mode``, which drives nothing inside the slice, has a gate area: 0.1092 um2 at 98 inputs, 0.1807 to 0.3146 um2 at 46 and 2.9016 um2 at one. Twelve inputs also have a diode of the slice's own (2.0154 um2 of diffusion), and each of the 142 outputs has its driver's diffusion (0.7068 or 0.7086 um2). The top's LEF has figures at 395 signal pins.

Read-back
~~~~~~~~~

``scripts/check_views.tcl`` computes the same figures again from the final database and the cells' LEFs (the kit's standard-cell and SRAM LEFs and, for the top, the slice's hand-off LEF) and fails on any figure of the abstract that differs by more than 0.0001 um2. The figures are written with four or five decimals, and on this kit's 5 nm grid every metal and cut area is a multiple of 0.0001 um2. Both scratch LEFs passed against S18's and T25's final databases with a largest difference of 0, and S18's hand-off LEF without figures failed at 2,098 figures.

``make antenna-lef-fault`` doubles the first gate area of the slice's hand-off LEF in a copy of the views (``tests/cases/check_views/gate_area.tcl``) and requires the read-back to fail on that figure alone. Run on S18's views with the figures:

.. code-block:: text

   gate area of cfg_age_cap[0] doubled
   FAIL pin cfg_age_cap[0] antenna gate 0.62920 in the abstract, 0.31460 in the database
   antenna-lef-fault: PASS, the wrong gate area failed

The top's global route on the slice's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/rfs_top/global_route.tcl no longer gives every slice input the default gate area of 0.1092 um2. The router's check reads the slice pins' gate and diffusion areas from the LEF as they stand. It does not read the slice's partial metal, so each input's gate area is reduced by that metal over the ratio limit of 200, summed over all layers, as is done for the SRAM pins. Where that would leave less than a tenth of the gate, the LEF's figure stands. On S18's LEF, 129 inputs get a reduced gate area. The three that do not (``ret_data[31]``, ``ret_data[6]`` and ``ret_slot[2]``) already carry 180, 207 and 191 times their gate area in the slice's metal.

The diodes stay on every slice net that reaches a gate or diffusion inside the slice. Only ``scan_mode``, which drives nothing there, loses its four, so T25's tree gets 1,473 diodes beside slice pins instead of 1,477. Two scratch trials that dropped more of them failed:

- With no diode at any slice net, the route stage ended with seven nets above the ratio after five rounds of repair in detailed routing, every one a return-bus input of a slice (``ret_data[4]``, ``ret_data[16]``, ``ret_data[19]``, ``ret_data[32]``, ``ret_data[62]``, ``ret_slot[0]``, ``ret_slot[7]``). On ``ret_data[32]`` the Metal4 wire at ``u_slice1``'s pin reached no diffusion below Metal5 (ratio 380 against 200). The repair's diodes on these nets stand outside the slices' keep-out, 17 to 21 um from the pins, and none joined that Metal4 wire below Metal5, which is the case that the T20 diagnosis above describes. The repair stage before fill found 30 nets again after its new route, and the trial was stopped there.
- With diodes kept beside the 132 slice inputs whose gate has no diode inside the slice, and none beside the gates that slice outputs drive, the router's check found no net after the repairs, but the strict deck failed on the final GDS with 22 violations over 220 (ratios up to 912.9) and 12 standing. Ten of the 22 were traced in the final database, among them the four worst, and each is a top register or buffer on a net that a slice output drives (``req_data[7]`` of ``u_slice2``, ``oldest_seq[5]`` of ``u_slice0``, ``rob_data[10]`` of ``u_slice2`` and others), failing on Metal3 or Metal4. The slice's LEF gives these nets partial metal up to Metal5, so the slice's driver joins its pin only through Metal5, and the strict deck counts no diffusion on the top's Metal3 and Metal4 wire. The router's check counts the diffusion that the abstract gives at the pin from the pin's layer up, and so passed them.

So the abstract's figures make the top's check see the real gates, but they cannot make the diodes unneeded. A LEF gives a pin's diffusion without the layer up to which it is joined, and OpenROAD's checker ignores the layer of every entry.

Both trials started from T25's tree (``4_cts.odb`` of the release 1.0 build, with the slice master given S18's figures as ``read_lef`` gives them) and ran the top's ORFS stages from global route on in a scratch variant at three threads (the first was stopped in the repair stage before fill), with flow/rfs_top/config.mk and S18's LEF with figures. The present rule was run through global route only (``global_route``, ``repair_antennas`` and ``check_antennas`` in a scratch session). These are scratch figures. The figures of the release run will be recorded when the top has been rebuilt on the slice's new abstract.

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes beside slice pins
     - Repair diodes after global route
     - Repair diodes after detailed routing, in all
     - Router's check after detailed routing
     - Strict deck on the final GDS
   * - T25 (release 1.0), as built
     - 1,477
     - 27
     - 52 (70 in ``6_final``)
     - 0 nets
     - 0 violations
   * - scratch, no slice diodes
     - 12
     - 151
     - 356
     - 7 nets after five rounds
     - not run
   * - scratch, diodes at bare slice inputs only
     - 528
     - 35
     - 38 (60 in ``6_final``)
     - 0 nets after one round
     - 22 over 220, 12 standing: FAIL
   * - scratch, present script, global route only
     - 1,473
     - 26
     - not run
     - not run
     - not run

The first two rows of scratch figures come from the flow's own global route, which repairs timing before the antennas. The last row and T25's scratch rerun with the former script (1,477 beside slice pins, 17 from the repair) come from a session that runs only the router and the antenna repair. The second trial's ``6_final`` holds 588 diodes against T25's 1,547, and the flow's final report reads a setup worst slack of +0.35 ns (T25 +0.28 ns). Sign-off was not run on either trial.

.. code-block:: text

   rfs_top: FAIL Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_top at (2567.885, 847.365) to (2568.015, 849.810) ratio 912.9
   rfs_top: FAIL Ant.b_Metal3 to Ant.b_TopMetal2 in rfs_top at (1028.330, 843.530) to (1028.720, 846.000) ratio 623.6
   rfs_top: FAIL Ant.b_Metal4 to Ant.b_TopMetal2 in rfs_top at (3665.450, 855.000) to (3665.840, 857.470) ratio 374.6
   rfs_top: 396 report items, 34 violations, 22 over 220 or on another rule, 12 standing between 200 and 220
   rfs_top: FAIL

Open
~~~~

The present rule was not routed to the end, and the strict deck was not run on it. It keeps T25's diodes on every slice net but ``scan_mode`` and changes only the gate areas that the router's check reads, so its result is expected to follow T25's, and the release run will show it. Dropping the diodes beside gates that slice outputs drive would need the router's check to count the slice's driver only from the highest layer of the pin's partial metal up, or not at all (the outputs' diffusion taken out of the top's copy of the abstract before global routing). Neither was tried. The 12 slice inputs with a diode of their own were not tried without the top's diode either.
