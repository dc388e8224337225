Hand-off views and their read-back
==================================

``make views`` writes the hand-off set of each level from its final database into ``build/views/LEVEL/`` (doc/integration.rst), and ``make check-views`` reads every view back in a fresh session. Both were run on the present databases, the slice S13 (commit 010e047) and the top T20 (commit 0bfdef4), in a copy of their build folder. The slice's flow views in that folder were written by the earlier abstract script, with the driving cell at the clock port, and T20 was built on them. A plain ``make views`` would have written them again with the present script and rerun the top from synthesis, so both targets were run with ``make -o`` on ``rfs_slice.final``, ``rfs_top.final`` and ``rfs_slice.views``. The slice's Liberty and LEF below are therefore S13's views as T20 used them, and the top's views come from the present script. The present abstract script writes the slice's three Liberty files and its LEF byte for byte as the working version did, so the change does not rerun the top.

``make views`` took 2 min 17 s on two threads, and a second call printed ``views: rfs_slice is up to date`` and ``views: rfs_top is up to date``. The read-back runs took about 12 minutes at three jobs of one thread.

Abstracts and layouts
---------------------

``scripts/check_views.tcl`` reads the final database and the LEF beside it, and holds every pin of the abstract to the database's own pin shapes and to the edges and layers of the floorplan. ``scripts/check_gds.py`` reads the GDS in KLayout. Both levels pass:

.. code-block:: text

   size 4080.00 x 2022.00, die 4080.00 x 2022.00
     apb          north Metal2 42, north Metal4 41
     core         west Metal3 1, west Metal5 1
     mreq         west Metal3 25, west Metal5 25
     mret         west Metal3 38, west Metal5 38
     mv           west Metal3 49, west Metal5 49
     pix          east Metal3 33, east Metal5 33
     scan         south Metal2 10, south Metal4 10
     supply VSS   TopMetal2 81
     supply VDD   TopMetal2 78
   obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   check-views rfs_top: PASS
   rfs_top: 4080.000 x 2022.000 um, 326 cells
     rfs_slice: 4
     RM_IHPSG13_2P_512x16_c2_bm_bist: 2
   check-gds rfs_top: PASS

All 264 signal pins of the slice lie on its north edge in Metal2 and Metal4, and its supply pins are the TopMetal1 straps. Its GDS holds the four ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Neither GDS holds a cell of the withdrawn shape.

``write_abstract_lef -bloat_occupied_layers`` blocks every layer that holds a shape, TopMetal2 too, since the top's supply straps lie there. The straps are also the top's supply pins, so the abstract script drops the TopMetal2 obstruction of the top and keeps the straps as pins. The slice's abstract is left as the top's flow reads it.

Netlists and parasitics
-----------------------

Flat timing of the top (``scripts/port_timing.tcl`` on ``scripts/timing_session.tcl``) was run twice at each corner, once on the sign-off runs' netlists and parasitics, as ``make flat-timing`` reads them, and once on the hand-off netlists and parasitics of both levels. The hand-off files link, every parasitics name is found, and every loaded driver is annotated. The worst slack of every port, setup and hold, then agrees within 0.0005 ns at the slow and typical corners.

At the fast corner the first hand-off parasitics were 0.786 times nominal rather than 0.88, because ``adjust_rc`` scales the extracted values and not the last adjusted ones, and setup read up to 0.098 ns better than sign-off's (``apb_paddr[2]``). The fast parasitics are now scaled by 0.88 directly, and agree with sign-off's as well. The repair stage in flow/common/eco.tcl makes the same step, so its fast-corner timing has read 0.786 times the nominal capacitance.

.. list-table:: Hand-off against sign-off parasitics, largest difference of a port's slack (ns)
   :header-rows: 1

   * - Level
     - slow
     - typical
     - fast, 0.786
     - fast, 0.88
   * - rfs_slice
     - 0.000
     - 0.000
     - +0.057
     - 0.000
   * - rfs_top
     - 0.000
     - 0.000
     - +0.098
     - 0.000

Liberty views at the ports
--------------------------

Each Liberty view was timed in a wrapper with the level's ports, under the mode's SDC, and compared with the flat run on the sign-off inputs at the same port budgets. The flat run counts the budgets from a register near the mean clock arrival (``u_slice0/u_window/g_entry[15].slot[6]`` at 4.754 ns late and 4.301 ns early for ``core_clk`` at the slow corner), and the view counts them from its clock pin, so the view's slacks are moved by the difference. A positive difference means that the view is optimistic.

