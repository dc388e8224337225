Integration notes
=================

``rfs_top`` is delivered as a hard macro for the decoder's core, built from four placements of the hardened ``rfs_slice``. The ports, their protocols and the register map are in interface.rst. This page covers what the chip needs around the block.

Hand-off
--------

Integration receives the files below. ``make views`` writes each level's set into ``build/views/rfs_slice/`` and ``build/views/rfs_top/`` from its final database (``6_final``), and does nothing while that level's final stage and the scripts are unchanged. ``make check-views`` reads every view back in a fresh session (runs/views.rst). The runs named are those of release 1.1, which is not yet signed off (README, runs/release.rst). S23 and T28 are ``make rfs_slice-final`` and ``make rfs_top-final`` (the top on S23's views) in a fresh clone with an empty build folder, from the sources of commit 0bd2af7, and ``make views`` in that run wrote both levels' files (runs/release.rst). ``LEVEL`` stands for ``rfs_slice`` or ``rfs_top``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Target
     - Run
   * - ``LEVEL.gds``
     - layout, with the SRAMs and, in the top, the slices
     - ``make views``
     - S23, T28
   * - ``LEVEL.lef``
     - abstract with signal and supply pins, obstructions and each signal pin's antenna figures (gate, diffusion and partial metal areas)
     - ``make views``
     - S23, T28
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at each corner, with setup and hold tables over the input and clock slews (Timing models)
     - ``make views``
     - S23, T28
   * - ``LEVEL.v``
     - netlist of the final database, antenna diodes included, fill and tap cells left out
     - ``make views``
     - S23, T28
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the final database at each corner
     - ``make views``
     - S23, T28
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the timer reads them on the final layout
     - ``make views``
     - S23, T28
   * - ``LEVEL_macros.txt``
     - macro instances with master, origin and orientation (the SRAM list)
     - ``make views``
     - S23, T28
   * - ``constraints/rfs_slice.sdc``, ``constraints/rfs_top_func.sdc``, ``constraints/rfs_top_shift.sdc``
     - constraints of each mode as kept in the repository
     - none
     - none
   * - ``kit/withdraw_sram.sh``
     - removes the withdrawn 1024x32 SRAM's views from an installed kit
     - ``make kit`` runs it
     - none

The Liberty views of both levels read each corner's own parasitics. The kit's extraction rules are nominal only, so the slow and fast parasitics take the extracted capacitance times 1.12 and 0.88, as sign-off does, and keep the nominal resistance. The slice's LEF and Liberty views are the ones that the top is built and signed off on. ``make rfs_slice-views`` copies them into the slice's flow results, where the top's flow and sign-off configuration read them, and the top's flow follows their content.

Each signal pin of both abstracts gives the gate area behind it inside the level (``ANTENNAGATEAREA``), the diffusion area of its driver and diodes (``ANTENNADIFFAREA``), and the metal and cut area that its net already has inside the level, by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``), taken from the final database by flow/common/lef_antenna.tcl. ``make check-views`` recomputes them from the database. The chip's router should count the partial areas against its own wire. The top's router reads the slice's gate areas, less the slice's own metal at the ratio limit, and keeps a diode beside each slice net, because its check credits a slice driver's diffusion on layers that the driver reaches only through the slice's Metal5 (runs/antenna.rst).

The slice holds four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and the top two ``RM_IHPSG13_2P_512x16_c2_bm_bist`` and four ``rfs_slice``, so the block holds eighteen SRAMs. None of the withdrawn shape is placed at either level.

The top's abstract blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 free apart from its supply pins. ``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 5 um wide at a pitch of 75.6 um, that run the full width of the die, so the chip's grid can join them along their length or at the west and east edges. The slice's supply pins are vertical TopMetal1 straps across its height, which the top joins from TopMetal2.

The mode constraints are written by the timer from the files in ``constraints/``, which read the sign-off's ``sdc.tcl``. Their port budgets count from the clock pin of one register near the mean clock arrival over the slow and fast corners (``-reference_pin``), so they serve only with the netlist and parasitics. A budget for the Liberty view counts from the clock pin instead, later by that register's clock arrival (runs/views.rst).

