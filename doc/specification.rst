Reference-fetch scheduler specification
=======================================

The reference-fetch scheduler (RFS) fetches the reference pixels of every prediction unit of a 1080p60 HEVC/VVC decoder from DDR3L and delivers them to the motion-compensation interpolator in block order. It turns each motion item into 32-byte tile bursts, issues the bursts to the memory controller in an order that favours open rows, and retires one 64-bit beat per cycle at 115 MHz, which is one burst every four cycles. The block is built on IHP SG13G2 as two levels. ``rfs_slice`` is a hardened partition placed four times, and ``rfs_top`` holds the footprint generator, the address map, the dispatcher, the request arbiter, the return router, the retire queue, the output gather and the APB registers.

What is seen at the ports and in the registers is specified in interface.rst, which is binding and is not repeated here. Figures marked (est.) are estimates made before synthesis. They will be recomputed from the first synthesis and the first placement, and replaced here by the measured values.

RTL freeze
----------

The RTL is frozen at commit 12a4d6a, whose ``rtl/`` is the one routed and signed off in runs/signoff_rfs_slice.rst and runs/signoff_rfs_top.rst. The first full pass through layout and sign-off called for no RTL change: the slice's setup miss lies in a path that placement and repair can still shorten, coverage is complete on both levels, and every review finding has its test or run. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives it. The order between slices has changed since the freeze (commits 536f95c and 5e7c52c), because the workload's throughput fell short of one beat a cycle (runs/bench_throughput.rst). The request arbiter makes a queue head overdue after seven grants to other slices and otherwise serves the slice with the oldest work, as interface.rst states under Requests meeting on one resource. For that the slice has the outputs ``oldest_valid`` and ``oldest_seq`` and its window selects its oldest entry, so the slice was implemented again from S16 on, with new views. No other RTL has changed.

Measured figures
----------------

The first placement (runs/placement.rst, commit 4c6d517), the first full pass to GDS (runs/slice_outline.rst, runs/slice_route.rst, runs/top_route.rst and the sign-off records) and the slice built on the locked die area (S14, commit fbbceec) replaced these estimates. The measured figures below are those of the closing run, S18 (slice) and T25 (top, on S18), built in a fresh clone from commit d562025. Where a section below still gives an estimate, the measured figure here holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Placed
     - Final (routed, repaired and filled)
   * - ``WINDOW_DEPTH``
     - 32
     - 26. It brought the placed slice nearest 16,000 cells under round robin (24 gave 14,800, 32 gave 20,490). With the oldest-work arbiter 24 gives 15,848 and 26 gives 17,241, but 24 loses throughput, so 26 is kept (runs/placement.rst)
     -
   * - Slice cells
     - 16,000
     - 17,203 (S18)
     - 18,835, cell area 356,644 um2 (S18)
   * - Slice outline
     - 1,620 x 870 um
     - 1,612 x 811 um, core 1,591.68 x 786.24 um (208 rows) (S18)
     -
   * - Slice utilization (cells over the core less the SRAMs)
     - 52%
     - 46.9% (S18)
     - 55.0% (S18)
   * - Slice region densities
     - band 69%
     - band 54.3%, column gap 38.3%, west side 32.1%, east side 24.0% (S18)
     - band 63.1%, column gap 47.8%, west side 40.1%, east side 27.9% (S18)
   * - Top cells of its own
     - 13,800
     - 19,503 (T25)
     - 24,008, cell area 546,162 um2 (T25)
   * - Top outline
     - 4,100 x 2,050 um
     - 4,040 x 2,020 um, channel 373.8 um, west column 350.4 um, east column 444.8 um (T25)
     -
   * - Worst setup slack, slow corner
     -
     - slice -0.29 ns, top -0.50 ns (ideal clocks, S18, T25)
     - slice +0.389 ns and top +0.139 ns by sign-off, +0.369 ns flat (S18, T25)

The slice's outline has changed twice since the plan. At the first placement a core sized for 52% utilization (752 um tall) left the northern band too small for the window, and global routing overflowed by 3,381, so the slice returned to the plan's 1,620 x 870 um. The cells proved smaller than the estimate assumed, so that outline gave 46.2% utilization at S13 and missed the die area limit of 1,321,000 um2 when it was locked. The present outline of 1,612 x 811 um places the two SRAM rows on the south and north edges with one band between them (Floorplan), and the final slice reached 52.5% on it at S14 (runs/slice_outline.rst). The oldest-work arbiter added the window's oldest-entry select and 21 slice outputs from S16 on, and the final slice of S18 stands at 55.0%. The top's figures are those of T25, built on S18 in the outline of 4,040 x 2,020 um that the top has had since T21 (Floorplan). T20, the top on S13, had 4,080 x 2,022 um. The top's own size is given under Top size.

Data flow
---------

A motion item enters on the west edge. The footprint generator widens the unit's luma footprint by the margins of the 8-tap filter (3 samples before and 4 after, in each direction) and each chroma footprint by those of the 4-tap filter (1 before and 2 after). It clamps the footprint to the picture and walks it in tiles of 8 bytes by 4 lines, luma first. The address map turns each tile into a DDR3L bank, row and column. The bank is taken from the tile coordinates so that neighbouring tiles fall in different banks, and bank bits [2:1] name the slice, so slice n owns banks 2n and 2n+1.

The dispatcher hands the bursts to the slices in block order, gives each a 10-bit sequence number, and writes one retire-queue entry (slice number and burst attributes) per burst. A slice allocates the next slot of its reorder buffer (ROB) to each burst it receives, so its bursts retire in dispatch order, and places the request in its pending window. The window issues the oldest request that hits an open row unless an entry has reached the age cap. The top arbiter merges the four slices' requests onto the memory request port. Queue heads that seven grants have passed over go first, and otherwise the slice that holds the oldest work, in its queue or in its window, is served. Returns arrive on the west edge in any order between bursts. The return router passes each beat to the slice named in its tag, and the slice writes it into the burst's ROB slot.

The retire controller reads the retire queue in order. When the head burst is complete in its slice and four output credits are held, the burst is granted, and its four beats leave the east edge on four consecutive cycles, a fixed 8 cycles after the grant.

