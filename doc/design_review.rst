Design review
=============

The architecture was reviewed against the requirements before any design work, by working concrete cases through it and recomputing its budgets. Each fault below was shown with a failing case, and the fix is now part of specification.rst or interface.rst. R11 and R12 were found on a second reading of the fixed architecture, R13 to R19 on a review of the interface specification that followed it, R20 to R23 on a review of the slice's second floorplan and the top's clock tree, and R24 to R32 on a review of the change from round robin to oldest work first between slices. Later changes to the architecture are reviewed in the same way and added here.

Testbench runs are named by their plusarg (``+test=rowhit``), and placement runs by their record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - Urgency was measured from the retire head with a cap of 64. In steady state every window entry lies 5 to 50 bursts from the head, so every entry was urgent and the pick fell back to oldest first. E1 (bank 0, row 5, older) and E2 (bank 0, row 7, open) gave two misses instead of a hit and a miss.
     - An entry is urgent once ``AGE_CAP`` bursts have been numbered after it (the dispatcher's newest sequence number minus its own), counting the bursts that wait in the dispatcher's queues. The reset value is derived in the specification (Age cap).
     - ``+test=rowhit`` (E2 issues first), ``+test=agecap`` (a bypassed entry is issued after at most ``AGE_CAP`` + ``WINDOW_DEPTH`` - 1 other issues of its slice, small caps and 0), the window model in doc/protocol_models.rst, model tests
   * - R2
     - serious
     - Return credits were one per entry of a one-register return buffer. With a credit loop of about 4 cycles, one credit gives a quarter of a beat per cycle.
     - No return buffer, because a slice never refuses a beat. 8 return credits, one returned for each beat forwarded.
     - ``+test=workload`` with exactly 8 return credits, which measures 1000 at the bench's seed since the arbiter's overdue rule, and 999 at three of nine seeds (runs/bench_throughput.rst)
   * - R3
     - serious
     - A core reset alone in mid-traffic, with the memory controller and the interpolator running, dropped returns into a register held in reset, granted again the credits that the controller still held, let an old return land in a reused ROB slot, and left the interpolator short of a half-sent burst.
     - ``core_rst_n`` also resets the controller's request and return channels and the interpolator's input. The testbench's partner models follow it.
     - ``+test=core_reset``, ``+test=both_resets``, with every beat of the traffic after the reset checked
   * - R4
     - serious
     - Two partners release their synchronized resets one or two cycles apart. Initial credits sent in the first cycle after a release were lost, and with 3 of 4 output credits the block never granted again.
     - A receiver sends its initial credits no earlier than 8 cycles after its own release. ``apb_pready`` resets to 0.
     - ``+test=release_skew`` (0 to 3 cycles of skew to each partner)
   * - R5
     - serious
     - Configuration crossed by a toggle with no acknowledge. After an APB reset alone, the core kept or dropped the old settings depending on whether the number of earlier writes was odd or even. After a core reset alone, the core ran on reset values while APB read back the programmed ones. Writes made during a core reset were lost but completed normally.
     - Toggle request and acknowledge. A core-visible write completes only on its acknowledge, and an access during a core reset completes with ``apb_pslverr``. After either reset the whole configuration is sent again.
     - ``+test=apb_reset``, ``+test=core_reset``, ``+test=both_resets`` (each with a read-back, traffic on the programmed values and an access in the first cycle after the release), ``+test=config``
   * - R6
     - serious
     - At 52% the slice's free area is 757,400 um2, but 89% of the cell area (about 350,000 um2) was placed in the northern band of 480,700 um2. That is 73% before the clock tree and repair and about 85% after. The window's 3,300 flip-flops alone took 44% of the band.
     - ``rfs_rob_track`` and the return write path moved into the SRAM channel, now about 130 um high. The placed density of every region is at most 65%, and ``WINDOW_DEPTH`` is chosen against it. The specification's estimate after the move is still 69% in the band, so the first placement decides between moving more cells into the channel and a smaller window.
     - First placement of ``rfs_slice`` with a density map per region (runs/placement.rst, runs/slice_outline.rst), floorplan check in CI, and ``make check-final`` on the routed slice, where the band is at 66.1% (open)
   * - R7
     - minor
     - The output loop from a grant to a reusable credit is about 14 cycles. With 8 interpolator credits the block delivered about 570 beats per 1,000 cycles.
     - At least 16 interpolator credits, with the loop derived in the specification. The counter holds 32.
     - ``+test=workload`` with exactly 16 interpolator credits
   * - R8
     - minor
     - A picture base written during a 128x128 unit (about 2,500 cycles of bursts) split the unit between two pictures.
     - Each motion item captures its bases when it is accepted.
     - ``+test=base_write``
   * - R9
     - minor
     - The slice and top outlines added up exactly, with no halo or core margin.
     - The outlines include margins (slice about 1.62 by 0.87 mm, top about 4.1 by 2.05 mm) and are recomputed at the first placement.
     - First placement of both levels (runs/placement.rst), then routing on 1,620 x 870 um and 4,080 x 2,022 um (runs/slice_outline.rst)
   * - R10
     - minor
     - The window depth was set on synthesized cells, but the requirement counts placed cells. Unshared tie cells for the SRAMs' unused pins (about 900 per slice) and the scan-enable and reset buffer trees add about 17%.
     - Cells are counted at synthesis and at placement, ``WINDOW_DEPTH`` is set on the placed count, and the SRAM tie-offs share their tie cells.
     - Cell counts at both stages in runs/
   * - R11
     - serious
     - Motion items were accepted with reset-value picture bases after a reset of one domain. After a core reset alone, the core's copy held reset values at the release and nothing held ``mv_ready`` low while the APB side resent. After an APB reset alone, reset values were sent to the running core.
     - ``CTRL.CFG_VALID``, reset to 0 in both domains, is set by software, and a resend sends ``CTRL`` first as 0 and last as programmed. ``mv_ready`` is 0 while the core's copy is 0.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=config``
   * - R12
     - serious
     - The number of tiles for a footprint outside the picture was undefined. An 8x8 unit at luma x -40 to -33, widened to -43 to -29, lies wholly left of the picture. Clipping sends nothing, clamping both ends to 0 sends one column, and an interpolator that counts the widened footprint expects three.
     - Each end is clamped on its own, so at least one tile is fetched, and the interpolator replicates edge samples. The order and count are in interface.rst.
     - ``+test=corners``, ``+test=cases`` (case ``corners``), model tests
   * - R13
     - serious
     - After an APB reset alone, a resend with ``CTRL`` last sent the reset bases first. For about 110 core cycles the core kept ``CFG_VALID`` at 1, and items for reference picture 0 were fetched from row 0 upwards with no error.
     - A resend sends ``CTRL`` as 0 first, so intake stops before any base changes.
     - ``+test=apb_reset``, ``+test=both_resets``
   * - R14
     - serious
     - The parser was not reset with the core. An item offered as ``core_rst_n`` fell was dropped by the block while the parser counted it as sent, and the interpolator then took the next item's pixels as this one's.
     - ``core_rst_n`` also resets the parser's motion output, so an item in flight is dropped on both sides.
     - ``+test=core_reset``
   * - R15
     - serious
     - The outcome of an APB access that met the start of a core reset was open, since the APB side sees the reset two or three of its cycles late. A write acknowledged just before the reset could read back either value.
     - An access that completes within three ``apb_pclk`` periods of the reset may end either way, a write reaches its register only when it completes without error, and the resend carries the register's value.
     - ``+test=core_reset``, ``+test=both_resets``
   * - R16
     - serious
     - The timing of ``disp_newest`` against ``disp_data`` was not fixed. A slice that saw an older ``disp_newest`` than a new burst's own number computed an age of 1023 and made every new entry urgent.
     - ``disp_newest`` is never older than any burst already sent on ``disp_valid``. The dispatcher numbers bursts at intake.
     - ``+test=rowhit``, ``+test=agecap``
   * - R17
     - serious
     - The retire queue holds 1,024 entries, but four slices of 256 slots and the per-slice skid queues can hold 1,040 bursts after their entries are written. A smoke test of the dispatcher reached 1,025 entries.
     - The dispatcher holds at most 1,024 bursts between intake and their retire grants.
     - ``+test=starvation``
   * - R18
     - minor
     - 16 interpolator credits sustain one beat a cycle only if the interpolator answers within 3 cycles. With a delay of 4, 16 credits give 940 beats per 1,000 cycles.
     - The interface requires the credit of each beat within 3 cycles and states the loop as 13 + d.
     - ``+test=workload``
   * - R19
     - minor
     - Tie-breaks among urgent requests were open, so a fixed priority was conforming and at ``AGE_CAP`` 0 could starve one slice. Odd or zero picture sizes and the counting points of the status counters were undefined.
     - Round robin among urgent and among other requests, pointer at slice 0 after reset. Odd or zero sizes are refused with ``apb_pslverr``. Each counter names its event, and the snapshot instant is bounded.
     - ``+test=agecap``, ``+test=config``
   * - R20
     - minor
     - The slice's outline was sized at 53.7% of S13's final cell area and the floorplan check accepts 52% to 56% on the final database, while the die area limit leaves room for a core of 209 rows, which gives 52.0% on S14's cells.
     - None. The specification's target is 52% or more, and S14 gives 52.5% by the corrected count. A row of margin is kept because the final cell area moves with each repair.
     - ``make check-final`` on the final slice
   * - R21
     - moderate
     - The slice's repair stage buffers only clock sinks more than 600 um from their driver. A sink 590 um away on Metal2 gives a wire ramp of up to 139 ps, which leaves little of the 150 ps clock slew limit for the driver, and S14 failed that limit with 220 ps.
     - The limit was set from S14's only outlier (787 um), since buffering from 200 um gave 156 buffers and overflowed global routing. Sign-off's clock slew check on the next routed slice decides.
     - ``clocks`` slew items of the slice's sign-off, ``make clock-slew``
   * - R22
     - moderate
     - Flat timing of T21 missed hold by 0.013 ns from ``mret_tag[8]`` into ``u_ret_route/ret_valid[1]``, which the top's own sign-off passes at +0.078 ns, and the new trunk moves the clock arrival at that register.
     - The top's repair stage repairs the return inputs against a hold budget 0.1 ns tighter (commit 802036f).
     - ``make flat-timing`` on the next routed top
   * - R23
     - minor
     - The top's core is 528 rows from y = 11.34 um, so a northern slice flush with the core's top edge is not on a row boundary, and a snapped slice would leave a gap or pass the core.
     - None. Slices are placed on the site grid in x and flush in y, and the placement check of T21 found every instance legal and inside the die.
     - sign-off ``placement`` of T21, ``make check-floorplan``
   * - R24
     - major
     - The arbiter's age order read each slice's ``oldest_seq`` straight from the slice's output register. The path then crosses the channel from a far slice and passes a 10-bit subtract, a compare and a select and three more compares before the head select, about 5.0 ns of logic at the slow corner on a stand-in, against about 4.5 ns left after the slice's output budget.
     - ``oldest_valid`` and ``oldest_seq`` are registered in the arbiter, so the order uses the window as it was one cycle earlier. The workload gives 1000 at every seed with the register (runs/bench_throughput.rst).
     - top sign-off ``slack``, ``make flat-timing``
   * - R25
     - moderate
     - The starvation bound rests on the passed-over count, which must hold at 7 and clear when its head is taken. If it wrapped, overdue heads would lose their place. An exhaustive search on a stand-in gave at most 9 grants past a head, against the 10 stated.
     - None. The count holds at 7 and clears on a pop. The stated bound of 10 is kept as the safe figure.
     - ``+test=agecap`` and ``+test=rowhit``, the bound of ten grants in their stalled rounds
   * - R26
     - moderate
     - Ages are taken modulo 1024 from ``disp_newest``. If that number were the next to be given, or could fall behind a burst already sent, a young burst would look oldest. The specification said fewer than 1,024 bursts are in flight and the interface at most 1,024.
     - ``disp_newest`` is defined in interface.rst as never older than any burst already sent. With at most 1,024 bursts in flight no age exceeds 1,023, and the specification now says so.
     - ``+test=agecap``, ``+test=workload``
   * - R27
     - moderate
     - Widths outside the change could drop the sequence number, since the arbiter's queue entries were written for 44 bits and the top declared ``oldest_seq`` as [9:0].
     - Queue entries and masks take ``$bits(slice_request_t)``, and the top uses ``SEQ_BITS``.
     - sign-off ``design`` (lint), ``+test=workload``
   * - R28
     - moderate
     - The window's one-cycle pick carries ten more bits through its descriptor select, and the new oldest-entry select is correct only while ``older_than`` orders every pair of valid entries.
     - None in the RTL. ``older_than`` is the age matrix that the urgent pick already relies on.
     - slice sign-off ``slack``, ``+test=agecap``
   * - R29
     - minor
     - The unit table kept the arbiter at 1,400 cells, and the top's and the slice's counts moved with the change.
     - Top size gives the measured counts of T23 by unit (the arbiter 3,833 cells at synthesis against 2,355 before). The unit table keeps the plan's estimates, marked as such.
     - Top size in the specification (T23)
   * - R30
     - minor
     - The pin table did not name the new slice outputs.
     - The west side row names ``oldest_valid`` and ``oldest_seq``, which were moved there from the column gap.
     - ``make check-floorplan`` (pins)
   * - R31
     - moderate
     - The age-cap limit assumed that an urgent request is taken first at the arbiter. It can now wait up to ten grants, about 40 cycles at the sustained rate.
     - The round trip is now taken as (L + 20 + 40) / 4 = 79 bursts, so values above about 430 can stop the dispatcher on the worst traffic.
     - ``+test=agecap``
   * - R32
     - minor
     - The order depends on signals inside the top, and distinct sequence numbers never tie, so the tie rule cannot be reached and mutants of it survive.
     - None. The testbench checks the order and the bound from the request order at ``mreq`` in its stalled rounds, where every burst was dispatched before the memory ran. A surviving mutant of the tie rule is listed with the mutant runs.
     - ``+test=agecap``, sign-off ``mutants``

The budgets recomputed in the review (the SRAM read path, the pick loop and the longest hop across the die), the pin counts, the east column, the SRAM gaps and the IR split were found to fit. They are derived again in the specification.
