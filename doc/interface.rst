Reference-fetch scheduler interface
===================================

The reference-fetch scheduler (RFS) receives one motion item for each reference block of a prediction unit, fetches the reference footprint from DDR3L in 32-byte tile bursts, and delivers the returned pixels to the motion-compensation interpolator in block order. This document gives what is seen at the ports of ``rfs_top`` and ``rfs_slice`` and in the APB registers. Cycle numbers count ``core_clk`` rising edges. A signal that is driven in cycle *n* is sampled at the edge that ends cycle *n*.

Ports of rfs_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core-domain reset, active low
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - 1, 1
     - core
     - west
     - motion item handshake
   * - ``mv_data``
     - in
     - 96
     - core
     - west
     - motion item
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - 1, 1
     - core
     - west
     - memory request handshake
   * - ``mreq_data``
     - out
     - 48
     - core
     - west
     - memory request
   * - ``mret_valid``
     - in
     - 1
     - core
     - west
     - return beat valid
   * - ``mret_data``
     - in
     - 64
     - core
     - west
     - return beat
   * - ``mret_tag``
     - in
     - 10
     - core
     - west
     - tag of the burst that the beat belongs to
   * - ``mret_credit``
     - out
     - 1
     - core
     - west
     - one return credit
   * - ``pix_valid``
     - out
     - 1
     - core
     - east
     - output beat valid
   * - ``pix_data``
     - out
     - 64
     - core
     - east
     - output beat, one tile line of 8 bytes
   * - ``pix_credit``
     - in
     - 1
     - core
     - east
     - one output credit
   * - ``apb_pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - north
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - north
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - apb
     - north
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - apb
     - north
     - APB3 completion and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - both
     - south
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - south
     - scan chains 0 to 8

Motion item
-----------

A motion item describes one reference block: a prediction unit, one motion vector and one reference picture. A bi-predicted unit is sent as two items. ``mv_data`` is transferred in a cycle in which ``mv_valid`` and ``mv_ready`` are both 1. The sender must hold ``mv_valid`` and ``mv_data`` until the transfer.

