Workload throughput below 1000 beats per 1,000 cycles
=====================================================

The sustained workload (``+test=workload``) runs 20,000 bursts of a coding-tree-unit walk with exactly 8 return credits and 16 interpolator credits, and measures beats retired per 1,000 cycles between the 40% and 80% bursts. Every burst's retire latency is exactly 8, but the figure is 997 to 1000 depending on the seed, against the specification's 1000. Runs at commit 4e3cfd5, RTL as in that commit.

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

The third attempt rules out the window. The remaining cause is the memory model's own order: with 48 requests queued and ready data served first, a row miss at the head returns after the hits behind it, and with returns and output both at one beat a cycle the lost cycle is never made up. The miss stands in ``signoff/pending`` with its best figure (999) and this cause. Neither the scratch RTL change nor any change to the memory model is kept.
