Flat timing and clock-pin slew
==============================

Sign-off times each level alone, and the top sees each slice only through its Liberty view. Paths between the top and a slice's own registers, and the slice's registers under the top's clock tree, are therefore timed by the project's own flat run. ``make flat-timing`` links ``rfs_top`` with all four slice instances read from the slice's netlist, reads the top's parasitics and the slice's parasitics once for each instance (``read_spef -path u_sliceN``), applies the top's SDC of each mode with propagated clocks, and reports setup and hold at the slow and fast corners. Each session also writes the worst path through the slices' output pins and the worst through their input pins (``CHECK_edge_from_slices.rpt`` and ``CHECK_edge_into_slices.rpt``), and fails if either finds no path. ``make clock-slew`` reports the slew at every pin of the clock network of the slice alone and of the flat top, at the slow, typical and fast corners in both modes. Both run in ``sta`` (OpenSTA 3.1.0), one session for each mode and corner, and write to ``build/timing/``.

T31 with four S23 slices
------------------------

``make flat-timing`` on T31's sign-off netlist and parasitics (working build, commit 3192848) with S23's passes in both modes at both corners. The core clock's inputs may now change from 0.2 ns before the mean clock arrival (release 1.1's T28 missed hold at the return inputs by 0.062 ns with 0):

.. code-block:: text

   flat rfs_top func slow setup all      wns    0.278 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  all      wns    0.005 tns      0.000 violators     0 PASS
   flat rfs_top shift fast hold  all      wns    0.005 tns      0.000 violators     0 PASS
   flat-timing: PASS

The worst hold paths are ``mv_data[75]`` into ``u_footprint/capture_base[16]`` and ``u_slice2/rob_valid`` into ``u_gather/channel_valid[2]``, both +0.005 ns. T30, the same top before the diodes on slice outputs, passed at +0.028 ns (runs/signoff_rfs_top.rst).

T25 with four S18 slices: clock arrivals
----------------------------------------

``make flat-timing`` reports slack only, so the clock arrivals of the closing run (top T25 with four instances of S18, built from d562025 and signed off at ae510dc) were read in two further ``sta`` sessions, one for each corner. They read the inputs of that run's ``make flat-timing`` with the scripts and constraints of ae510dc: sign-off's ``layout/final.v`` and ``parasitics/CORNER.spef`` of both levels, and constraints/rfs_top_func.sdc in the func mode with propagated clocks. After the flat check's own loading the derate is removed and every register's clock pin is read:

.. code-block:: tcl

   source scripts/timing_session.tcl
   unset_timing_derate
   set arrivals [::clock_arrival::latencies {}]

The arrival at a pin is taken as sign-off takes it for ``at_mean_arrival``, midway between the earliest and latest latency of the clock there. Without the derate the two are equal, and the derate leaves the midway value unchanged. The SRAMs' clock pins are counted apart.

.. list-table:: ``core_clk`` arrival at the clock pins, func, no derate (ns)
   :header-rows: 1

   * - Pins
     - Count
     - Slow
     - Fast
   * - top's own registers
     - 4,022
     - 3.193 to 3.922 (mean 3.561)
     - 1.416 to 1.795 (mean 1.603)
   * - ``u_slice0`` registers
     - 2,806
     - 3.023 to 3.388 (mean 3.203)
     - 1.368 to 1.526 (mean 1.446)
   * - ``u_slice1`` registers
     - 2,806
     - 3.126 to 3.492 (mean 3.307)
     - 1.428 to 1.587 (mean 1.506)
   * - ``u_slice2`` registers
     - 2,806
     - 2.977 to 3.342 (mean 3.158)
     - 1.406 to 1.565 (mean 1.484)
   * - ``u_slice3`` registers
     - 2,806
     - 3.209 to 3.575 (mean 3.390)
     - 1.480 to 1.639 (mean 1.559)
   * - all slice registers
     - 11,224
     - 2.977 to 3.575 (mean 3.264)
     - 1.368 to 1.639 (mean 1.499)
   * - all registers
     - 15,246
     - 2.977 to 3.922 (mean 3.343), spread 0.945
     - 1.368 to 1.795 (mean 1.526), spread 0.428
   * - SRAM clock pins, top
     - 4
     - 3.376 to 3.390
     - 1.554 to 1.563
   * - SRAM clock pins, slices
     - 32
     - 3.137 to 3.521
     - 1.438 to 1.622