Footprints outside the picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each end of a widened footprint is clamped to the picture on its own. A footprint that lies wholly outside the picture therefore collapses to the edge column or row, so at least one tile is always fetched. The interpolator replicates the edge samples itself. For example, an 8x8 unit at luma x -40 to -33 is widened to -43 to -29, both ends clamp to 0, and exactly one tile column (tx 0) is fetched. Clipping the footprint to the picture would fetch nothing, and an interpolator that counted the widened footprint would expect three columns. The order and number of tiles are given in interface.rst (Footprint and tile order).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
     - Cells (est.)
   * - ``rfs_window``
     - slice
     - pending window, age matrix, open-row hit bits, age cap, one-cycle pick
     - 9,500
   * - ``rfs_bank_state``
     - slice
     - open row of each of the slice's two banks
     - 300
   * - ``rfs_rob``
     - slice
     - ROB datapath on four SRAMs, bank decode, read registers, bank select
     - 1,800
   * - ``rfs_rob_track``
     - slice
     - slot allocation, per-slot arrival bits, head count
     - 2,400
   * - ``rfs_slice`` (rest)
     - slice
     - port registers, request output queue, status
     - 2,000
   * - ``rfs_footprint``
     - top
     - margins, clamp, tile walk
     - 3,500
   * - ``rfs_addr_map``
     - top
     - picture base table, bank, row and column
     - 1,500
   * - ``rfs_dispatch``
     - top
     - slice select, per-slice skid queues, retire-queue write
     - 2,500
   * - ``rfs_req_arb``
     - top
     - four request queues, four-to-one arbiter, overdue heads first, then the slice with the oldest work
     - 1,400
   * - ``rfs_ret_route``
     - top
     - return register, slice select, return credits
     - 700
   * - ``rfs_retire``
     - top
     - retire queue on two SRAMs, read-ahead, grant, output credits
     - 1,700
   * - ``rfs_gather``
     - top
     - per-slice channel registers, four-to-one select, output register
     - 900
   * - ``rfs_apb_regs``, ``rfs_cfg_cdc``
     - top
     - APB3 registers and the crossings to and from the core domain
     - 1,600

The figures are placed counts, and the slice totals 16,000 cells and the top 13,800 (est.). The arbiter is counted at 1,400 rather than 600 because its four request queues of four 54-bit entries alone hold 864 flip-flops. Cells are counted at the first synthesis and again at the first placement, where tie cells, the scan-enable and reset buffer trees and hold repair add about 17%. ``WINDOW_DEPTH`` (32 planned, 24 to 48 accepted, 26 chosen) is set on the placed count, to bring the placed slice nearest 16,000 cells within the density bound given under Floorplan, and no lower than the workload needs. With the oldest-work arbiter, 24 entries gave 999 beats per 1,000 cycles at two of the nine seeds. The SRAM tie-offs share their tie cells.

Kit cells and macros are named only in the wrappers ``rfs_sram_512x32``, ``rfs_sram_512x16``, ``rfs_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``), ``rfs_sync`` (two flip-flops) and ``rfs_reset_sync``.

Pending window
--------------

The pick is the slice's critical loop. In one cycle the window forms::

    ready[i] = valid[i] & (any_urgent ? urgent[i] : (any_hit ? hit[i] : 1))
    pick[i]  = ready[i] & ~|(ready & older_than[i])

where ``older_than[i]`` is row i of the ``WINDOW_DEPTH`` by ``WINDOW_DEPTH`` age matrix. The winner's valid bit is cleared in the same cycle, so two hits to an open row can issue on consecutive cycles. Issuing a request to a new row changes the hit bits of that bank's entries for the next cycle. To keep the row comparison out of the loop, each entry holds a same-row vector against every other entry, written when the entry is allocated, and ``hit_next[i]`` is the winner's bit of that vector for the entries of the winner's bank. The winner's descriptor (44 bits) is selected by the one-hot grant through an AND-OR tree into the request output register, and the grant is replicated to limit its fanout.

An entry is urgent once ``AGE_CAP`` or more bursts have been numbered after it, which is the dispatcher's newest sequence number minus its own, modulo 1024. The dispatcher numbers a burst when it takes it in and writes its retire entry, so up to four numbered bursts for each slice that wait in the dispatcher's queues count too. Urgency may be seen one cycle late because, at a fixed ``AGE_CAP``, it only grows. The distance from the retire head is not used, because in steady state every window entry lies within a few dozen bursts of the head and would always be urgent.

Age cap
~~~~~~~

``AGE_CAP`` comes from its APB register and is at most the retire-queue depth. Its reset value of 64 is derived from the memory latency. The controller's read latency under load, from the request transfer to the last beat, is taken as at most L = 256 cycles (2.2 us, est.), a pessimistic figure that covers a refresh, a write drain and row misses behind other clients. It must be replaced by the controller's own figure when that is known. An entry is made urgent once it has waited as long as one such access, so reordering can at most double a burst's latency. At the sustained rate of one burst every 4 cycles that wait is L / 4 = 64 numbered bursts. When the dispatcher runs faster, as it does after a stall, or holds bursts in its queues, an entry turns urgent sooner, which only brings the order closer to dispatch order.

The age cap bounds the wait in the window only. A request that leaves its window just short of the cap is not urgent, and it then waits in the arbiter's queue behind the heads of other slices. With urgent heads always served first, runs of urgent requests from the other slices held such a queue head for up to 429 cycles in the sustained workload, long enough to stall the retire head (runs/bench_throughput.rst). The arbiter therefore serves the slice with the oldest work, which is the older of its queue head and the oldest entry of its window. Each request carries its sequence number, and each slice reports the sequence number of its oldest window entry. Ages are taken from the dispatcher's newest number, and they never wrap, because at most 1,024 bursts lie between the dispatcher's intake and the retire grant, so no age exceeds 1,023. The arbiter registers each slice's oldest entry, since that bus crosses the channel, and so orders on the window as it was one cycle earlier. A slice whose window holds the oldest burst is then granted its younger queue heads, which returns its request credits sooner. To keep a bound, a queue head that seven grants to other slices have passed over is overdue and goes ahead of the age order. It is taken at most ten grants after it reached the head of its queue, because each of the other three slices can have at most one overdue head taken ahead of it. The urgent bit that a request carries to the controller does not change the order between slices.