.. list-table:: rfs_top view against flat timing, func, slow corner (ns)
   :header-rows: 1

   * - Ports
     - Check
     - Flat worst
     - View worst
     - Difference
   * - ``mv_*``
     - setup, hold
     - 0.968, 0.203
     - 1.316, 0.519
     - +0.081 to +0.364, -0.073 to +0.365
   * - ``mreq_*``
     - setup, hold
     - 1.545, 0.518
     - 1.850, 0.876
     - +0.078 to +0.305, -0.073 to +0.358
   * - ``mret_*``
     - setup, hold
     - 1.782, -0.026
     - 2.044, 0.297
     - +0.081 to +0.295, -0.074 to +0.341
   * - ``pix_*``
     - setup, hold
     - 2.455, 0.448
     - 2.533, 0.784
     - +0.078 to +0.232, -0.073 to +0.335
   * - ``apb_*``
     - setup, hold
     - 6.265, 0.437
     - 6.501, 0.360
     - +0.028 to +1.139, -0.077 to +0.170

The view is optimistic at every input, for setup and hold together, by up to 0.36 ns at the slow corner, 0.24 ns at the typical and 0.17 ns at the fast, each time at the motion input. Outputs agree within 0.08 ns at the slow corner and 0.01 ns at the fast. The return inputs' worst hold is +0.297 ns in the view, where the flat run misses by 0.026 ns at ``mret_data``. ``core_rst_n`` and ``apb_presetn`` are bounded by ``set_max_delay -ignore_clock_latency``, which a view cannot follow, because its arcs hold the clock latency. They differ by up to 4.7 ns and are not judged from the view. ``scan_in[1]`` (+0.76 ns of setup at the slow corner) was not traced.

The slice's S13 views show the same pattern at their inputs (up to +0.37 ns at ``rst_n`` and +0.27 ns at ``ret_data[49]``, slow). With the OCV derates taken out of both sessions, the slice's largest differences fell to +0.19 and +0.15 ns, so about half is the spread between the early and late clock arrival at the capturing registers, which a view with one arc a check cannot carry. The rest was not traced further.

``make check-views`` fails for now, because ``VIEWS_TOLERANCE`` allows a view 0.02 ns of optimism at a port. Until the views meet it, the chip should time the block from its netlist and parasitics, or allow the input differences above on top of the Liberty view's slacks.

Bad inputs
----------

Each check was given a bad input once and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_views.tcl``
     - the top's LEF with ``pix_valid`` moved to the west edge and TopMetal2 blocked again
     - FAIL, 3 findings (pin differs from the database, pin on the west edge, abstract blocks TopMetal2)
   * - ``check_gds.py``
     - the slice's GDS given as the top's
     - FAIL top cells ['rfs_slice'], rfs_top expected
   * - ``port_timing.tcl``
     - the slice's Liberty given as the top's view
     - FAIL rfs_top has no Liberty view in rfs_slice_slow.lib
   * - ``port_timing.tcl``
     - the hand-off fast parasitics at 0.786 times nominal
     - FAIL, setup up to 0.098 ns optimistic

Not run
-------

The shift mode was not compared at the ports. The slice's views were not written again with the present script on S13, since the top would then have to be rebuilt. ``make signoff`` was not run end to end with the new steps.

Clean run of 377958b
--------------------

``make views`` and ``make check-views`` ran as steps of ``make signoff`` from a clean checkout at 377958b (S15 and T22). The LEF and GDS checks passed on both levels (the slice 1,612 x 811 um, the top 4,040 x 2,020 um). The port timing of the Liberty views failed on both levels: the slice's view differs from flat timing by up to 0.34 ns at ``req_data[7]`` (setup, slow), and the top's by up to 1.67 ns at ``core_rst_n`` and 0.82 ns at ``apb_presetn`` (setup), about 0.3 ns elsewhere, against 0.02 ns allowed. The top's data ports at the fast corner (``mv``, ``mret``, ``mreq``, ``pix``, ``apb`` hold) agreed within 0.001 ns. The cause of the remaining differences was not traced.

Closing run (S18, T25)
----------------------

``make views`` ran as a step of the closing run in a fresh clone (builds of d562025), and ``make check-views`` was run there after it on the same builds. The abstracts and GDS of both levels pass (``check-views rfs_slice: PASS``, ``check-gds rfs_top: PASS``). The Liberty views fail the port comparison as before, with these largest differences:

.. code-block:: text

   ports rfs_slice func slow req setup    56 checks  difference  0.041 (req_credit) to 0.277 (req_data[25]) FAIL
   ports rfs_slice func slow req hold     56 checks  difference -0.228 (req_data[25]) to 0.177 (req_credit) FAIL
   ports rfs_top func slow mv setup              difference  0.072 to 0.308 FAIL
   ports rfs_top func slow core setup            difference  3.372 (core_rst_n) FAIL
   ports rfs_top func fast scan setup    18 checks  difference -0.000 to 0.000 PASS

The causes named above were not traced further.

Cause of the Liberty port differences
-------------------------------------

The differences of the closing run were traced at three ports: ``req_data[25]`` of the slice, ``mv_data[76]`` and ``core_rst_n`` of the top, all at the slow corner. Each path was reported with ``report_checks -format full_clock_expanded`` in the flat session and in the view session of the closing run (checkout ae510dc). Each cause was then taken out in turn. A changed copy of ``flow/common/abstract.tcl`` wrote the views again from the closing run's final databases and hand-off parasitics through the flow's ``run`` target, and ``scripts/port_timing.tcl`` compared them with the closing run's flat references, as ``make check-views`` does. Everything ran at one thread, outside the checkout.

The known traps do not apply. The views are written from ``6_final_views.sdc``, which holds no ``set_driving_cell`` (236 in the top's ``6_final.sdc``), each corner is written in its own session, and the script run again on the closing database writes ``rfs_slice_slow.lib`` byte for byte. The comparison is sound for clocked ports. The flat run counts an output's budget from the reference register's late arrival for setup and its early arrival for hold, and the view's slacks are moved by exactly these.

Six causes remain:

* The slice's views read the flow's nominal extraction at every corner, and the slice's hand-off Liberty is a copy of them. At the slow corner ``output173`` of ``req_data[25]`` drives 0.2007 pF in the view and 0.2248 pF in the flat run. This is a fault of the views.
* ``set_drive 0`` gives every input an ideal edge while the views are written. ``clkbuf_0_core_clk`` of the slice then switches from a 0.023 ns slew instead of 0.166 ns and is 0.072 ns faster than behind the driving cell, and every arc through the tree is short by as much. This is a fault of the views.
* ``write_timing_model`` sets the derates aside while it characterizes. The chip's derates still reach the clock-to-output arcs, which are cell arcs (3.142 ns at ``req_data[25]``, 3.299 ns after the late derate), but not the setup and hold values, which fold the block's data delay and clock latency into one number. At ``mv_data[76]`` the data path is 3.33 ns and the capture register ``u_footprint/capture_base[2]`` sits 3.07 ns down the tree, so 5% of both is missing. This is a limit of the model writer, not of Liberty, since a setup value can hold the late data and early clock delays.
* A Liberty pin is one lumped capacitance, and the view's arcs start from a ramp at the pin, while the flat run drives the port's RC net through the driving cell. At the top's clock port (0.136 pF) the view's clock reaches ``wire9295`` 0.03 ns late, at the slice's 0.012 ns. This is a real limit, and it shows as about 0.03 ns at every data port of the top.
* ``core_rst_n`` and ``apb_presetn`` are bounded by ``set_max_delay -ignore_clock_latency``. The view's setup value of ``core_rst_n`` (-2.748 ns) holds the clock latency to ``u_core_reset_sync.stage2``, which no chip constraint can take out again. This is a real limit, and the comparison should not judge these two ports.
* The top's views are characterized on the slice's views, whose setup values hold the slice's own input slew of 0.036 ns. The top drives the scan input of ``u_slice0`` with a 1.06 ns slew, and the slice's ``scan_in[2]`` characterized at 1.05 ns has a setup value 0.28 ns larger. This is a limit of characterizing the top on scalar slice views, and it leaves 0.11 to 0.37 ns at ``scan_in[0]`` to ``scan_in[7]``.

.. list-table:: Parts of the difference, view minus flat, slow corner (ns)
   :header-rows: 1

   * - Part
     - Kind
     - ``req_data[25]`` setup, hold
     - ``mv_data[76]`` setup, hold
     - ``core_rst_n`` setup
   * - Closing run
     -
     - +0.277, -0.228
     - +0.308, +0.211
     - +3.372
   * - Nominal parasitics in the slice's views
     - views
     - +0.201, -0.159
     - -0.002, +0.002
     - 0.000
   * - Ideal edge at the inputs
     - views
     - +0.088, -0.079
     - -0.024, +0.025
     - -0.076
   * - Derates missing from setup and hold values
     - model writer
     - 0.000, 0.000
     - +0.321, +0.222
     - +0.190
   * - Lumped pin against the port's RC net
     - Liberty
     - -0.013, +0.012
     - +0.019, -0.023
     - 0.000
   * - Clock latency held in the arc of a bound reset
     - Liberty
     -
     -
     - +3.259
   * - Remainder
     -
     - +0.001, -0.001
     - -0.006, -0.015
     -

The fix changes three files. ``abstract.tcl`` measures each input's slew under the level's own driving cells, clears the constraints with ``sta::clear_sta``, and characterizes from those slews. A second session a corner reads every library twice, with its cell delays scaled by the constraints' early and late derates, and the parasitics with their resistance scaled alike, and its setup, hold, recovery and removal values replace those of the nominal model. The hand-off rules in ``flow/flow.mk`` write both levels' Liberty from their own corner parasitics, and the top's from the slice's hand-off views. ``port_timing.tcl`` lists a port bounded without a clock with both slacks and does not judge it. The slice's flow views change with the script, so the top is rebuilt from synthesis at the next run.

.. list-table:: Largest optimism of the trial views (ns)
   :header-rows: 1

   * - Ports
     - Corner
     - Closing run
     - Trial
     - Trial, ports driven by their slews
   * - ``rfs_slice``, all 570 checks
     - slow, typ, fast
     - 0.277, 0.108, 0.070
     - 0.017, 0.011, 0.011
     - 0.003, 0.003, 0.002
   * - ``rfs_top`` data ports, 740 checks
     - slow, typ, fast
     - 0.308, 0.208, 0.149
     - 0.034, 0.027, 0.022
     - 0.007, 0.008, 0.008
   * - ``rfs_top`` ``scan_in``
     - slow, typ, fast
     - 0.492, 0.286, 0.190
     - 0.373, 0.218, 0.127
     - 0.346, 0.197, 0.110
   * - ``rfs_top`` resets
     - slow, typ, fast
     - 3.372, 2.196, 1.561
     - 3.259, 2.111, 1.492
     - 3.259, 2.111, 1.492

With the fix the slice's views meet the 0.02 ns tolerance at every corner. The top's do not, because the lumped pin leaves 0.022 to 0.034 ns at its data ports (283 of 740 checks at the slow corner), and the scan inputs keep the slice views' slew limit. With the ports driven by the same slews on both sides, without the driving cell, the top's data ports agree within 0.008 ns. The changed ``port_timing.tcl`` reports the resets as follows:

.. code-block:: text

   ports rfs_top func slow core setup core_rst_n bounded without a clock, 11.319 here, 8.060 in the reference, not judged

Not run: the changed ``flow.mk`` was not run through ``make views``, the shift mode was not compared, and the top's views were not characterized from the slice netlists, which should remove the scan input limit. ``make check-views`` fails until the fix lands. The chip should bound ``core_rst_n`` and ``apb_presetn`` at the block's pins from the flat figures, not from the views.

Views at their causes (S18, T25)
--------------------------------

The fix was run on the S18 and T25 databases in a scratch build at commit a4b6ada plus this change. ``make views`` wrote both levels' views (the top's flow was held with ``make -o`` on ``rfs_top.final``, since the slice's new views would rebuild it), and the port comparisons ran as ``make check-views`` runs them, at one thread each. The flat references were run again in both modes.

``flow/common/abstract.tcl`` now writes every Liberty view in two sessions a corner, from that corner's own parasitics. The slice's views that the top's flow and sign-off read are its hand-off views, copied into the slice's results by ``make rfs_slice-views``. Each session first checks that every input's slew behind the SDC's driving cell lies inside the stated range, clears the constraints and reads them again without the driving cells, and writes one model for every pair of clock slew (0.02, 0.15, 0.4 ns) and input slew (0.005, 0.05, 0.15, 0.4, 0.8, 1.5 ns). The second session reads the libraries and parasitics scaled by the derates, as the trial fix did, and joins the models into one view: setup and hold tables from the derated models, clock-to-output and clock latency tables over the clock's slew from the nominal ones, ``max_transition`` on every input, and no arc on the reset ports. The ranges cover the slews that the top drives into the slices (up to 1.372 ns at ``ret_valid`` of ``u_slice2``, slow), which is why the input axis ends at 1.5 ns.

The model writer gives an output its own load axis inside the timing group where the pin's load differs from the template's. The first joined views dropped that axis and read such outputs on the template's, so their hold came out optimistic by up to 0.046 ns in the slice (``scan_out[3]``, slow) and 0.535 ns in the top (``scan_out[4]``, whose axis ends at 4.8 pF against the template's 0.6 pF). The joined view keeps each output's own axis as ``index_2``.

