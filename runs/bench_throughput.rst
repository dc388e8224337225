Workload throughput
===================

The sustained workload (``+test=workload``) runs 20,000 bursts of a coding-tree-unit walk with exactly 8 return credits and 16 interpolator credits, and measures beats retired per 1,000 cycles between the 40% and 80% bursts. Every burst's retire latency is exactly 8. With the RTL frozen at 12a4d6a the figure was 997 to 1000 depending on the seed, against the specification's 1000. The first runs below are at commit 4e3cfd5, RTL as in that commit.

Cause
-----

The memory-controller model accepts up to 48 requests, returns a row hit after 8 cycles and a miss after 20, and serves ready data first. Returns and output both run at one beat a cycle. When the windows are full, a burst that row hits pass over for up to ``AGE_CAP`` dispatches reaches the controller late and returns after the bursts behind it. The retire head then waits for it. A traced case (seed 1) shows burst 4176 requested about 420 cycles after its neighbours and the output stopped for 44 cycles. Because the return port is saturated, such a stop is never made up. A per-3,000-cycle count of idle retire cycles, taken with a monitor outside the bench, showed where they fall:

.. code-block:: text

   DBG 0..: beats 1808 incomplete 309
   DBG 3000..: beats 2948 incomplete 52
   DBG 6000..: beats 3000 incomplete 0
   ...
   DBG 15000..: beats 2956 incomplete 44
   DBG 18000..: beats 3000 incomplete 0

Grant spacing, output credits and the retire-queue read-ahead never held a grant back in that trace. Every idle cycle was a head burst whose last beat had not arrived.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 10,000 bursts, window 30% to 70%
     - 997 (seed 1)
   * - 20,000 bursts, window 40% to 80%
     - 999 (seed 1), 998 to 1000 over seeds 1 to 9
   * - ``AGE_CAP`` 16, 32 and 128 in place of 64 (scratch copy of the bench, seeds 1 to 3)
     - 999/1000/1000, 999/1000/1000 and 1000/1000/997: no consistent change, so the age cap alone is not the cause

   * - a pending burst that holds its slice's reorder-buffer head made urgent (scratch copy of the RTL, ``rfs_rob_track`` head pointer into the window's urgency), seeds 1 to 6
     - 999, 999, 999, 999, 1000, 999: no gain, so the stalls are not the window passing over the head burst

That conclusion, that the third attempt rules out the window and the memory model's own order is the cause, was wrong, as the trace below shows. Neither the scratch RTL change nor any change to the memory model was kept.

Cause: the arbiter's queue
--------------------------

Every late burst was traced through the window, the arbiter's queue, the memory model, the returns, the head count and the retire grant, with a monitor module bound into a scratch copy of the bench (RTL at commit 2c2bf51, ``+seed=1`` to ``+seed=9``; ``+verilator+seed`` does not change the bench's stream). In the seed-1 window the return bus is busy in all 32,040 cycles and the memory model's queue holds 47 or 48 of 48 requests, so every request spends about 195 cycles there and every output gap is permanent. The window's one gap of 4 cycles is burst 11966 (slice 2, ROB slot 71):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Burst 11966
   * - 48176
     - enters the window of slice 2 (entry 15, a row miss) behind 17 older entries
   * - 48448
     - oldest entry, at age 63, one short of ``AGE_CAP``; row hits pass it and take the slice's four request credits
   * - 48475
     - turns urgent in the window, with no credit until 48628
   * - 48628
     - issued, behind three non-urgent requests of its slice in the arbiter's queue
   * - 48629 to 48853
     - slices 3, 0, 3 and 1 send urgent requests in runs of 17 to 28; the arbiter serves urgent heads first, so slice 2's non-urgent head goes only between runs
   * - 48857
     - accepted by the memory model
   * - 49052 to 49055
     - its four beats return
   * - 49060
     - granted, 4 cycles after its slot in the output stream

Its neighbours 11965 and 11967 left their windows already urgent and spent 13 cycles in the arbiter's queue. Seeds 2, 3, 4, 6 and 8 showed the same mechanism, with 51 to 429 cycles in the arbiter's queue. The retire controller took every grant in the first allowed cycle. The window follows the specification, but the age cap bounds only the wait in the window: a request issued just short of the cap, or behind one, has no bound on its wait in the arbiter.

Fix: overdue queue heads
------------------------