Every slice instance spreads its registers over 0.366 ns at slow and 0.159 ns at fast, and the instances differ only in when the top's tree reaches them, by up to 0.232 ns at slow (``u_slice2`` first, ``u_slice3`` last) and 0.112 ns at fast (``u_slice0`` first, ``u_slice3`` last). The top's own registers read within 3 ps of T25's sign-off (3.196 to 3.922 ns at slow and 1.419 to 1.795 ns at fast, means equal), and ``apb_pclk`` reads sign-off's figures exactly. The SRAM clock pins lie inside the range of the registers. The mean over all registers, from which the flat run counts its budgets, lies 0.218 ns (slow) and 0.077 ns (fast) before the top's own mean.

A second pair of sessions on the same inputs listed the registers on timed paths from each input (``find_timing_paths -from``) and to each output (``-to``, at most 2,000 paths per port). The top holds 361 ``core_clk`` port registers, which lie within 0.368 ns (slow) and 0.187 ns (fast) of the top's mean. Sign-off counts 359 and gives a port skew of 0.365 and 0.184 ns. ``scan_in[0]`` to ``scan_in[7]`` enter the slices, and their first flip-flops receive the clock at 3.093 to 3.335 ns (slow) and 1.418 to 1.535 ns (fast), up to 0.468 ns before the top's mean. The paths from these inputs pass in sign-off and in the flat run.

.. list-table:: Slice registers and spread, flat and without derate (ns)
   :header-rows: 1

   * - Figure
     - T21 with S14
     - T25 with S18
   * - slice registers, slow
     - 2.899 to 3.344 (mean 3.176)
     - 2.977 to 3.575 (mean 3.264)
   * - slice registers, fast
     - 1.351 to 1.540 (mean 1.453)
     - 1.368 to 1.639 (mean 1.499)
   * - spread over all registers, slow
     - 0.88
     - 0.945
   * - spread over all registers, fast
     - 0.42
     - 0.428

How the T21 figures were read is not recorded. The typical corner, the shift mode, and the early and late latencies under the derate were not read, and the slice's Liberty view was not compared with the flat arrivals at its ports.

T22 with four S15 slices
------------------------