``scripts/port_timing.tcl`` takes the reset ports and their bounds from ``make``, holds the flat run's largest delay from each reset pin to its bound, and fails on any clocked arc of a reset in the view. With ``RFS_PORT_SLEWS`` it drives every input on both sides by a ramp at the slew that the flat run's driving cell gave it, which leaves out the view's lumped pin.

.. list-table:: Largest optimism of the views against flat timing, every port, func and shift alike (ns)
   :header-rows: 1

   * - Level
     - Checks
     - slow
     - typical
     - fast
     - Ports over 0.02 ns (slow, typ, fast)
   * - ``rfs_slice``, closing run (func)
     - 570
     - 0.277
     - 0.108
     - 0.070
     -
   * - ``rfs_slice``
     - 568
     - 0.014
     - 0.013
     - 0.008
     - 0, 0, 0
   * - ``rfs_slice``, ports driven by their slews
     - 568
     - 0.003
     -
     -
     -
   * - ``rfs_top``, closing run (func)
     - 760
     - 3.372
     - 2.196
     - 1.561
     -
   * - ``rfs_top``
     - 758
     - 0.030
     - 0.027
     - 0.021
     - 264, 192, 5
   * - ``rfs_top``, ports driven by their slews
     - 758
     - 0.012
     -
     -
     -