The retire queue bounds the cap from above. A bypassed burst holds the retire head, and the dispatcher can run past it only until a slice runs out of ROB slots. A footprint one tile column wide maps onto two slices, so in the worst case 2 x 256 = 512 bursts can be dispatched past a stalled head. The cap, plus the bursts dispatched while the urgent entry makes its round trip ((L + 20 + 40) / 4 = 79, with about 20 cycles of the block's own pipeline and up to ten grants of about 4 cycles each at the arbiter, est.), must stay below that, so values above about 430 can stop the dispatcher on such traffic.

Note that when every window is full and the traffic is spread over four slices, an entry ages by about 4 x 32 = 128 dispatches while its window turns over once in dispatch order. With the reset value, the older half of a full window is then urgent and the pick follows dispatch order until the windows drain below half. Software that prefers row hits under sustained back-pressure can raise ``AGE_CAP`` to between 128 and 440.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Organization
   * - ``u_slice*/u_rob/u_bank{0,1}_{lo,hi}``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16
     - per slice 1,024 beats of 64 bits (8 KB), two deep by two wide
   * - ``u_retire/u_rq{0,1}``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - 1,024 entries of 16 bits, two deep

ROB address bit 9 selects the deep bank and bits [8:0] address the macro. Port A writes returns and port B reads for retire. A read and a write never meet on one address, because a slot is read only after its arrival bit is set, which is at least three cycles after its last write. The read data is captured in a read register next to the macro's pins, and the bank select follows that register in the next stage. The retire queue is written by the dispatcher on port A and read ahead on port B into a four-entry register queue, so the macro's access time is not in the grant decision. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied off inside the wrapper. The kit script ``kit/withdraw_sram.sh`` removes every view of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` from the installed kit so that any reference to it fails to link, and the Makefile runs it before synthesis.

Retire path and latency
-----------------------

The grant is decided in cycle 0 and beat 0 is on ``pix_data`` in cycle 8. Every slice's path has the same eight registers, so the latency does not depend on the slice, the bank or the traffic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Path into it
   * - 1
     - grant
     - top, east column
     - retire-queue register queue, head counts, output credits
   * - 2
     - slice read command
     - slice, next to its pins
     - across the channel from the east column, up to 2.4 mm (est.)
   * - 3
     - SRAM port B address (inside the macro)
     - slice, SRAM
     - from the north pins to the four macros, up to 1.5 mm (est.)
   * - 4
     - read register
     - slice, band between the SRAM rows
     - SRAM access, 6.62 ns
   * - 5
     - slice output register, after the bank select
     - slice, next to its pins
     - bank select and the climb to the north pins, up to 1.5 mm (est.)
   * - 6
     - channel register of that slice
     - top, central channel
     - slice pin to the register beside it
   * - 7
     - gather register, after the four-to-one select
     - top, east column
     - along the channel, up to 2.0 mm (est.)
   * - 8
     - output register
     - top, east edge
     - gather to the east edge

Nothing after the grant can stall, because port B serves only retire reads and the four output credits are taken at the grant. Each slice reports how many complete bursts stand at its ROB head through a registered output. The report reaches the retire controller five cycles after a grant, so the controller subtracts its own grants of the last four cycles. The retire-ready rule at the ports is given in interface.rst (Retire timing).

Credit loops
------------

The return loop runs from a beat on ``mret_valid`` in cycle c to its credit on ``mret_credit`` in cycle c + 2 and then through the controller, which is taken to need two more cycles before it can send the beat that the credit pays for (est.). The loop is therefore about 4 cycles, and 4 credits would just sustain one beat per cycle. The block grants 8, which holds one beat per cycle for a controller that needs up to 6 cycles from a credit pulse to its beat. The block has no return buffer, because a slice never refuses a beat.

The output loop runs from a grant to the cycle in which the credit of its last beat can pay for a new grant. That is 8 cycles to beat 0, 3 more to beat 3, one for the interpolator's pulse and two for the pulse to reach the counter, 14 cycles in all. At one beat per cycle 14 credits are the least that covers the loop. The interface asks for 16, which is four whole bursts and still holds one beat per cycle when the interpolator answers up to three cycles after a beat. The counter holds up to 32 credits. The table gives the retire rate for an interpolator that pulses d cycles after each beat, counted cycle by cycle with ``beats_per_kcycle`` in model/rfs_ref.py.

=========  =========  =========  =========
Credits    d = 1      d = 2      d = 3
=========  =========  =========  =========
8          568        536        500
12         856        804        748
14         1,000      924        856
15         1,000      1,000      924
16         1,000      1,000      1,000
=========  =========  =========  =========

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 8.695 ns (115 MHz)
     - every slice and most of the top
   * - ``apb_pclk``
     - ``apb_pclk``
     - 20 ns (50 MHz)
     - APB registers, asynchronous to ``core_clk``
   * - ``core_clk``, ``apb_pclk`` in ``shift``
     - both ports
     - 40 ns (25 MHz)
     - the same clock names in mode ``shift``

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock, with 5% OCV derates. Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and the fast corner. The top's clock tree must balance the slices' internal insertion delay, which only their timing views and flat timing show.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1, ``scan_mode`` bypasses both reset synchronizers so that the reset ports control every flip-flop directly, and every clock gate is forced open.

``core_rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released through a reset synchronizer in their own domain. The slice's ``rst_n`` is driven by the top's synchronized core reset. ``core_rst_n`` is the decoder's core-domain reset and also resets the memory controller's request and return channels and the interpolator's input, so every credit and every burst in flight on those interfaces is dropped on both sides together. ``apb_pready`` comes from a flip-flop that resets to 0.

Configuration crosses from ``apb_pclk`` to ``core_clk`` as held data with a toggle request and a toggle acknowledge. A write to a register that the core uses completes only when its acknowledge has returned, and an access while the core domain is in reset, seen through a synchronized flag, completes with ``apb_pslverr``. After either reset is released, the APB side sends the whole configuration once, so the core's copy equals the registers. Status counters return by a snapshot request and acknowledge. Each motion item captures its picture bases and picture size when it is accepted, so a base write applies only to items accepted after its acknowledge and never splits a prediction unit.

Configuration valid
~~~~~~~~~~~~~~~~~~~

``CTRL.CFG_VALID`` is reset to 0 in both domains. Software sets it after the rest of the configuration. Every full resend sends ``CTRL`` first as 0, so that a running core stops taking items before any base changes, and last with its programmed value. ``mv_ready`` is 0 while the core's copy of ``CFG_VALID`` is 0. Without this rule, motion items were accepted with reset-value picture bases after a reset of one domain. After a core reset alone, the core's copy held reset values at the release and nothing held ``mv_ready`` low while the APB side resent. After an APB reset alone, reset values were sent to the running core. With the rule, a core reset alone stops motion input until the resend has restored the programmed values, and an APB reset alone stops it until software programs the block again.

Reset length
~~~~~~~~~~~~

Each reset must be seen by the other domain, which samples it through a two-flop synchronizer. A pulse is caught only if it spans a full period of the sampling clock plus the setup and hold window of the first stage, and the slower clock is ``apb_pclk`` at 20 ns. The minimum of 80 ns in interface.rst (Resets) is four ``apb_pclk`` periods. The APB side therefore samples a core reset at least three times and registers it before the release, and a reset of the APB side spans nine ``core_clk`` periods.

Floorplan
---------

Slice
~~~~~

The four ROB macros form two rows along the outer edges of the slice. Bank 0 runs along the south edge, mirrored (MX) so that its pins face north, and bank 1 runs along the north edge (R0) with its pins facing south. Each macro has all of its signal pins on one long edge (Metal2) and its supply pins on Metal4 (``VDD!``, ``VDDARRAY!``, ``VSS!``), and blocks Metal1 to Metal4. The low halves form the west column and the high halves the east column, with a gap of 100 um between the columns and 60 um at each side.

The band between the two rows is 343 um tall and holds the window, the bank state, the ROB datapath with its read registers and bank select, ``rfs_rob_track``, the return write path and the request output. Both rows face the band, so no net between the logic and an SRAM crosses a bank. Only the slice's port nets pass bank 1, through the sides and the column gap, to the pins on the north edge. Banks stacked in the south of the slice, with a channel between them and the window in a band above them, overflowed global routing over bank 1 at this height in every variant tried, because the window and ``rfs_rob_track`` then shared that band and their nets crossed bank 1 (runs/slice_outline.rst).

The width of the slice is set by the SRAM columns and the gaps, and its height by the specification's die area limit of 1,321,000 um2. The macro is 685.49 by 219.77 um (150,650.1 um2).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core width
     - 2 x 685.49 + 100 + 2 x 60 = 1,591, rounded up
     - 1,592 um
   * - die width
     - core and a 10 um margin on each side
     - 1,612 um
   * - die height at the limit
     - 1,321,000 / 1,612
     - 819.5 um
   * - die height
     - 8.5 um below the limit
     - 811 um
   * - die area
     - 1,612 x 811, 1.0% below the limit
     - 1,307,332 um2
   * - core
     - 10 um in from each edge, snapped to the site grid of 0.48 by 3.78 um (3,316 sites by 208 rows)
     - 1,591.68 x 786.24 um
   * - core area
     - 1,591.68 x 786.24
     - 1,251,442 um2
   * - band
     - 786.24 - 2 x 219.77, less 3.25 um that keeps bank 1 on a row boundary
     - 343.45 um
   * - free area
     - 1,251,442 - 4 x 150,650.1
     - 648,841 um2
   * - utilization, placed
     - 304,554 / 648,841 (17,203 cells, S18)
     - 46.9%
   * - utilization, final
     - 356,644 / 648,841 (18,835 cells, S18)
     - 55.0%

The outline was sized on the final cell area of S13 (348,263 um2 by sign-off's count), which would give 53.7%. Utilization is standard-cell area over the core area left after the SRAMs. Standard cells include tie cells and antenna diodes and exclude fill. The floorplan check left the antenna diodes out until S14 (99 cells at S13), so its earlier counts differ from sign-off's. The 52% target is held on the final database (``make check-final``), because the clock tree, the hold buffers and the repairs add to the placed cell area, by 17% at S18. The floorplan check accepts 52% to 56% on the final database and at most 60% on the placed design.

The 65% bound on the density of every region is the plan's guard for routability at placement, so the floorplan check holds the placed design to it. After the tree and the repairs, routability is judged by the router and timing by sign-off, so the final densities are reported and not held to the bound. Global routing of S18 had no overflow. The regions are measured by ``scripts/check_floorplan.tcl`` on the free rows of each region. The sides and the gap span the full core height, so they include their share of the band.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Free area
     - Contents
     - Placed (S18)
     - Final (S18)
   * - band
     - x 10 to 1,602, y 231 to 575
     - 526,409 um2
     - window, bank state, ROB datapath, ``rfs_rob_track``, return write path, request output
     - 54.3%
     - 63.1%
   * - west side
     - x 10 to 70
     - 45,225 um2
     - return port buffers and registers
     - 32.1%
     - 40.1%
   * - column gap
     - x 756 to 856
     - 74,907 um2
     - buffers and registers of the dispatch, request, configuration, status and scan ports
     - 38.3%
     - 47.8%
   * - east side
     - x 1,541 to 1,602
     - 45,533 um2
     - retire port buffers and registers
     - 24.0%
     - 27.9%

Slice pins
~~~~~~~~~~

Every slice pin is on the north edge, on Metal2 and Metal4, and every slice port is registered. The pins lie in the three gaps beside bank 1, where Metal1 to Metal4 are free. Each group is spread evenly over its gap, 6 um in from the ends, alternating between Metal2 and Metal4 on the 0.48 um grid. In the top the returns therefore enter at the end of the slice nearest the return router, and the retire port leaves at the end nearest the gather. The oldest window entry (``oldest_valid``, ``oldest_seq``) leaves on the west side too, nearest the arbiter, because with these 21 pins in the column gap global routing overflowed beside bank 1 (runs/slice_outline.rst, S16).

.. list-table::
   :header-rows: 1

   * - Gap
     - Ports
     - Pins
     - Mean pitch
   * - west side
     - ``oldest_valid``, ``oldest_seq``, ``ret_valid``, ``ret_slot``, ``ret_beat``, ``ret_data``
     - 86
     - 0.68 um
   * - column gap
     - ``disp_*``, ``req_*``, ``cfg_age_cap``, ``stat_*``, ``core_clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 133
     - 0.67 um
   * - east side
     - ``rob_read``, ``rob_valid``, ``rob_data``, ``hd_count``
     - 69
     - 0.85 um
   * - total
     -
     - 288
     -

The slice's own port budgets are 5.0 ns for inputs and 5.0 ns for outputs.

Top
~~~

The four slices form a two by two array with a central channel running west to east. ``u_slice0`` is south-west, ``u_slice1`` north-west, ``u_slice2`` south-east and ``u_slice3`` north-east. The southern slices are placed R0 and the northern slices MX, so every slice's pins face the channel in the same order from west to east. The west column holds the motion input, the footprint generator, the address map, the dispatcher, the request arbiter, the return router and, at its north end, the APB registers. The east column holds the retire-queue macros, the retire controller, the gather and the output register. The two retire-queue macros are placed in the east column, one on each side of the channel, with their pins facing it. The channel holds the return broadcast, the dispatch bus, the slices' request buses and the channel registers of the retire path, and nothing is routed over a slice.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - west column
     - about 284,000 um2 of cells (est.) at 40%
     - 350 um
   * - east column
     - 402.61 um retire-queue macro and about 22 um on each side
     - 446 um
   * - core width
     - 350 + 2 x 1,612 + 446
     - 4,020 um
   * - die width
     - core and a 10 um margin on each side
     - 4,040 um
   * - die height
     - 4,040 / 2.0
     - 2,020 um
   * - core height
     - 2,020 - 2 x 10
     - 2,000 um
   * - central channel
     - 2,000 - 2 x 811
     - 378 um

The width follows from the columns and the slices, and the height from the aspect of 2.0, which lies inside the specification's 1.98 to 2.02. The channel takes the height that is left between the two rows of slices. The slices abut each other and the columns, since each slice carries its own 10 um margin. The southern slices stand on the core's south edge and the northern slices are flush with its north edge. The flow snaps the core to the site grid (4,019.52 by 1,995.84 um) and the slices to sites, so the channel as placed is 373.8 um and the east column 444.8 um.

The busiest cut of the channel lies between the western and eastern slices. About 440 signals cross it (est.): the return broadcast (75), dispatch to the eastern slices (2 x 52), their requests (2 x 46), the ROB data of the western slices (2 x 65), their retire commands and head counts, configuration, status and scan. Metal3 and Metal5 give 4.76 horizontal tracks per um, so the 373.8 um channel holds about 1,780 tracks and the cut uses about 25% of them. The rest is left for the channel registers, the buffer trees of the return broadcast, the clock trunk and the escape of the slices' pins.

The top's ports sit as follows: the motion input in the north half of the west edge, both memory-controller ports in its south half, the clock and core reset in its middle, the interpolator output on the east edge, APB at the west end of the north edge and scan on the south edge.

Port cells
~~~~~~~~~~

Every input of both levels drives one cell, a buffer that stands at its pin, so that the pin's capacitance in the Liberty views is that buffer's input and a short stub, and the chip's driver sees no wire of the block. Inputs that synthesis leaves without a buffer of their own (the clocks, and the test controls held by case analysis) get one after global placement (flow/common/port_cells.tcl), an ``sg13g2_buf_16`` on a clock and an ``sg13g2_buf_4`` elsewhere. The net between pin and buffer is kept from repair, so no cell is added ahead of the buffer. Apart from an antenna diode, no other cell may load that net, and the buffer's input must lie within 150 um of the pin's centre (Manhattan distance). The slice's pins stand 13 um outside its rows, up to 133 buffers share the rows below one pin group, and legalization and the later repairs move them further, the more so where repair sizes them up. The farthest first cell lay 60.4 um from its pin in S19, 79.3 um in S21 and 104.4 um in S22, and 37.9 um in the tops T26 and T27. ``make check-final`` holds both final databases to this bound. The electrical criterion is the views read-back, in which the lumped pin of each view must agree with flat timing within 0.02 ns.

Top size
~~~~~~~~

The plan estimated about 13,000 cells for the top's own logic. The measured counts of T25 (the top on S18) are below, by unit at synthesis (``1_synth.odb``), placement (``3_place.odb``) and the final database (``6_final.odb``). Fill is not counted. Cells at the top of the hierarchy are the port buffers, the tree, hold and antenna cells that the flow adds outside any unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis
     - Placement
     - Final
   * - ``u_footprint``
     - 4,004
     - 4,134
     - 4,233
   * - ``u_req_arb``
     - 3,833
     - 4,595
     - 4,824
   * - ``u_apb_regs``
     - 3,809
     - 4,464
     - 4,801
   * - ``u_dispatch``
     - 2,790
     - 3,115
     - 3,403
   * - ``u_gather``
     - 1,004
     - 1,248
     - 1,338
   * - ``u_addr_map``
     - 453
     - 478
     - 489
   * - ``u_retire``
     - 289
     - 418
     - 506
   * - ``u_ret_route``
     - 138
     - 158
     - 168
   * - top of the hierarchy
     - 14
     - 893
     - 4,246
   * - total
     - 16,334
     - 19,503
     - 24,008

Synthesis gives 16,334 cells, 26% above the estimate. The APB registers hold both copies of the configuration and of the status snapshot, and the arbiter's four queues of four 54-bit requests and its age order take 3,833 cells against 2,355 under round robin. Placement removes 814 synthesis buffers, adds 3,754 port and repair buffers and raises the tie cells from 12 to 241. After placement the top grows by 4,505 cells: 1,614 clock-tree cells (the tree with its 197 delay buffers, the split of over-fanout clock nets, the buffers of far clock sinks and the two delay buffers of the gather's select branch), 1,204 hold buffers, 1,547 antenna diodes (1,477 of them beside the slices' pins) and 140 repair buffers. No function was padded or cut to reach the estimate.

Timing budgets
--------------

The budgets are taken at the slow corner (1.08 V, 125 C) with 8.695 - 0.26 = 8.435 ns available in a ``core_clk`` period. Cell figures are read from the kit's slow Liberty files at 0.1 ns input slew. A register (``sg13g2_sdfrbpq_1``) has a clock-to-output time of 0.44 ns at 23 fF (0.50 ns is used for loaded outputs) and a setup time of about 0.37 ns. A level of two-input or AND-OR logic at a fanout of four takes 0.17 to 0.32 ns, and 0.28 ns is used per level (est.). A long wire repeated with ``sg13g2_buf_8`` on the platform's average signal-wire RC (2.07 ohm and 0.173 fF per um) takes about 0.45 ns per mm (est.).

SRAM read path
~~~~~~~~~~~~~~

=================================================================  =====
Item                                                               ns
=================================================================  =====
available                                                          8.435
``B_CLK`` to ``B_DOUT`` of the 512x32 macro at 0.107 ns and 10 fF  -6.62
5% late derate on the access                                       -0.33
setup of the read register                                         -0.37
left for the wire from the pin and the clock skew                  1.12
=================================================================  =====

The read register is therefore placed at the macro's pins. The 512x16 macro of the retire queue has an access time of 6.42 ns, which leaves 1.32 ns. The macro's setup times at the slow corner are 0.32 to 0.45 ns on ``A_MEN``, ``B_MEN``, ``A_WEN`` and ``B_WEN`` and below zero on the address and data inputs, so the write side and the read command have several nanoseconds of slack.

The hold times are large. At the slow corner ``A_DIN`` needs 0.98 ns and the addresses 0.85 ns, against 0.44 ns from a register at the pins, and the enables need 0.38 ns, which is within a few picoseconds of what the same register gives after derating. At the fast corner the figures are 0.36 ns against 0.20 ns. One ``sg13g2_dlygate4sd3_1`` (0.71 ns slow, 0.32 ns fast) on each timed input covers both corners, which is about 220 delay cells per slice and 75 in the top (est.).

Pick loop
~~~~~~~~~

The longest path of the loop runs from the window's registers through the pick to the hit registers of the next cycle.

======================================================  ======  =========
Step                                                    Levels  ns (est.)
======================================================  ======  =========
clock to output of the valid, urgent and hit registers          0.50
``any_urgent`` and ``any_hit`` over 32 entries          4       1.12
ready select                                            2       0.56
ready fan-out to 32 rows                                2       0.56
age-matrix row, AND and 32-input NOR                    4       1.12
grant replication                                       2       0.56
``hit_next``, AND-OR over 32 and bank select            6       1.68
setup of the hit register                                       0.37
total                                                           6.47
with 5% late derate                                             6.79
left for the wires across the band                              1.64
======================================================  ======  =========

The descriptor path is one level shorter (6.19 ns before derating), and the valid clear leaves the loop two levels after the pick (4.79 ns). The window spans up to 1.6 mm of the band, so the wire margin of about 1.6 ns is the figure that the first placement must confirm.

Top-level hops
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (est.)
     - Arrival (est.)
     - Budget
   * - grant in the east column to ``rob_read`` of ``u_slice0``
     - 2.4 mm
     - 0.50 + 1.08 + 5% = 1.66 ns at the slice pin
     - 5.0 ns (slice input)
   * - return register in the west column to ``ret_`` of ``u_slice2``
     - 2.2 mm and fanout to four slices
     - 1.6 ns at the slice pin
     - 5.0 ns (slice input)
   * - dispatcher in the west column to port A of the retire queue
     - 3.5 mm
     - 0.50 + 1.58 + 5% + 0.45 setup = 2.61 ns
     - 8.435 ns

The longest hop into a slice takes about a third of the slice's 5.0 ns input budget, and the remainder covers the clock skew between the top's registers and the slices' internal clock trees. Flat timing is run on every slice instance, because the slice's pin budget must hold in all four placements.

Known risks
-----------

The requirements name the risks below. Each is measured on the closing run's levels, S18 (slice) and T25 (top, on S18). They were built in a fresh clone from the sources of commit d562025 and signed off at commit ae510dc, which changes only the testbench, the record of sign-off figures and documents. ``make known-risks`` times both levels from their sign-off netlists and parasitics with scripts/known_risks.tcl, in mode ``func``, in one ``sta`` session for each level and corner. "Flat" means T25's netlist and parasitics with the four slice instances read from S18's. "Slice" means S18's netlist and parasitics timed alone with constraints/rfs_slice.sdc. Setup is read at the slow corner and hold at the fast one. Where a row ends at registers, its paths are read at their data pins (D) and not at their scan inputs, which time the chains. The table's earlier figures, from S14 and T21, did not make that distinction.

.. list-table::
   :header-rows: 1

   * - Risk
     - Measured
     - Action
   * - The return bus fans out from the west edge to four slices.
     - Flat, T25 with S18. Worst setup slack at the ``ret_*`` pins is +5.283, +5.125, +4.189 and +5.015 ns for ``u_slice0`` to ``u_slice3``, each from the router's ``ret_valid`` register into the slice's return clock gate, and worst hold slack is +0.611, +0.519, +0.694 and +0.623 ns. The slew at the first cell behind a return pin is at most 1.06 ns on ``ret_data`` and 1.37 ns on ``ret_valid`` of ``u_slice2`` at the slow corner, against the cells' limit of 2.51 ns. The largest load on any of the 155 return-bus drivers is 0.724 pF, on an ``sg13g2_buf_16`` repeater (limit 4.8 pF). At the west edge the worst slack from the ``mret_*`` ports is +1.736 ns of setup (``mret_valid``) and +0.229 ns of hold (``mret_data[56]``).
     - The return router drives 13 of the 75 return pins of each western slice from its registers, and all other return pins through repeaters, nearly all ``sg13g2_buf_16``. In S18, 74 of the 75 return pins of the slice enter through a hold delay cell (``sg13g2_dlygate4sd3_1``) placed by the slice's hold repair (72 in S14). The flat run of T21 with S14 missed hold by 0.013 ns from ``mret_tag[8]``, so the top's repair stage repairs the return inputs against a hold budget 0.1 ns tighter (commit 802036f).
   * - The gathered data must reach the east edge within the fixed latency.
     - Flat, T25 with S18, hop by hop. Setup slack is at least +5.652 ns on ``rob_read`` into the slices, +5.672 ns on ``rob_data`` into the channel registers (``u_slice1``), +5.282 ns from the channel registers to the gather register, +7.359 ns from the gather register to the output register and +2.867 ns from the output register to ``pix_data`` against the interpolator output budget. Worst hold slack on these hops is +0.078 ns (``u_slice2`` ``rob_data[21]`` into its channel register). The bench measures a retire latency of 8 cycles for every burst, with no spread (``bench_retire_latency_cycles`` and the goal ``retire_latency_spread_cycles`` in T25's sign-off).
     - The channel registers split the slice-to-gather hop, so no hop needs more than one cycle (Retire path and latency). No change was needed.
   * - One slice design has to meet its ports in all four placements.
     - Flat, T25 with S18. Worst slack over the slice ports, clock, reset and scan aside, is +4.904, +5.125, +4.189 and +4.555 ns of setup for ``u_slice0`` to ``u_slice3``. It lies on the return clock gate's enable in ``u_slice1`` and ``u_slice2`` and on dispatcher inputs in the others (``disp_burst_q[5]`` and ``disp_newest_q[9]``). Worst hold slack is +0.095, +0.076, +0.078 and +0.118 ns, on outputs into the arbiter (``oldest_valid`` and ``req_data``), the gather's channel registers and the retire queue's head count. Counting the paths inside each instance as well, ``make flat-timing`` on the same data reads +0.395 to +0.402 ns of setup and +0.048 ns of hold in every instance.
     - S14's sign-off failed at two port registers that global placement had drawn 640 and 787 um from their pins. The input buffer of ``disp_data[29]`` drove 345.7 fF against 300 fF, and one register gave its clock branch 220 ps of slew against 150 ps at the typical corner. A 500 um wire limit in the slice's repair stage (commit 190b8df) made global routing overflow, so the repair stage now sizes cells on long nets instead. It resizes port input buffers and port output registers on nets longer than 400 um (commits 377958b and 0efa0a3), sizes up the drivers of nets longer than 500 um (150 um to an SRAM pin) after the design repair and before the timing repair (commits e8b07a3 and d562025), and buffers clock sinks more than 600 um from their driver. In S18 it resized 33 input buffers, 21 output registers and 101 drivers and buffered no clock sink, and sign-off found no pin over its capacitance or slew limit.
   * - Four SRAM strips in each slice block Metal1 to Metal4 and have their pins on one edge.
     - S18. Global routing converged with no overflow after 13 extra iterations (40.9% of 518,078 resources used). Detailed routing ended with 0 violations after the repair stage's reroute, and sign-off found 0 opens, shorts and router rule violations, a clean DRC run of 862 rules, a clean LVS and no antenna violation. The strict antenna check (``make antenna-rfs_slice``) found no violation in S18's GDS. Pin access found an access point for each of the 65,040 standard-cell pins and for every macro pin.
     - With stacked banks, global routing overflowed over bank 1 in all variants tried (2,889 to 7,400, or not converged). The banks now stand on the south and north edges with their pins facing one 343 um band, so only the slice's port nets pass bank 1, through the sides and the column gap (Floorplan, runs/slice_outline.rst). The arbiter's ``oldest_*`` outputs brought the overflow back at the column gap (167 with those pins on the west side), where global placement had filled the gap beside bank 0 with window cells. Partial blockages (20% beside bank 0 and 50% beside bank 1) now hold the gap sparse during global placement and are deleted before legalization (commit e8b07a3). The strict antenna deck found ratios above 220 at bank 1's pins in S15 and S17, so the slice's antenna repair counts the SRAM pins' internal Metal2 and holds their outside wire to 85% of the ratio (commit d562025).
   * - The rebank adds a bank decode and a select after the read register without adding a cycle.
     - Slice, S18. Setup slack is +0.808 ns from the macro's read clock through ``B_DOUT`` into the read register (``u_bank0_lo``), +5.204 ns from a read register through the bank select into ``rob_data`` and +3.573 ns from ``captured_bank`` into ``rob_data`` (fanout 8, five buffers taking 2.83 ns of 4.06 ns). Hold slack is +0.238 and +0.497 ns on the last two.
     - The bank select follows the read register in the next stage, so the macro's access keeps its cycle to itself (SRAM read path, 1.12 ns left in the estimate). No change was needed.
   * - The one-cycle pick drives a wide descriptor mux at high fanout.
     - Slice, S18. Setup slack into the winner registers is +0.389 ns, from ``entry_urgent[22]`` to ``winner_row[5]`` through 27 cells, 9 of them buffers that take 2.76 ns of the 7.67 ns data delay. The same path is the worst into the descriptor and the worst in the slice's sign-off. Into the hit registers of the next cycle the slack is +0.585 ns (27 cells, 5 buffers, 1.69 ns). No net on these paths drives more than 8 loads. Hold slack into the winner registers is +0.157 ns. The pick of the top's request arbiter, from registers into its credit and ``mreq_*`` registers, has +0.606 ns of setup (flat, T25 with S18), from ``read_index[2]`` to ``mreq_data[43]`` through 45 cells, 12 of them buffers that take 2.12 ns of the 7.01 ns data delay, with no net over 8 loads.
     - The grant is split into a select copy and an update copy (Pending window), and repair buffers the rest to the kit's fanout of 8. The pick loop was estimated with 1.64 ns left for the wires across the band. Its slack was 0.77 ns in S14 and is 0.39 ns in S18, where the worst path starts at the urgency bits. No change was needed.

Power grid
----------

In the slice, the Metal1 rails are strapped to TopMetal1, which runs vertically and forms the slice's supply pins. Metal5 straps cross the SRAMs' Metal4 supply pins and join TopMetal1. The top adds TopMetal1 straps over its own logic and TopMetal2 straps across the die, which are the top's supply pins and join the slices' TopMetal1 through a macro grid with connections only. Slice signals use Metal1 to Metal5, and top-level signals Metal1 to TopMetal1, so TopMetal2 is left to the chip's power.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add along the path from the top's pins to a slice's cells.

=========  =====  ============  ===================================================
Level      Share  At 1.20 V     Path
=========  =====  ============  ===================================================
rfs_slice  2.0%   24 mV         TopMetal1 pins, Metal5 straps, Metal1 rails
rfs_top    1.0%   12 mV         TopMetal2 pins and straps, TopMetal1, macro grid
block      3.0%   36 mV
=========  =====  ============  ===================================================

The slice takes the larger share because the slices draw most of the current (64,000 of the 77,800 cells and 16 of the 18 SRAMs) and spread it through thin layers (0.135 ohm per square on Metal1 and 0.103 on Metal5). The top's share is spent mostly on TopMetal2, at 0.0145 ohm per square. Each level is checked against its own share.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop of the ``sg13g2_sdfrbpq`` family, and every register group of eight bits or more with a load enable is behind ``rfs_clock_gate``. Each slice has four chains, declared in its RTL. The top has nine chains at its ports, each within one clock domain. Chains 0 to 7 each run from their ``scan_in`` port through two slice chains, as the RTL joins them, and then through a share of the top's own core flip-flops to their ``scan_out`` port. Chain 8 holds the APB flip-flops. The slices' scan inputs therefore keep the RTL's connections, and only the top's ``scan_out`` ports are rewired by stitching. Chains are stitched by placement and never end on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Flip-flops per chain (est.)
     - Flip-flops per chain, placed
   * - slice, 0 to 3
     - 4,280 slice flip-flops in four chains (est.), 2,806 placed (S18)
     - 1,070
     - 701 or 702
   * - top, 0 to 7
     - two slice chains and one eighth of 2,900 top core flip-flops (est.), 4,022 placed (T25)
     - 2,140 + 360 = 2,500
     - 1,403 + 502 or 503 = 1,905 or 1,906 (T25)
   * - top, 8
     - APB flip-flops
     - 800
     - 786

Chains 0 to 7 are balanced within 10%. Their slice parts are equal, so only the split of the top's own flip-flops varies, by at most 250 flip-flops per chain. The largest groups of top flip-flops are the four request queues (864 in T25), the core's copy of the configuration (about 550), the dispatcher's skid queues (about 420) and the gather's channel, select and output registers (390). At 25 MHz the longest chain takes 1,906 shift cycles, which is 76 us per load. No chain changes clock, since chains 0 to 7 hold only ``core_clk`` flip-flops (the slices' included) and chain 8 only ``apb_pclk`` flip-flops, so no chain needs a lockup latch. The scan ports that the RTL leaves unread (``scan_in``) or ties low (``scan_out``) get a port buffer when the chains are stitched.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Limits
     - Instances
   * - ``rfs_slice``
     - ``signoff/rfs_slice.toml``, ``designs/rfs_slice.json``
     - ``signoff/rfs_slice.limits.toml`` (locked)
     - ``u_slice0`` to ``u_slice3``
   * - ``rfs_top``
     - ``signoff/rfs_top.toml``, ``designs/rfs_top.json``
     - ``signoff/rfs_top.limits.toml`` (locked)
     - top

The slice is tested where it stands, by the top's testbench (``instance = "dut.u_slice0"``). Every run that retires data prints ``FIGURE retire_latency_cycles``, and a run fails when any burst's latency differs from 8. Flat timing across the hierarchy, utilization, clock-pin slew and the scan flush are checked by the project's own scripts.

The sustained workload (``+test=workload``) sends nine streams in one simulation, from seed ``+seed`` (1 by default) to ``+seed`` + 8. Each stream is a coding-tree-unit walk of at least 5,000 bursts, drawn from its own seed just before it is sent, with 8 return credits and 16 interpolator credits. A stream is measured between its 40% and 80% bursts, a window of at least 2,000 bursts (8,000 beats) that opens after the reorder lag has built up and closes about a retire queue ahead of the stream's end. The count is rounded down, so one 4-cycle gap in the window gives 999 beats per 1,000 cycles. The run prints each stream's count on a line of its own and then ``FIGURE beats_per_kcycle`` as the lowest of the nine, which is judged against the throughput goal. The retire latency is judged over every burst of every stream.

The arbiter's rule between slices is checked from the order of requests at ``mreq`` alone, since the testbench does not look inside the design. The check applies where every burst was dispatched before the memory ran, in the stalled rounds of ``+test=agecap`` and ``+test=rowhit``. There each slice's queue head and window follow from the port order, and every grant is judged against the overdue rule, the oldest-work order and the bound of ten grants. The queue depth is taken as a range, because the top's delays from a grant to ``req_credit`` and from a request to its queue are not specified, and a round fails if it judged fewer than 40 grants. Grants under random traffic are not judged, which is a known gap of the testbench.

The core is reset between streams (``core_rst_n`` alone, 80 ns), and the next stream is sent once ``STATUS`` shows the core out of reset. Its first item waits for ``mv_ready``, which rises only after the resend. Draining to idle would not be enough, because an idle core keeps its open rows, its slot and sequence counters and the arbiter's passed-over counts, so the first bursts of a stream would depend on the stream before it. A core reset returns all of these to their reset values (Resets and the arbitration rules in interface.rst) and resets the memory-controller and interpolator models with them. The core's configuration after the resend equals the programmed one, so each stream starts from the state of a run of its own and gives the same count. ``+seed=N +seeds=1`` runs stream N alone.

Reference model
---------------

model/rfs_ref.py holds the footprint with its margins and clamps, the tile walk in block order, the address map, the window's issue rule and the output credit loop. model/gen_cases.py writes the case files in tests/cases from it for the configuration used by ``+test=cases`` (``PIC_SIZE`` 1920 by 1080, ``AGE_CAP`` 64, ``BASE[n].LUMA`` = n x 0x0100, ``BASE[n].CHROMA`` = 0x8000 + n x 0x0100). Each line of NAME.items.hex is one ``mv_data`` word, and each line of NAME.bursts.hex one expected burst in block order as ``{5'b0, bank[2:0], row[15:0], col[7:0]}``. ``python3 -m pytest model/`` runs the model's tests, one of which regenerates the case files and compares them with those in the tree.