A queue head of the arbiter that four grants to other slices have passed over now competes as urgent (``rtl/rfs_req_arb.sv``; doc/specification.rst and doc/interface.rst state the rule). The ``urgent`` bit that the request carries to the controller is unchanged. The change is in ``rfs_top`` only. The workload at the new RTL, run with the bench binary of ``signoff run signoff/rfs_top.toml --only lock,design,bench`` (bench 16 of 16 passed):

.. list-table::
   :header-rows: 1

   * - ``+seed``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - before (scratch bench at 2c2bf51)
     - 999
     - 999
     - 999
     - 999
     - 1000
     - 999
     - 1000
     - 998
     - 1000
   * - after
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 999
     - 999
     - 999
     - 1000

Seed 1 is the bench's default and gives the sign-off figure. Seeds 6, 7 and 8 still lose 4 to 16 cycles in their windows. In a scratch trace of seed 8, with every queue head urgent, round robin gave the slice that held the oldest bursts, on which the dispatcher had stalled, one request in 16 cycles, and its burst waited 399 cycles in its window. A scratch experiment in which each request carries its sequence number, each slice reports its oldest window entry, and the arbiter serves the slice with the oldest work gave 1000 on all nine seeds, with as little as 0 to 32 cycles of margin. It changes both levels (about 21 slice pins, 1,000 to 1,300 slice cells and 1,000 top cells, estimates) and the arbiter rule that ``+test=agecap`` checks, so it was not made. The remaining misses at seeds 6 to 8 are a known weakness of the arbiter.


Attempts at a slice-priority rule in the top
--------------------------------------------

A priority rule inside ``rfs_top`` was tried against the misses at seeds 6 to 8. Each variant kept the overdue rule ahead of it, so that a queue head is still taken at most seven grants after it reaches the head of its queue. Every variant was built from a scratch copy of the RTL with the bench of commit 9b5f810 (one 20,000-burst stream) and the flags of the sign-off bench, and run with ``+test=workload +seed=N`` for N = 1 to 16. The table gives the output cycles lost in the steady window, summed over the 16 seeds, and the seeds below 1000.

.. list-table::
   :header-rows: 1

   * - Rule ahead of the urgent heads
     - Cycles lost
     - Seeds below 1000
   * - none (RTL at 9b5f810)
     - 56
     - 6, 7, 8, 13
   * - head of the slice that holds the retire head, while the retire head is incomplete
     - 220
     - 3, 6, 8, 10, 13, 16
   * - the same while the retire queue holds any entry
     - 332
     - 11 of 16
   * - the same, with the overdue threshold at 8 grants
     - 144
     - 1, 4 to 8, 16
   * - slices whose dispatch skid queue is full
     - 112
     - 3, 4, 8, 13, 16
   * - slices with queued bursts and no window credit
     - 104
     - 3, 4, 7, 8, 13, 16
   * - requests that enter the queue fewer than 32 slots ahead of their slice's retire point (retire grants counted in the arbiter)
     - 20
     - 4, 16
   * - the same at 24, 48 and 64 slots
     - 104, 180 and 244
     - 4, 7 and 10 seeds
   * - requests within 32 slots, with the overdue threshold at 8 and at 16 grants
     - 116 and 116
     - 3, 6, 8, 13 and 3, 8, 16

The retire head names the slice that holds the late burst only after the output has stopped, and by then the burst is in the controller's queue, where it spends about 200 cycles whatever the arbiter does. A monitor bound into the scratch bench showed the mechanism of seed 8 again at commit 9b5f810: the late bursts belong to slice 1, which received 2,786 of the 9,515 bursts dispatched by cycle 38,305, and each waited 358 to 378 cycles in its window and 55 to 59 cycles in the arbiter's queue.

The best rule, requests within 32 slots of the retire point, was also run with the nine-stream workload that the bench now runs (5,000-burst streams with a core reset between them, ``signoff run signoff/rfs_top.toml --only lock,design,bench``, bench 16 of 16 passed, ``+test=agecap`` included). It gave 1000, 1000, 1000, 991, 1000, 1000, 1000, 996 and 996 at seeds 1 to 9, against 999, 1000, 1000, 995, 1000, 997, 999, 1000 and 1000 at 9b5f810 with the same bench. Every rule moved the misses between seeds rather than removing them, so none was kept, and the arbiter's rule is unchanged. The shorter streams leave less completed data in the reorder buffers to cover a late burst, so the nine-stream figure is lower than the single-stream one at the same RTL. The misses remain a known weakness of the arbiter.