Timing models
-------------

Each Liberty view is written by the timer's model writer from the final database and the level's flow constraints, without their driving cells, one corner to a session. Setup and hold values carry the 5% OCV derate as sign-off applies it. A second session reads every library with its cell delays, and the parasitics with their resistance, scaled by 0.95 and 1.05, so that a setup value holds the late data and the early clock, and a hold value the reverse. Clock-to-output arcs and the clock tree's latency stay nominal, because the chip derates them as cell arcs.

Setup and hold values are tables over the clock's slew (``index_1``, at 0.01, 0.15 and 0.4 ns) and the input's slew (``index_2``, at 0.005, 0.05, 0.15, 0.4, 0.8 and 1.5 ns). Clock-to-output arcs and the clock latency are tables over the clock's slew. Every input pin states the top of its range as ``max_transition``, and the chip must drive each input inside that range. The ranges hold the slews that the ``sg13g2_buf_4`` driver of each level's SDC gives (flat timing, fast to slow corner) and the slews at which the top drives the slices (flat timing of T28 with S23, slow corner, at the slices' first cells).

.. list-table:: Input slew ranges (ns)
   :header-rows: 1

   * - Level
     - Ports
     - Range
     - Slews seen
   * - ``rfs_slice``
     - every data, test and reset input
     - 0.005 to 1.5
     - 0.010 to 0.064 behind the SDC's driver, up to 0.844 from the top (``ret_data[59]`` of ``u_slice1``, ``disp_data`` 0.657, ``ret_valid`` 0.538, ``cfg_age_cap`` 0.527, ``scan_in`` 0.326)
   * - ``rfs_slice``
     - ``core_clk``
     - 0.01 to 0.4
     - 0.019 to 0.054 behind the SDC's driver, up to 0.073 from the top's tree
   * - ``rfs_top``
     - every data, test and reset input
     - 0.005 to 1.5
     - 0.010 to 0.055 behind the SDC's driver (the highest at ``scan_in[7]``)
   * - ``rfs_top``
     - ``core_clk``, ``apb_pclk``
     - 0.01 to 0.4
     - 0.019 to 0.054 behind the SDC's driver

The top's reset ports (``core_rst_n`` and ``apb_presetn``) have no arc in its views. They are asserted asynchronously and released through a synchronizer, and any arc to a clock would hold the clock latency to the synchronizer, which no chip constraint can take out again. The chip bounds its own delay to each reset pin and adds the block's delay from the pin, which must stay within the bound below at every corner. The figure is the largest delay from the pin over its hundred worst paths in flat timing (``make check-views``, which fails above the bound). The slice's ``rst_n`` is driven by the top's core reset synchronizer and released on ``core_clk``, so its view keeps recovery and removal tables like any clocked input, and the top's sign-off times the release into each slice.

.. list-table:: Reset delay from the pin (ns), S23 and T28 flat
   :header-rows: 1

   * - Port
     - Mode
     - slow
     - typical
     - fast
     - Bound
   * - ``core_rst_n``
     - func
     - 0.274
     - 0.168
     - 0.108
     - 0.5
   * - ``apb_presetn``
     - func
     - 0.357
     - 0.218
     - 0.138
     - 0.5
   * - ``core_rst_n``
     - shift
     - 4.760
     - 2.838
     - 1.762
     - 6.0
   * - ``apb_presetn``
     - shift
     - 3.359
     - 2.076
     - 1.316
     - 4.0

In the functional mode each top-level reset reaches only its synchronizer. In the shift mode the synchronizers are bypassed and each reset reaches every flip-flop of its domain, the slices' included.

A view's arcs start at a ramp into one lumped pin capacitance, while the layout drives an RC net from the port. With the first cell of every input at its pin (specification.rst, Port cells), the views of the trial run of release 1.1 (S21 and T27) agree with flat timing within 0.006 ns (slice) and 0.008 ns (top) at every port, corner and mode, and ``make check-views`` holds every port to 0.02 ns (runs/release.rst). The chip needs no margin of its own for the views.

Pins
----

The pins of ``rfs_top`` are placed by flow/rfs_top/pins.tcl and read here from T28's final database (die 4,040 x 2,020 um). A position is the pin's centre in um from the die's south-west corner, measured along its edge (y on the west and east edges, x on the north and south edges). Bit 0 of a bus lies at the south or west end on the first of the two layers given, and the bits alternate between the two. Every signal pin is 1.0 by 0.26 um. The budgets are those of constraints/rfs_top_func.sdc and count from the mean clock arrival described under Port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Position (um)
     - Budget (ns)
     - Clock
   * - ``core_clk``
     - in
     - 1
     - west
     - Metal3
     - 1,000.02
     - clock
     -
   * - ``core_rst_n``
     - in
     - 1
     - west
     - Metal5
     - 1,020.18
     - asynchronous, at most 8.695 to the synchronizer
     -
   * - ``mv_valid``
     - in
     - 1
     - west
     - Metal3
     - 1,074.78
     - 3.5
     - ``core_clk``
   * - ``mv_ready``
     - out
     - 1
     - west
     - Metal5
     - 1,084.02
     - 3.5
     - ``core_clk``
   * - ``mv_data``
     - in
     - 96
     - west
     - Metal3, Metal5
     - 1,093.26 to 1,975.26
     - 3.5
     - ``core_clk``
   * - ``mret_valid``
     - in
     - 1
     - west
     - Metal3
     - 43.68
     - 3.9
     - ``core_clk``
   * - ``mret_tag``
     - in
     - 10
     - west
     - Metal5, Metal3
     - 50.82 to 115.92
     - 3.9
     - ``core_clk``
   * - ``mret_data``
     - in
     - 64
     - west
     - Metal5, Metal3
     - 123.06 to 577.92
     - 3.9
     - ``core_clk``
   * - ``mret_credit``
     - out
     - 1
     - west
     - Metal5
     - 585.48
     - 3.9
     - ``core_clk``
   * - ``mreq_valid``
     - out
     - 1
     - west
     - Metal3
     - 592.62
     - 3.9
     - ``core_clk``
   * - ``mreq_ready``
     - in
     - 1
     - west
     - Metal5
     - 599.76
     - 3.9
     - ``core_clk``
   * - ``mreq_data``
     - out
     - 48
     - west
     - Metal3, Metal5
     - 606.90 to 946.26
     - 3.9
     - ``core_clk``
   * - ``pix_credit``
     - in
     - 1
     - east
     - Metal3
     - 714.42
     - 4.3
     - ``core_clk``
   * - ``pix_valid``
     - out
     - 1
     - east
     - Metal5
     - 723.66
     - 4.3
     - ``core_clk``
   * - ``pix_data``
     - out
     - 64
     - east
     - Metal3, Metal5
     - 732.90 to 1,305.36
     - 4.3
     - ``core_clk``
   * - ``apb_pclk``
     - in
     - 1
     - north
     - Metal2
     - 22.08
     - clock
     -
   * - ``apb_presetn``
     - in
     - 1
     - north
     - Metal4
     - 25.92
     - asynchronous, at most 8.695 to the synchronizer
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - Metal2, Metal4, Metal2
     - 29.76, 34.08, 37.92
     - 8.0
     - ``apb_pclk``
   * - ``apb_paddr``
     - in
     - 12
     - north
     - Metal4, Metal2
     - 41.76 to 85.44
     - 8.0
     - ``apb_pclk``
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - Metal4, Metal2
     - 89.76 to 212.64
     - 8.0
     - ``apb_pclk``
   * - ``apb_prdata``
     - out
     - 32
     - north
     - Metal4, Metal2
     - 216.96 to 339.84
     - 8.0
     - ``apb_pclk``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - Metal4, Metal2
     - 344.16, 348.00
     - 8.0
     - ``apb_pclk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - Metal2, Metal4
     - 47.04, 61.92
     - 4.35
     - ``core_clk``
   * - ``scan_in``
     - in
     - 9
     - south
     - Metal2, Metal4
     - 76.32 to 192.48
     - 4.35 (bits 0 to 7), 10.0 (bit 8)
     - ``core_clk`` (bits 0 to 7), ``apb_pclk`` (bit 8)
   * - ``scan_out``
     - out
     - 9
     - south
     - Metal4, Metal2
     - 206.88 to 322.56
     - 4.35 (bits 0 to 7), 10.0 (bit 8)
     - ``core_clk`` (bits 0 to 7), ``apb_pclk`` (bit 8)
   * - ``VDD``, ``VSS``
     - supply
     -
     - west to east
     - TopMetal2
     - straps across the die (Power)
     -
     -

In the shift mode (constraints/rfs_top_shift.sdc) every port has a budget of 10.0 ns against a 40 ns clock.

Port budgets
------------

An input budget is the latest time, after a clock edge has reached the block's port registers, at which the input may change. An output budget is the time that the receiver needs before the next such edge. The earliest change (``-min``) is 0 on every output and every ``apb_pclk`` input, where an input may change as soon as the edge has reached the port registers. An input on ``core_clk`` may change from 0.2 ns before that, because a chip that times the block flat counts from a mean over all ``core_clk`` registers, the slices' included, which lies earlier than the top's own (below). Every input is timed from an ``sg13g2_buf_4`` driver and every output into 10 fF.

The sign-off command counts the budgets from the mean clock arrival at the top's own port registers, with the slices timed by their Liberty views (``signoff help timing``). The SDC names one register near that mean as ``-reference_pin`` of each budget. The means of T28 are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 4.271
     - 2.765
     - 1.939
   * - ``apb_pclk``
     - 1.504
     - 0.965
     - 0.663

A chip-level budget must therefore count from these arrivals and not from the clock ports. The worst setup slack in T28's sign-off is +0.281 ns at the slow corner, from the retire queue's SRAM ``u_retire/u_rq0`` into ``u_retire/queue_slice[6]``, which no budget reaches. The worst from a port is +0.288 ns, from ``mreq_ready`` into ``u_req_arb/count[1]``. A flat session of T28 with S23, with the session script of ``make flat-timing`` on the sign-off netlists and parasitics, reads that path at +0.570 ns, because it counts from a mean over all registers, the slices' included, which lies earlier. For the same reason the flat session has less hold at the inputs. Its worst hold slack at the fast corner is -0.062 ns, from ``mret_tag[9]`` into ``u_ret_route/ret_valid[1]``, where sign-off reads +0.054 ns. Three more hold checks from ``mret_tag[9]`` and ``mret_valid`` fail there. A chip-level budget taken from the flat mean with an earliest change of 0 therefore misses hold at these return inputs by up to 0.062 ns. The constraints now let every ``core_clk`` input change from 0.2 ns before the mean, and the top's repair stage repairs the return inputs against 0.35 ns before it. Flat timing of T31 with S23 (a build of those commits on S23's views, not a release run) keeps hold at every input, with +0.005 ns as its worst at the fast corner, from ``mv_data[75]`` into ``u_footprint/capture_base[16]`` (runs/signoff_rfs_top.rst).

Clocks
------

``core_clk`` (115 MHz) and ``apb_pclk`` (50 MHz) are asynchronous, and each has a separate tree inside the block. The chip's tree sees each clock port as one sink with the insertion delay below. The figures are T28's sign-off at the top's own registers (4,022 on ``core_clk``, 786 on ``apb_pclk``). Port skew is the largest distance of a port register's clock arrival from the mean, and sign-off allows 0.5 ns on ``core_clk`` and 0.6 ns on ``apb_pclk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ns)
     - Earliest to latest register (ns)
     - Port skew (ns)
   * - ``core_clk``
     - slow
     - 4.271
     - 3.656 to 4.600 (0.944)
     - 0.459
   * - ``core_clk``
     - typical
     - 2.765
     - 2.337 to 2.962 (0.625)
     - 0.280
   * - ``core_clk``
     - fast
     - 1.939
     - 1.603 to 2.074 (0.471)
     - 0.187
   * - ``apb_pclk``
     - slow
     - 1.504
     - 1.401 to 1.677 (0.276)
     - 0.160
   * - ``apb_pclk``
     - typical
     - 0.965
     - 0.893 to 1.076 (0.183)
     - 0.103
   * - ``apb_pclk``
     - fast
     - 0.663
     - 0.599 to 0.750 (0.151)
     - 0.082

The slices' registers lie under the top's tree and are seen only in flat timing. In a flat session of T28 with four S23 slices without the 5% OCV derate (read as runs/flat_timing.rst describes), the 11,224 slice registers receive ``core_clk`` at 3.639 to 4.439 ns (mean 3.906 ns) at the slow corner and at 1.633 to 1.976 ns (mean 1.774 ns) at the fast one. The same session reads the top's own registers as the table above gives them. Over all 15,246 ``core_clk`` registers the spread is therefore 0.961 ns at slow (3.639 to 4.600 ns) and 0.471 ns at fast (1.603 to 2.074 ns). Paths between registers of the block are timed with the arrival at each register, so the spread concerns the chip only at the ports. There each path is timed with its port register's arrival. The top's port registers lie within the port skew of the mean that the budgets count from, which the flat session reads as sign-off does. The registers behind ``scan_in[0]`` to ``scan_in[7]`` are the first flip-flops of the slices' chains and lie up to 0.479 ns (slow) and 0.186 ns (fast) before that mean. Sign-off sees them through the slice's timing model and the flat run directly. Both time these inputs with the register's own arrival and pass, so a chip-level budget that counts from the mean needs no further margin for the spread.

Scan shift runs both clocks at 25 MHz (40 ns in constraints/rfs_top_shift.sdc). Sign-off of T28 in the shift mode gives +3.877 ns of setup and recovery slack at slow and +0.036 ns of hold at fast.

Resets and configuration
------------------------

``core_rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released through a synchronizer in their domain, so their ports are bounded only by a maximum delay. They may be asserted in either order or together. Their minimum lengths, what each does alone, and the response to an access in the first cycle after a release are given in interface.rst (Resets), which also names the neighbouring interfaces that must be reset with ``core_rst_n``. The minimum length is derived in specification.rst (Reset length).

After reset, software programs the block and sets ``CTRL.CFG_VALID`` last, in the order given in interface.rst (APB registers). ``mv_ready`` stays low until the core domain has received ``CFG_VALID``. After a core reset alone the block resends the configuration to the core by itself, and after an APB reset software must program the block again (specification.rst, Configuration valid).

Retire latency, credits and tile order
--------------------------------------

The retire latency is fixed, and the rule that starts a burst's retirement is given in interface.rst (Retire timing). The T28 sign-off bench measured that latency, with no spread, for every burst of the workload. The block grants the memory controller its return credits itself (interface.rst, Memory return). The interpolator grants the output credits, and the least count that sustains one beat per cycle and the most that the block holds are given in interface.rst (Interpolator output) and derived in specification.rst (Credit loops). Beats leave in block order and in the tile order of interface.rst (Footprint and tile order).

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional use. For shift both are 1 and both clocks run at 25 MHz, with the resets inactive. ``scan_mode`` bypasses both reset synchronizers, and the reset ports then reach the flip-flops directly. ``scan_en`` drives the test enable of each clock gate (``sg13g2_slgcp_1``) and holds all gates open. Only shift is a timed mode. Capture, with ``scan_en`` at 0 and ``scan_mode`` at 1, is not constrained.

The top has nine chains. Each of chains 0 to 7 runs from its ``scan_in`` port through two chains of one slice, as the RTL joins them, and then through a share of the top's ``core_clk`` flip-flops to its ``scan_out`` port. Chain 8 holds the APB flip-flops. No chain changes clock, so none needs a lockup latch. The lengths below are those of T28 on S23, as the release run's floorplan-target check (``make check-final``) counts them on the final databases. Outside the slices T28 holds 4,022 ``core_clk`` and 786 ``apb_pclk`` flip-flops (4,808 in its sign-off), and S23 holds 2,806 in chains of 701, 702, 701 and 702.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Contents
     - Length
   * - 0, 2, 4, 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``core_clk``
     - slice chains 0 and 1 of ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` in turn, then 502 (chains 0 and 4) or 503 (chains 2 and 6) top flip-flops
     - 1,905 (chains 0 and 4), 1,906 (chains 2 and 6)
   * - 1, 3, 5, 7
     - ``scan_in[n]``, ``scan_out[n]``
     - ``core_clk``
     - slice chains 2 and 3 of ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` in turn, then 503 top flip-flops
     - 1,906
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - APB flip-flops
     - 786

The longest chain takes 1,906 shift cycles, 76.2 us at 25 MHz. The scan flush (``make scan-flush``, runs/scan_and_fourstate.rst) was run in the closing run of release 1.0 on S18's and T25's final netlists, whose chains have the same lengths, and it shifted patterns through every chain and measured these lengths. The chains and the clock gates are specified in specification.rst (Scan and clock gating).

SRAMs and kit
-------------

The block holds eighteen two-port SRAMs of the IHP SG13G2 kit. None of the withdrawn ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` is placed at either level.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Wrapper
   * - ``u_slice*/u_rob/u_bank{0,1}_{lo,hi}/u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16 (4 in each slice)
     - ``rfs_sram_512x32``
   * - ``u_retire/u_rq{0,1}/u_macro``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - ``rfs_sram_512x16``

Both wrappers use port A for writes and port B for reads, both on ``core_clk``. Their test and unused pins are tied inside the wrapper as below, so no BIST or test pin of a macro reaches a port of the block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM``
     - all ones
   * - ``A_REN``, ``B_WEN``, ``B_DIN``, ``B_BM``
     - 0
   * - ``A_BIST_*``, ``B_BIST_*`` (enables, clocks, addresses, data and masks)
     - 0
   * - ``A_DOUT``
     - unconnected

``kit/withdraw_sram.sh`` deletes every view of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` from the kit under ``PDK_ROOT``, and fails if a view is left in the kit or in the flow's platform, so that any design that still names the shape fails to link. ``make kit`` runs it before synthesis, and ``tests/kit/check_withdrawn.sh`` shows the link failure.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are horizontal TopMetal2 straps, 5.0 um wide at a pitch of 75.6 um, across the full width of the die, and the chip's grid joins them (Hand-off). Inside the block, TopMetal1 straps (2.2 um at 75.6 um) run over the top's logic and join its Metal1 rails, Metal5 straps join the retire-queue SRAMs' Metal4 supply pins to TopMetal1, and TopMetal2 joins the slices' vertical TopMetal1 supply pins. ``VDD!`` and ``VDDARRAY!`` of each SRAM are on ``VDD`` and ``VSS!`` is on ``VSS``. flow/rfs_top/pdn.tcl builds the top's grid, and specification.rst (Power grid) describes both levels.

The static IR drop limit of 3% per rail is shared between the levels as given in specification.rst (Power grid). Each level's drop is measured by sign-off with ideal supplies at the level's supply pins, on the power of the workload at the typical corner. Drop outside the block, up to its TopMetal2 pins, is not included.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Share
     - ``VDD``
     - ``VSS``
   * - ``rfs_slice``
     - S23
     - 2.0%
     - 0.110% (1.32 mV)
     - 0.116% (1.39 mV)
   * - ``rfs_top``
     - T28
     - 1.0%
     - 0.156% (1.87 mV)
     - 0.107% (1.29 mV)
   * - block, sum of the two
     - S23, T28
     - 3.0%
     - 0.265%
     - 0.223%

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power on the workload, typical corner
   * - ``rfs_top`` with its four slices
     - T28, on S23
     - 86.9 mW
   * - ``rfs_slice``
     - S23
     - 16.8 mW, of which 9.92 mW in the clock network and 0.77 mW in the SRAMs

The activity comes from the workload run without cell delays, so glitch power is not counted. The top's figure counts each slice with its own run's power.

Fill
----

The block is delivered without density fill. The final GDS of both levels (S23, T28) holds no shape on the kit's filler, no-fill or slit datatypes (22, 23 and 24) of any layer, because the flow's fill stage (``6_1_fill``) copies the routed database unchanged. Every free site of the cell rows holds a row filler cell (``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4`` and ``sg13g2_fill_8``), 26,935 in each slice and 150,570 in the top outside its slices. These are kit cells with Activ and GatPoly in their layout, and they count in the densities below. Pin shapes lie on the pin datatype (2) over drawn metal, so the density rules, which read the drawing, filler and slit datatypes, see all of the block's metal.

The density figures below are those of release 1.0 (S18 and T25), from the kit's density rules (``make density``, runs/fill.rst), since ``make density`` has not been run on release 1.1. Neither GDS holds a prBoundary or a seal ring, so the rules take the layout extent, which is the die. The top's figures include its four slices. The fill to add is the kit's minimum less the block's figure, as a share of the level's area.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's global rule (%)
     - ``rfs_slice``, S18 (%)
     - ``rfs_top``, T25 (%)
     - Fill to add in ``rfs_top`` (%)
   * - Activ
     - 35 to 55
     - 35.70
     - 33.53
     - 1.47
   * - GatPoly
     - at least 15
     - 19.86
     - 22.78
     - none
   * - Metal1
     - 35 to 60
     - 30.96
     - 26.35
     - 8.65
   * - Metal2
     - 35 to 60
     - 23.73
     - 17.42
     - 17.58
   * - Metal3
     - 35 to 60
     - 28.73
     - 21.73
     - 13.27
   * - Metal4
     - 35 to 60
     - 27.50
     - 19.52
     - 15.48
   * - Metal5
     - 35 to 60
     - 11.34
     - 9.00
     - 26.00
   * - TopMetal1
     - 25 to 70
     - 5.81
     - 5.70
     - 19.30
   * - TopMetal2
     - 25 to 70
     - 0
     - 13.12
     - 11.88

The global rules hold for the whole chip, so the chip's fill can make up these figures anywhere on the die. The window rules differ. Every 800 x 800 um window must hold 25 to 65% Activ and 25 to 75% of each of Metal1 to Metal5, and since the top measures 4,040 x 2,020 um, windows lie wholly inside it. Their fill must therefore be placed inside the block. Activ passes in every window of S18 and T25. In T25 every window is short of Metal2 and Metal5, and the lowest windows hold 21.10% Metal1, 11.52% Metal2, 14.31% Metal3, 10.88% Metal4 and 4.53% Metal5. TopMetal2 of the top holds only the supply straps, and the chip's own grid on that layer adds to it.

Sign-off extracted both levels without fill, with the kit's OpenRCX rules. These rules give a wire's capacitance against shapes beside, above and below it out to a largest spacing, which is 2.16 um on Metal1, 2.52 um on Metal2 to Metal5, 19.68 um on TopMetal1 and 24 um on TopMetal2. A fill shape that lies, in plan, further than that spacing from every shape of the block on each layer leaves the signed-off parasitics exactly as they are. That keep-away is not a fill plan, though. On S23 it leaves 0.6% of the slice's area open on any layer, and the Metal2 keep-away alone leaves 7.6%, where S18 lacks 11.3% of Metal2.

The chip's fill may therefore be placed over and inside the block on every layer, at no less than the kit's own spacings to the block's shapes (0.42 um on Metal1 to Metal5 and 3 um on TopMetal1 and TopMetal2, as the kit's filler rules give, and the Activ and GatPoly filler rules for those layers). The block's signed-off timing then no longer holds as it stands. The chip must extract the block with its fill in place, with the kit's rules and sign-off's corner factors (capacitance times 1.12 at slow and 0.88 at fast, nominal resistance), and time it with the block's constraints in both modes at the slow and fast corners. The fill's effect must fit in the margins of the release run: setup +0.281 ns and hold +0.036 ns in the top (T28), and +0.278 ns and +0.053 ns in the slice (S23). The flat session of T28 with S23 keeps +0.278 ns of setup but already misses hold by 0.062 ns at the return inputs (Port budgets), so it leaves no hold margin for the fill. Where the chip places no fill inside the keep-away above, the signed-off timing holds without this check.