.. list-table:: ``mv_data[95:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - ``mv_x``
     - horizontal motion vector, two's complement, 1/16 luma sample
   * - [35:18]
     - ``mv_y``
     - vertical motion vector, two's complement, 1/16 luma sample
   * - [47:36]
     - ``pu_x``
     - left edge of the unit, luma samples
   * - [59:48]
     - ``pu_y``
     - top edge of the unit, luma samples
   * - [66:60]
     - ``width_m1``
     - unit width in luma samples minus 1 (widths 1 to 128)
   * - [73:67]
     - ``height_m1``
     - unit height in luma samples minus 1 (heights 1 to 128)
   * - [77:74]
     - ``ref_pic``
     - reference picture, index into ``BASE[0..15]``
   * - [78]
     - ``luma_en``
     - fetch the luma footprint
   * - [79]
     - ``chroma_en``
     - fetch the chroma footprint
   * - [95:80]
     - ``item_id``
     - identifier of the item, reported in ``STAT_ITEM``

The footprint depends only on the whole-sample part of each vector (``mv_x >> 4`` and ``mv_y >> 4``), because the full filter margins are added at every fraction, so the block does not read bits [3:0] and [21:18].

``mv_ready`` is 0 while the core domain is in reset and while the core's copy of ``CTRL.CFG_VALID`` is 0. An item with neither ``luma_en`` nor ``chroma_en`` is accepted and produces no burst.

Footprint and tile order
------------------------

Pictures are stored as a luma plane of W by H bytes and an interleaved CbCr plane (4:2:0) of W by H/2 bytes, with W = ``PIC_SIZE.WIDTH`` and H = ``PIC_SIZE.HEIGHT``, both even. Shifts below are arithmetic, and ``clamp(v, hi)`` is v limited to the range 0 to hi.

Luma footprint, in bytes of the luma plane::

    xi = pu_x + (mv_x >> 4)         yi = pu_y + (mv_y >> 4)
    x0 = clamp(xi - 3, W - 1)       x1 = clamp(xi + width_m1 + 4, W - 1)
    y0 = clamp(yi - 3, H - 1)       y1 = clamp(yi + height_m1 + 4, H - 1)

Chroma footprint, in chroma samples (each two bytes of the CbCr plane)::

    cw = (width_m1 >> 1) + 1        ch = (height_m1 >> 1) + 1
    xc = (pu_x >> 1) + (mv_x >> 5)  yc = (pu_y >> 1) + (mv_y >> 5)
    x0 = clamp(xc - 1, W/2 - 1)     x1 = clamp(xc + cw + 1, W/2 - 1)
    y0 = clamp(yc - 1, H/2 - 1)     y1 = clamp(yc + ch + 1, H/2 - 1)

Each end is clamped on its own, so a footprint that lies wholly outside the picture is reduced to the edge column or row, and at least one tile is always fetched. The interpolator replicates edge samples itself. A tile is 8 bytes wide and 4 lines high. The luma tiles are columns ``x0 >> 3`` to ``x1 >> 3`` and rows ``y0 >> 2`` to ``y1 >> 2``. The chroma tiles are columns ``x0 >> 2`` to ``x1 >> 2`` and rows ``y0 >> 2`` to ``y1 >> 2`` of the CbCr plane.

The block order is the order in which items are accepted. Within an item the luma tiles come first, then the chroma tiles. Each footprint is walked in raster order: tile rows from top to bottom, and within a row from left to right. Each burst is four beats, and beat k is line k of the tile (8 bytes, the lowest address in ``pix_data[7:0]``).

Address map
-----------

A DRAM row holds 8 KB, so the eight rows with one row number form a region of 512 bytes by 128 lines. For a tile in column tx and row ty of a plane::

    stride = (W + 511) >> 9
    bank   = {ty[0], tx[1:0]}
    col    = {ty[4:1], tx[5:2]}
    row    = base + (ty >> 5) * stride + (tx >> 6)      (modulo 2^16)

``base`` is ``BASE[ref_pic].LUMA`` for luma tiles and ``BASE[ref_pic].CHROMA`` for chroma tiles. Bank bits [2:1] name the slice, so slice n owns banks 2n and 2n+1. Each item uses the bases, picture size and stride that were in force in the core domain in the cycle it was accepted. A base written later applies only to items accepted after the write has completed on APB.

Memory request
--------------

A request is transferred in a cycle in which ``mreq_valid`` and ``mreq_ready`` are both 1. ``mreq_valid`` and ``mreq_data`` are held until the transfer. Every request is a read of one 32-byte burst (burst chop 4 on a 64-bit channel).

A slice holds four request credits, and a credit can carry another request of its slice six cycles after the arbiter has taken the one before. One slice alone therefore sends at most four requests in any six cycles. The exception is the start of a run after ``mreq_ready`` was 0: the request held on the port and four queued requests of the slice leave on five consecutive cycles, and then four in every six. Requests of two or more slices can fill every cycle.

.. list-table:: ``mreq_data[47:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``col``
     - burst column within the row (column address bits [9:2])
   * - [23:8]
     - ``row``
     - row address
   * - [26:24]
     - ``bank``
     - bank address
   * - [36:27]
     - ``tag``
     - {slice[1:0], slot[7:0]}, returned with the data
   * - [37]
     - ``urgent``
     - the request was picked because it had reached the age cap
   * - [38]
     - ``row_hit``
     - the slice expected the row to be open
   * - [42:39]
     - ``row_pending``
     - requests to the same bank and row still waiting in the slice's window after this one, saturated at 15
   * - [43]
     - ``chroma``
     - the burst belongs to a chroma footprint
   * - [47:44]
     - ``ref_pic``
     - reference picture of the burst

The controller is expected to leave a row open after a request (open-page policy). ``row_pending`` lets it close a row early when the count is 0.

Memory return
-------------

The controller returns the four beats of a burst in order (beat 0 first), and never interleaves the beats of two bursts. Cycles without ``mret_valid`` may fall between the beats of one burst. Bursts may return in any order. ``mret_tag`` carries the request's tag on every beat.

The block is the receiver of a credit interface. One credit is one beat. The controller starts with no credit after reset and may send a beat only while it holds a credit. The block grants 8 credits, as one pulse of ``mret_credit`` a cycle, starting no earlier than 8 cycles after its own synchronized reset release, and then returns one credit for each beat that it has accepted. The block never refuses a beat and has no return buffer. A beat on the port in cycle c is returned as a credit on ``mret_credit`` in cycle c + 2.

Interpolator output
-------------------

The block is the sender of a credit interface. It starts with no credit after reset, and each ``pix_credit`` pulse gives one. A burst is granted only with four credits, so the interpolator must grant at least 4 for any beat to leave. It must grant at least 16, and return the credit of each beat within 3 cycles of the beat, for the block to sustain one beat a cycle. At most 32 may be outstanding. It must send its initial credits no earlier than 8 cycles after its own reset release, as ``core_rst_n`` resets both sides. ``pix_valid`` marks a beat, and the four beats of a burst leave on four consecutive cycles.

One beat a cycle is a long-run rate. It assumes a controller that returns one beat a cycle on average, with a read latency no longer than the 256 cycles that the specification takes for the age cap. Each time reordering holds the retire head longer than it has been held before, the output has a gap, and a controller that returns one beat a cycle does not make it up later.

Retire timing
-------------

A burst's retire slot is ready in the first cycle t in which all of these hold:

- every earlier burst of the block order has been granted, and the previous grant was in cycle t - 4 or earlier;
- the last beat of the burst was on ``mret_valid`` in cycle t - 5 or earlier;
- the number of ``pix_credit`` pulses in cycles up to t - 2, less four for each earlier grant, is at least 4.

The burst is granted in that cycle, and its beat 0 is on ``pix_valid`` in cycle t + 8, beats 1 to 3 in cycles t + 9 to t + 11. The retire latency is exactly 8 cycles for every burst, whatever the slice, bank or traffic. At one beat a cycle the block needs 13 + d interpolator credits, where d (at most 3) is the interpolator's delay from a beat to its credit pulse, because the loop from a grant to a credit that can be used again is 13 + d cycles: 8 to beat 0, 3 more to beat 3, d for the interpolator's pulse and two for the credit to reach the counter.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two bursts on one bank and row in one slice's window
     - Both are issued, the older first, since both hit or miss together and the older is urgent no later than the younger. Data for each goes to its own slot and leaves in block order.
   * - Two bursts of one tile (overlapping footprints of two items)
     - Both are fetched. No burst is merged with another.
   * - A return beat and a retire read on one ROB slot
     - Cannot meet. A slot is read only after its fourth beat has been written, and is written again only after it has been read and dispatched anew.
   * - A write to ``BASE`` or ``PIC_SIZE`` while an item is being walked
     - The item keeps the values it captured at acceptance. Items accepted after the APB write completes use the new values. Whether an item accepted while the write is in progress uses the old or the new value is free.
   * - Returns for two slices in consecutive cycles
     - Each beat goes to its own slice, and neither waits.
   * - Two slices requesting in one cycle
     - A queue head that seven grants to other slices have passed over is overdue, and overdue heads go first. Among the overdue heads, or among all heads when none is overdue, the arbiter takes the slice with the oldest work, and the lower slice number when two are equal. A slice's work is its queue head and, if its ``oldest_valid`` was 1 in the cycle before, the burst that its ``oldest_seq`` showed then. The age of a burst is the newest sequence number minus its own, modulo 1024. The ``urgent`` bit that a request carries does not change the order. A queue head is passed over by at most ten grants to other slices, seven before it is overdue and then one for each other slice's overdue head.
   * - An access in the first cycle after a reset ends
     - See Resets.

Pending window
--------------

Each slice keeps up to 26 pending bursts (``WINDOW_DEPTH``). In each cycle in which it may send a request, the slice issues one entry:

1. if any entry is urgent, the oldest urgent entry;
2. else, if any entry hits the open row of its bank, the oldest such entry;
3. else, the oldest entry.

An entry is urgent once ``AGE_CAP`` or more bursts have been numbered after it, that is when ``(newest - own) mod 1024 >= AGE_CAP``, where ``newest`` is the sequence number of the most recent burst numbered. The dispatcher numbers a burst when it writes its retire entry, and holds up to four numbered bursts for each slice until that slice's window has room. Urgency is recomputed each cycle with the present ``AGE_CAP``, so raising it can clear an entry's urgency. Urgency is registered, so an entry can be urgent from its second cycle in the window, and a request issued in its first cycle is never marked urgent. With ``AGE_CAP`` 0 the window issues in dispatch order. An entry that other entries pass over is issued after at most ``AGE_CAP`` + ``WINDOW_DEPTH`` - 1 other requests of its slice, since other slices keep dispatching while it waits behind older urgent entries. The open row of a bank is the row of the last request that the slice issued to it, and no row is open after reset. Urgency may be seen one cycle late.

APB registers
-------------

The APB port is APB3. Every access takes at least one wait state. A write to a register that the core domain uses completes only when the core has taken the value. An access to an unmapped address, a write to a read-only register, and any access while the core domain is in reset complete with ``apb_pslverr`` set, and such a write changes nothing. ``apb_prdata`` is 0 for every access that is not a read of a mapped register. Bits outside the listed fields read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``CFG_VALID``: the configuration is complete and items may be accepted
   * - 0x004
     - ``PIC_SIZE``
     - RW
     - 0x0438_0780
     - [11:0] ``WIDTH``, [27:16] ``HEIGHT``, in luma samples (1920 by 1080). A write with either field odd or 0 completes with ``apb_pslverr`` and changes nothing.
   * - 0x008
     - ``AGE_CAP``
     - RW
     - 0x40
     - [9:0] age cap in numbered bursts
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``CORE_RESET``: the core domain is in reset, [1] ``CFG_BUSY``: a transfer to the core domain is under way
   * - 0x010
     - ``SNAPSHOT``
     - WO
     -
     - any write copies the counters below, and completes when they are copied
   * - 0x014
     - ``STAT_BURSTS``
     - RO
     - 0x0
     - bursts retired
   * - 0x018
     - ``STAT_ISSUED``
     - RO
     - 0x0
     - requests issued
   * - 0x01C
     - ``STAT_HITS``
     - RO
     - 0x0
     - requests issued as row hits
   * - 0x020
     - ``STAT_URGENT``
     - RO
     - 0x0
     - requests issued at the age cap
   * - 0x024
     - ``STAT_ITEM``
     - RO
     - 0x0
     - [15:0] ``item_id`` of the last item accepted
   * - 0x100 + 4n
     - ``BASE[n]``, n = 0 to 15
     - RW
     - 0x0
     - [15:0] ``LUMA``, [31:16] ``CHROMA``: first row of each plane of reference picture n

Counters are 32 bits, count in the core domain from its reset, and wrap. ``STAT_BURSTS`` counts retire grants, and ``STAT_ISSUED``, ``STAT_HITS`` and ``STAT_URGENT`` count requests as the slices issue them to the arbiter, ahead of the ``mreq`` port. A snapshot copies all of them in one core cycle between the start of the ``SNAPSHOT`` write and its completion. A snapshot taken in cycle s counts the grants of cycles up to s - 3 and holds the ``item_id`` of the last item accepted up to cycle s - 2. The ``STAT_*`` registers read the last snapshot, and are 0 until the first. ``SNAPSHOT`` reads as 0 with ``apb_pslverr`` set.

Software programs ``PIC_SIZE``, ``AGE_CAP`` and the bases, then sets ``CTRL.CFG_VALID``. Registers are sent to the core domain one at a time, in the order they are written.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released through a two-stage synchronizer in their own domain. Each must be held low for at least 80 ns, which is four periods of ``apb_pclk`` and nine of ``core_clk`` in functional mode.

``core_rst_n`` is the decoder's core-domain reset. It also resets the parser's motion output, the memory controller's request and return channels and the interpolator's input, so every item, credit and burst in flight on those interfaces is dropped on both sides together. During a core reset and until the synchronized release:

- ``mv_ready``, ``mreq_valid``, ``mret_credit`` and ``pix_valid`` are 0, and ``pix_credit`` and ``mret_valid`` are ignored;
- every pending burst, return beat and retire entry is dropped, and the counters are cleared;
- the core's copy of the configuration returns to its reset values, with ``CFG_VALID`` 0;
- every APB access completes with ``apb_pslverr``.

Once the APB domain sees the release, it sends the whole configuration to the core again, so the core's copy equals the registers. A resend begins with ``CTRL`` as 0, then sends every other register, and ends with ``CTRL`` as programmed. ``mv_ready`` rises only after ``CFG_VALID`` has arrived.

A resend is 20 transfers (``CTRL``, ``PIC_SIZE``, ``AGE_CAP``, the 16 bases, ``CTRL``), and each takes five or six ``apb_pclk`` periods, because it crosses a two-stage synchronizer in each direction. After either release, the first ``CTRL`` reaches the core within 7 ``apb_pclk`` periods and the last within 121. After a core reset, ``mv_ready`` rises in the ``core_clk`` cycle after the last ``CTRL`` arrives with ``CFG_VALID`` set. After an APB reset, ``mv_ready`` is 0 within 7 periods of the release.

``apb_presetn`` resets the registers to their reset values. ``apb_pready`` is 0 during the reset and until the synchronized release. After the release the APB domain sends the whole configuration, reset values included, to the core. The first register sent is ``CTRL`` as 0, so the core stops accepting items before any base changes, and no new item is accepted until software programs the block again. Items accepted before that transfer arrives use the values from before the reset. Items already accepted complete with the values they captured.

Both resets together behave as the two alone. An APB access in the first cycle after either release is held with ``apb_pready`` at 0 until the block can answer it, and completes normally unless the core domain is still in reset. The APB side sees a core reset through a synchronizer. An access that completes within three ``apb_pclk`` periods after ``core_rst_n`` falls may complete either normally or with ``apb_pslverr``, and every later access completes with ``apb_pslverr`` until the APB side has seen the release, which takes up to six ``apb_pclk`` periods after ``core_rst_n`` rises. ``STATUS.CORE_RESET`` reads 1 until then. A write reaches its register only if it completes without ``apb_pslverr``, and the resend then carries the register's value. A read during a core reset returns the register's value with ``apb_pslverr`` set. A motion item offered in the first cycle after the core release waits until ``mv_ready`` rises.

Ports of rfs_slice
------------------

The slice is hardened once and placed four times. Every slice input and output is registered next to its pin, and the slice has no parameter. All slice ports except the clock, reset and scan run on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the top's synchronized core reset
   * - ``disp_valid``, ``disp_data``
     - in
     - 1, 40
     - a burst from the dispatcher
   * - ``disp_newest``
     - in
     - 10
     - sequence number of the newest burst numbered by the dispatcher, never older than any burst already sent on ``disp_valid``, including one in the same cycle
   * - ``disp_credit``
     - out
     - 1
     - one window entry freed
   * - ``ret_valid``, ``ret_slot``, ``ret_beat``, ``ret_data``
     - in
     - 1, 8, 2, 64
     - a return beat for this slice
   * - ``req_valid``, ``req_data``
     - out
     - 1, 54
     - a request to the arbiter
   * - ``oldest_valid``, ``oldest_seq``
     - out
     - 1, 10
     - sequence number of the oldest burst in the pending window, valid while the window holds a burst
   * - ``req_credit``
     - in
     - 1
     - the arbiter has taken one request from its queue for this slice
   * - ``rob_read``
     - in
     - 1
     - retire grant for the burst at the head of the reorder buffer
   * - ``rob_valid``, ``rob_data``
     - out
     - 1, 64
     - retire beats
   * - ``hd_count``
     - out
     - 3
     - complete bursts at the head of the reorder buffer, saturated at 4
   * - ``cfg_age_cap``
     - in
     - 10
     - ``AGE_CAP``
   * - ``stat_issue``, ``stat_hit``, ``stat_urgent``
     - out
     - 1 each
     - a request was issued, as a row hit, at the age cap
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

.. list-table:: ``disp_data[39:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - ``col``
   * - [23:8]
     - ``row``
   * - [24]
     - ``bank_lsb`` (bank bit 0)
   * - [25]
     - ``chroma``
   * - [29:26]
     - ``ref_pic``
   * - [39:30]
     - ``seq``, the burst's sequence number, counting every burst numbered by the dispatcher

.. list-table:: ``req_data[53:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - ``col``
   * - [23:8]
     - ``row``
   * - [24]
     - ``bank_lsb``
   * - [32:25]
     - ``slot``, the reorder-buffer slot of the burst
   * - [33]
     - ``chroma``
   * - [37:34]
     - ``ref_pic``
   * - [38]
     - ``urgent``
   * - [39]
     - ``row_hit``
   * - [43:40]
     - ``row_pending``
   * - [53:44]
     - ``seq``, the burst's sequence number

The slice takes every burst that the dispatcher sends. The dispatcher holds one credit for each window entry (``WINDOW_DEPTH`` after reset, one constant shared by the slice and the dispatcher) and one for each of the slice's 256 reorder-buffer slots. It spends one of each on a dispatch, regains a window credit for each ``disp_credit`` pulse, and regains a slot credit with each retire grant to the slice. Because bursts wait in per-slice queues after their retire entries are written, the dispatcher also holds at most 1,024 bursts between its intake and their retire grants, the depth of the retire queue. The slice gives bursts slots in dispatch order, from slot 0 after reset.

The slice holds 4 request credits after reset, spends one on each ``req_valid`` and regains one with each ``req_credit`` pulse. Return beats of a burst arrive in order on ``ret_beat`` 0 to 3, and the slice writes beat b of slot s to reorder-buffer address {s, b}.

Slice timing at the pins, in cycles after an input is at the pin in cycle 0:

.. list-table::
   :header-rows: 1

   * - Input in cycle 0
     - Seen at the outputs
   * - ``ret_valid`` with ``ret_beat`` 3 for the head slot
     - ``hd_count`` counts the burst in cycle 3
   * - ``rob_read``
     - beats 0 to 3 on ``rob_valid`` and ``rob_data`` in cycles 4 to 7, and ``hd_count`` counts the burst as gone in cycle 3
   * - ``disp_valid``
     - the burst is eligible for ``req_valid`` from cycle 4
   * - ``req_credit``
     - the credit can be spent from cycle 2
   * - ``disp_valid``
     - the burst can be on ``oldest_seq`` from cycle 3

A burst leaves ``oldest_seq`` in the cycle in which its request is on ``req_valid``.

The top registers ``hd_count`` once more, so a grant in cycle g is reflected in the retire controller's view in cycle g + 5. The controller subtracts its grants of the last four cycles from that view.