``make flat-timing`` in the clean run of 377958b (top T22 with four instances of S15, sign-off's netlists and parasitics) passes in both modes at both corners:

.. code-block:: text

   flat rfs_top func slow setup all      wns    0.243 tns      0.000 violators     0 PASS
   flat rfs_top func slow hold  all      wns    0.153 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  all      wns    0.020 tns      0.000 violators     0 PASS
   flat rfs_top shift fast hold  all     wns    0.020 tns      0.000 violators     0 PASS
   flat-timing: PASS

T20 missed hold at the return inputs by 0.026 ns (slow) and T21 by 0.013 ns (fast), since the flat session counts the input budgets from the mean arrival of every register, which lay before the top's own port registers. The new tree brought the slices' registers close to the top's, and the repair stage now repairs the return inputs against a hold budget 0.1 ns tighter than the specification's (commit 802036f). The flat check's reference was not changed.

Inputs
------

``TIMING_SOURCE`` selects the inputs, and each of ``TIMING_TOP_NETLIST``, ``TIMING_SLICE_NETLIST``, ``TIMING_TOP_SPEF`` and ``TIMING_SLICE_SPEF`` can be set on its own.

.. list-table::
   :header-rows: 1

   * - Source
     - Netlists
     - Parasitics
   * - ``signoff`` (default)
     - ``build/signoff/LEVEL/layout/final.v``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
   * - ``orfs``
     - written from the flow's ``6_final.odb``
     - the flow's ``6_final.spef``, one file for every corner
   * - ``placed``
     - written from the newer of ``4_cts.odb`` and ``3_place.odb``
     - estimated from placement

The flow's own ``6_final.v`` leaves out the antenna diodes, whose pins its SPEF names (357 names not found on the slice), so the ``orfs`` netlists are written again from the final database with only the cells without signal pins removed. Parasitics written by OpenROAD name flat cells with unescaped slashes under ``*DIVIDER /``, which the timer takes for hierarchy, so such a file is read from a copy with the divider set to a bar, as sign-off does. A run fails on a missing file, a netlist that does not link, a slice instance that holds no cells of the slice, a parasitics name not found, a loaded driver without parasitics (tie nets excepted), a crash, or any negative slack. A run on estimated parasitics says so and fails unless ``ALLOW_ESTIMATE=1`` is given.

Routed levels
-------------

The runs on the routed levels use the ``signoff`` source: the slice S13 from build/signoff/rfs_slice and the top T14 from its own sign-off run, given as ``TIMING_TOP_NETLIST=build/signoff/rfs_top.t14/layout/final.v`` and ``TIMING_TOP_SPEF=build/signoff/rfs_top.t14/parasitics/CORNER.spef``.

.. code-block:: text

   flat rfs_top func slow setup all      wns    0.239 tns      0.000 violators     0 PASS
   flat rfs_top func slow hold  all      wns   -0.011 tns     -0.011 violators     1 FAIL
   flat rfs_top func fast setup all      wns    2.722 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  all      wns   -0.072 tns     -0.621 violators    18 FAIL
   flat rfs_top func fast hold  u_slice3 wns   -0.072 tns     -0.457 violators    11 FAIL
   flat rfs_top shift slow setup all      wns    3.044 tns      0.000 violators     0 PASS
   flat rfs_top shift fast hold  all      wns   -0.072 tns     -0.621 violators    18 FAIL
   flat-timing: FAIL

Setup holds in every slice instance (+0.239 to +0.250 ns at slow). The hold misses run from ``u_slice3``'s request outputs into the arbiter's queue registers (``u_slice3/req_data[42]`` to ``u_req_arb/entry[658]``), the same paths that the top's sign-off shows at -0.037 ns through the slice's view. The flat run reads them 35 ps worse, since it sees the slice's own clock tree under the top's. They stand in signoff/pending.

The same sources at the placed top with the first routed slice (S12) gave -0.352 ns of setup at slow in every instance, which was the slice's own miss, and no hold miss.

.. code-block:: text

   clock-slew rfs_slice func slow pins 4933 over 0 least margin 0.544 ns (0.051 against 0.595) at u_rob/u_bank1_lo/u_macro/B_CLK PASS
   clock-slew rfs_top func typ pins 28698 over 0 least margin 0.444 ns (0.032 against 0.476) at u_slice0/u_rob/u_bank1_lo/u_macro/B_CLK PASS
   clock-slew: PASS

No SDC sets a clock-path slew limit, so each pin is held to its Liberty limit, which every pin of both levels meets in both modes at all three corners. Sign-off's own limit of 150 ps at the typical corner is stricter, and it fails two pins of the top (165.5 ps).

Before routing
--------------

The runs below were made before either level was routed, on estimated parasitics.

Flat timing
-----------

The top has no clock tree yet (``3_place.odb``), so every result below is dominated by one unbuffered net from the ``core_clk`` port to 308 loads. The slice came from its clock-tree database (placed run) or from the flow's routed result with its extracted parasitics (mixed run). The flow routed the slice twice during this work: the mixed flat runs used the first result, and the clock-slew runs the second. The flat runs used ``ALLOW_ESTIMATE=1``, because the top's parasitics are estimated. These lines of the placed run's setup report (func, slow) show the net.

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
      308    3.066    1.792   11.406   11.406 ^ core_clk (in)
       64    0.337    2.111    4.107   15.513 ^ u_gather/g_channel[0].u_channel_gate.u_gate/GCLK (sg13g2_slgcp_1)
                     26.275    0.000   11.537 ^ u_retire/u_rq0/u_macro/B_CLK (RM_IHPSG13_2P_512x16_c2_bm_bist)

.. list-table:: Whole design, slice from its clock-tree database, estimated parasitics (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow
     - -9.184
     - -1470.0
     - -23.973
     - -26262.5
   * - func, fast
     - -5.389
     - -542.0
     - -19.882
     - -27574.6
   * - shift, slow
     - +3.037
     - 0
     - -23.973
     - -10129.4
   * - shift, fast
     - +5.959
     - 0
     - -19.882
     - -10799.3

With the routed slice the whole design reads -9.125 ns of setup and -23.858 ns of hold in func at the slow corner. Setup of the paths that start or end in each slice instance was -1.342, -1.512, -5.256 and -5.108 ns for ``u_slice0`` to ``u_slice3``. The eastern slices are worse because their clock pins lie at the far end of the unbuffered net, with 18.1 ns of slew at the clock pins of ``u_slice2`` and ``u_slice3`` against 9.9 ns at ``u_slice0``. In ``u_slice0`` the paths split as follows.

.. list-table:: u_slice0, func, slow, routed slice (ns)
   :header-rows: 1

   * - Check
     - Inside the slice
     - Into the slice
     - Out of the slice
   * - Setup
     - -1.342 (``u_window`` ``entry_hit[3]`` to ``winner_row_mates[14]``)
     - -0.430 (``u_retire/rob_read[0]`` to ``rob_read_q``)
     - +1.396 (``req_valid`` to the arbiter's queue gate)
   * - Hold
     - -0.424 (``u_rob_track/reading`` to ``u_bank0_hi`` ``B_REN``)
     - -5.558 (``u_ret_route/ret_valid[0]`` to ``ret_valid_q``)
     - -5.878 (``rob_data[43]`` to ``u_gather/channel_data[43]``)

The flow's report of the same slice alone gave -0.67 ns of setup. The flat run adds the top's clock at the slice pin, which carries many nanoseconds of slew until the top has its tree. None of these figures judges the design: they show only that the run links, annotates and reports every instance. The crossing hold paths are the ones that flat timing exists to find, and they must be read again once the top's tree balances the slices' insertion delay.

Clock-pin slew
--------------

No constraint file sets ``set_max_transition -clock_path``, so each pin is held to its Liberty ``max_transition``, or to the library's default where the pin has none. The binding limit is the SRAM clock pin (0.595 ns slow, 0.476 ns typical, 0.380 ns fast). The standard cells allow 2.507 ns. The timer's own slew check does not apply a ``-clock_path`` limit (its violation count on the slice stayed at 34 with a 50 ps clock-path limit added), so the script records such limits from the SDC and applies them itself.

.. list-table:: Slice routed by the flow (``orfs`` source), every mode and corner PASS
   :header-rows: 1

   * - Corner
     - Least margin
     - At
     - Largest slew on a tree pin
   * - slow
     - 0.547 ns (0.049 against 0.595)
     - ``u_rob/u_bank1_lo/u_macro/B_CLK``
     - 0.198 ns
   * - typical
     - 0.445 ns (0.031 against 0.476)
     - ``u_rob/u_bank1_lo/u_macro/B_CLK``
     - 0.148 ns
   * - fast
     - 0.358 ns (0.022 against 0.380)
     - ``u_rob/u_bank1_lo/u_macro/B_CLK``
     - 0.137 ns

The slice has 4,905 clock pins: 2,775 register clock pins, 78 clock-gate pins, 8 SRAM clock pins and 2,044 buffer pins. The flat top fails at every corner and in both modes before its tree is built, with 1,762 of 24,424 pins over the limit at the slow corner and 26.1 ns at the retire SRAMs' clock pins.

Fault runs
----------

Each fault target must see its check fail, and passes only then.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``flat-timing-fault``
     - core clock of 4 ns in a copy of the func SDC
     - setup WNS from -9.125 to -13.820 ns, the 4.695 ns by which the period shrank, FAIL
   * - ``flat-timing-fault``
     - slices read with the top's parasitics
     - FAIL, 85,786 names not found
   * - ``flat-timing-fault``
     - slice netlist missing
     - FAIL netlist missing
   * - ``flat-timing-fault``
     - the top's netlist in place of the slice's
     - FAIL, 4 instances without a Liberty view, ``u_slice0`` to ``u_slice3`` not linked
   * - ``clock-slew-fault``
     - clock-path limit of 50 ps in a copy of the slice SDC
     - routed slice from PASS (least margin 0.546 ns) to FAIL, 1,154 of 4,906 pins over

The flat faults ran on the mixed inputs, whose timing already fails, so the period fault shows the SDC being read rather than a passing design turned failing. A slice-level clock-slew run on estimated parasitics, clean in slew, ended in ``FAIL estimated slews, accepted only with ALLOW_ESTIMATE=1`` when the variable was not given.

Notes on the constraints
------------------------

The slice's SDC holds no exception that the top's lacks in either mode. The port budgets of the top's SDC count from ``at_mean_arrival``, which in a flat session takes the mean over every register, the slices' included, while the top's own sign-off run leaves the slices out as macros. Port paths in the flat run are therefore referenced to a different register than in sign-off.

Not run
-------

The ``orfs`` source of the top, and flat timing at the typical corner, which is not part of the target. The flat runs of the routed levels read the top T14 of its own variant, not a top rebuilt in place.

T20
---

After T20 was signed off (commit 0bfdef4), ``make flat-timing`` ran on the default ``signoff`` source, S13 and T20 from their sign-off runs. Setup passes everywhere and hold passes in every slice instance, but 22 input hold checks fail at the slow corner and 36 at the fast one, in both modes:

.. code-block:: text

   flat rfs_top func slow setup all      wns    0.243 tns      0.000 violators     0 PASS
   flat rfs_top func slow hold  all      wns   -0.026 tns     -0.204 violators    22 FAIL
   flat rfs_top func slow hold  u_slice0 wns    0.262 tns      0.000 violators     0 PASS
   flat rfs_top func fast setup all      wns    2.468 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  all      wns   -0.021 tns     -0.422 violators    36 FAIL
   flat rfs_top func fast hold  u_slice0 wns    0.061 tns      0.000 violators     0 PASS
   flat-timing: FAIL

Every miss runs from ``mret_data`` into the return router's port registers (``u_ret_route/ret_data``). The flat session takes the input budget from a slice register near its mean arrival, ``u_slice0/u_window/g_entry[13].slot[4]`` at 1.925 ns at the fast corner, while sign-off's mean over the top's own registers is 2.212 ns. The repair stage delays the return router's branch to the top's mean (four buffers in T20), so the inputs' hold checks are about 0.29 ns harder flat than at sign-off, where hold passes at +0.062 ns. T18 passed the same checks flat by a small margin. Why T20 falls just short was not traced further. The check was not changed. The misses stand in signoff/pending (``flat:rfs_top:hold``).

T18
---

After T18 was signed off (commit d9a9b96), ``make flat-timing`` ran on the default ``signoff`` source, the slice S13 and the top T18 from their sign-off runs. Every mode and corner passes:

.. code-block:: text

   flat rfs_top func slow setup all      wns    0.243 tns      0.000 violators     0 PASS
   flat rfs_top func slow hold  all      wns    0.220 tns      0.000 violators     0 PASS
   flat rfs_top func fast setup all      wns    2.470 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  all      wns    0.045 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  u_slice0 wns    0.045 tns      0.000 violators     0 PASS
   flat rfs_top shift slow hold  all      wns    0.220 tns      0.000 violators     0 PASS
   flat rfs_top shift fast hold  all      wns    0.045 tns      0.000 violators     0 PASS
   flat-timing: PASS

T17's miss at ``scan_in[5]`` is gone with the path itself, since the scan inputs of chains 0 to 7 now enter the slices, whose port registers sit next to their pins. ``mreq_ready`` meets hold at both corners in T18's placement and tree. The worst hold path is internal, from ``u_slice0/req_data[31]`` into the arbiter's ``u_req_arb/entry[119]`` at +0.045 ns. The flat session still counts the port budgets from the mean over all registers, the slices' included (doc/integration.rst). That mean was not measured again in T18.

T17 (``make signoff``)
----------------------

``make signoff`` at commit b152deb ran ``make flat-timing`` on the default ``signoff`` source, the slice S13 and the top T17 both from their sign-off runs of that invocation. Setup passes in every mode and corner, and hold in every slice instance:

.. code-block:: text

   flat rfs_top func slow setup all      wns    0.242 tns      0.000 violators     0 PASS
   flat rfs_top func slow hold  all      wns   -0.120 tns     -0.120 violators     1 FAIL
   flat rfs_top func fast setup all      wns    2.725 tns      0.000 violators     0 PASS
   flat rfs_top func fast hold  all      wns   -0.030 tns     -0.030 violators     1 FAIL
   flat rfs_top func fast hold  u_slice2 wns    0.057 tns      0.000 violators     0 PASS
   flat rfs_top shift slow hold  all      wns   -0.120 tns     -0.120 violators     1 FAIL
   flat-timing: FAIL

T14's 18 hold misses from the slices' request outputs into the arbiter are gone. Each remaining miss is one input port's hold check: ``scan_in[5]`` into the scan input of ``u_req_arb/entry[559]`` at the slow corner (-0.120 ns, in both modes), and ``mreq_ready`` into ``u_req_arb/mreq_valid`` at the fast corner (-0.030 ns). An input's budget counts from the mean clock arrival (``at_mean_arrival`` in the SDC). In the flat session that mean is taken over all 15,694 registers, the slices' own among them, and lies at 4.435 ns at the slow corner; sign-off, which sees the slices as macros, takes it over the top's 3,808 core-clock registers, at 5.073 ns. The capturing registers are clocked 0.88 ns after the flat mean, so their hold checks against the inputs are 0.64 ns harder in the flat session than at sign-off, where every port register is within 0.361 ns of the mean and hold passes at +0.080 ns. The flat check was not changed: the two misses stand in signoff/pending (``flat:rfs_top:hold``), and whether an integrator's budget counts from the flat or the top's own mean is for the integration note to settle.