The resets are no longer compared at all. Their lines read as follows, and each view passes:

.. code-block:: text

   ports rfs_slice func slow reset      rst_n has no arc in the view, flat delay 1.704 bound 2.000 PASS
   ports rfs_top func slow reset      core_rst_n has no arc in the view, flat delay 0.330 bound 0.500 PASS
   ports rfs_top shift slow reset      core_rst_n has no arc in the view, flat delay 5.209 bound 6.000 PASS

The slice's views pass at every port, corner and mode. The top's scan inputs now agree within 0.030 ns (0.492 ns before), because the slice's tables hold the 1.06 ns slew at which the top drives them. The top's views stay up to 0.030 ns optimistic at its data ports, scan ports and outputs alike. That is the lumped clock pin of 0.136 pF, which leaves the view's clock about 0.03 ns late (the closing run's trace), and it goes away when the ports are driven by ramps on both sides. It remains until the first cell of ``core_clk`` stands at its pin. doc/integration.rst (Timing models) gives the chip the 0.03 ns to add.

.. list-table:: Bad inputs of the port comparison (slice, func, slow)
   :header-rows: 1

   * - Bad input
     - Result
   * - the closing run's view, with a setup and hold arc on ``rst_n``
     - FAIL, ``rst_n has 1 clocked arc(s) in the view``, and 15 interface groups over 0.02 ns
   * - the new view with every clock-to-output and clock latency value 0.05 ns earlier
     - FAIL, 7 groups, up to 0.042 ns optimistic at the outputs

Not run: ``make check-views`` was not run as one target, since its flat references had been run just before. Its abstract, GDS and hand-off netlist checks were therefore not run on these views, and the typical and fast corners were not run with ramps. The top was not rebuilt on the new slice views, and ``make signoff`` was not run.

Two settings changed after this run. The slice's ``rst_n`` is released by the top's core reset synchronizer on ``core_clk`` and budgeted like any clocked input in constraints/rfs_slice.sdc, so its view keeps its tables and the top's sign-off times the release into each slice. Only the top's ``core_rst_n`` and ``apb_presetn`` are listed as resets without arcs, and the check for a clocked reset arc was seen failing with the slice's ``rst_n`` listed but has not been run on the top's views. The clock's slew axis starts at 0.01 ns, because with its buffer at the pin the slice's ``core_clk`` sees 0.019 ns behind the SDC's driver at the fast corner, and the view script stopped on the former first point of 0.02 ns.