Oldest work first, measured on a scratch copy
---------------------------------------------

A rule that needs the slice was then measured on a scratch copy of commit e5ca952 with the nine-stream bench. Each request carries its 10-bit sequence number (``req_data`` grows from 44 to 54 bits), and each slice reports the sequence number of its oldest pending window entry on two new registered outputs. The arbiter takes a slice's work age as the older of its queue head and its oldest window entry, counted back from ``disp_newest``, and grants the slice with the oldest work. A head passed over by seven grants goes first, so a head waits at most ten grants to other slices. The round-robin pointer is removed.

.. list-table::
   :header-rows: 1

   * - Seeds
     - 1 to 9
     - 10 to 18
     - 19 to 36
   * - RTL at e5ca952
     - 999, 1000, 1000, 995, 1000, 997, 999, 1000, 1000
     - 998, 1000, 995, 1000, 1000, 999, 999, 997, 1000
     - below 1000 at 11 seeds, lowest 995
   * - oldest work first
     - 1000 at every seed
     - 1000 at every seed
     - 1000 except 998 at seed 27

Overdue thresholds of 4, 6, 8, 12 and 16 grants each missed at some of the first 18 seeds, and only 7 gave 1000 throughout, so the margin is thin. A quick synthesis (Yosys, not the flow) gave 890 more slice cells (+8.4%, most of them in the window) and 915 more top cells, and the slice gains 21 output bits.

Oldest work first, adopted
--------------------------

The rule was then made in the RTL, with one change from the design review (doc/design_review.rst, R24): the arbiter registers each slice's ``oldest_valid`` and ``oldest_seq``, because that bus crosses the channel and the age order behind it must fit the cycle. The order therefore sees each window as it was one cycle earlier. ``WINDOW_DEPTH`` stays at 26 (runs/placement.rst).

.. list-table::
   :header-rows: 1

   * - Seeds
     - 1 to 9 (the sign-off figure)
     - 10 to 36
   * - oldest work first, registered in the arbiter, depth 26
     - 1000 at every seed
     - 1000 except 998 at seed 27
   * - the same at depth 24
     - 999 at seeds 2 and 4, 1000 at the rest
     - not run

The seeds 1 to 9 come from ``signoff run signoff/rfs_top.toml --only lock,design,bench`` (``FIGURE beats_per_kcycle 1000``, retire latency 8), the seeds 10 to 36 from the same bench binary with ``+test=workload +seed=N +seeds=9``. Seed 27 shows that the margin stays thin, and it is listed as a known weakness. The round-robin check of ``+test=agecap`` was replaced by a check of the new rule, written from interface.rst.

The order under random traffic
------------------------------

The bench judges the arbitration rule only in directed rounds in which every burst was dispatched before the memory ran (``check_arbiter_order``). A check of the rule under the random and workload traffic was tried on a scratch copy of the bench and not landed. To fault a grant to one slice, the bench must show from its ports that another slice held an older queue head at the moment of the pick. The request credits bound from above how many of a slice's requests have left its window, but nothing in the specification bounds from below when a request reaches the arbiter's queue, neither the delay from a grant to the returned ``req_credit`` nor that from ``req_valid`` into the queue, nor where the pick falls against the ``mreq`` transfers. With those delays unbounded the rival's queue may always have been empty, so no grant can be faulted, and the bound of ten grants cannot be checked either.

The scratch check assumed two bounds that the RTL meets and the specification does not state: a pick falls after the previous ``mreq`` transfer and before its own, and a credit freed by a pick in cycle q returns as a new request by cycle q + 6 when a window entry waits (the RTL takes 4). Under these it judged 58 to 567 grant comparisons in each of the nine workload streams (of 5,020 to 6,945 grants) and up to 136 in the other tests, passed on the RTL, and failed on two scratch copies of ``rfs_req_arb.sv``. With the age comparison inverted the workload gave 411 errors. With the window's age ignored eight tests failed, where the landed checks catch that copy only in ``+test=agecap``. The highest count of grants that passed over a waiting head was 7.

The landed ``check_arbiter_order`` rests on an assumption of the same kind, since its refill allowance (``REFILL_GRANTS`` 6, ``EARLY_GRANTS`` 2) is not a range that the specification gives. Both stand as known weaknesses of the bench until the specification states the arbiter's latencies.
