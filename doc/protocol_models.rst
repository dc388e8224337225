Protocol models
===============

The ordering rules of the block are model-checked in Murphi before the RTL of the pending window, the reorder-buffer tracking and the retire path relies on them. ``model/rfs_messages.m`` follows every message between the dispatcher, the slices, the request arbiter, the memory controller, the retire controller and the interpolator. ``model/rfs_pipeline.m`` follows the two pipelines that read protocol state and write it later, the pending-window pick and the retire grant, cycle by cycle. Every size is the smallest at which requests still meet on one resource, and Rumur explores every reachable state of each model.

Running the models
------------------

Rumur is the Debian package ``rumur`` (version 2025.02.02 was used)::

    apt-get update
    apt-get install rumur
    make -C model

``make model`` at the top level runs the same target. Each model is turned into a C verifier by ``rumur --threads 2`` and compiled with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` in ``build/model/``. A verifier still running after 300 s is stopped, and the run fails.

Each model is run once as specified, where it must end with ``No error found``. It is then run once for each fault planted through its constant ``FAULT``, where it must stop with the expected error, so every check is seen to fail on a bad design. The fault runs use one thread, so that the first error found is always the same one. The whole target takes about twelve minutes, of which four are spent compiling verifiers.

Message model
-------------

Each rule of ``rfs_messages.m`` moves one message, credit or burst of beats, so every order of delivery between the agents is explored.

.. list-table::
   :header-rows: 1

   * - Agent
     - State
     - Sends
   * - Dispatcher
     - next burst number, retire queue, a burst queue, window credits and slot credits for each slice
     - a burst to a slice
   * - Slice
     - window entries, ROB slots (owner, state, beats written, data), allocate and head pointers, request credits
     - a request to the arbiter
   * - Request arbiter
     - one request queue for each slice
     - a memory request
   * - Memory controller
     - outstanding requests, the burst being returned, return credits
     - a return beat
   * - Return router
     - beat count and tag of the burst under way
     - a beat to its slice, a return credit
   * - Retire controller
     - head-count snapshot of each slice, grants made since it, output credits
     - a grant, four output beats
   * - Interpolator
     - expected burst and beat, free space
     - an output credit

.. list-table:: Size
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - slices
     - 2
     - 4
   * - ROB slots per slice
     - 2
     - 256
   * - window entries per slice
     - 2
     - 32
   * - request credits per slice
     - 1
     - 4
   * - retire-queue entries
     - 3
     - 1,024
   * - slice queue entries
     - 3
     - 4
   * - beats per burst
     - 2
     - 4
   * - return credits
     - 3
     - 8
   * - interpolator credits (counter limit)
     - 3 (4)
     - at least 16 (32)
   * - bursts per picture
     - 3, then the next picture
     -
   * - core resets
     - 1, at any point
     -

A burst is numbered and written to the retire queue first, then waits in its slice's queue until the dispatcher holds a window credit and a slot credit for that slice. Slots are reused within a picture and across pictures, so a tag can name a slot that a later burst owns. Every burst carries the epoch of the core reset it was dispatched in. A message that the receiving state does not expect stops the run:

- a dispatch into a full window or into a slot that has an owner
- a request beyond the arbiter queue, or a request credit, window credit or slot credit beyond its maximum
- a return beat for a slot with no outstanding request, for a burst that does not own the slot, out of beat order, or interleaved with another burst
- a return credit or output credit beyond its maximum
- a grant of a burst that is not complete in its slice, or of a slot that another burst owns
- an output beat without a credit, out of block order, from another epoch, or with data of another burst or beat

Invariants hold the credit accounting of each credit loop (credits held, in flight and not yet granted add up to the loop's total), the retire queue's entry for every burst in a slice queue or a slot, and the ownership of every slot named by a window entry, a queued request or an outstanding request of the current epoch. Rumur's deadlock check is on. The next picture starts once every burst of a picture has left, so a state in which no rule makes progress before the work is done is reported as a deadlock.

Pipeline model
--------------

``rfs_pipeline.m`` has two parts, selected by the constant ``PART``, because the pick reads nothing of the retire path and the retire grant depends only on the order of returns, which is free anyway. Checking them apart avoids the product of their state spaces. In each part one rule is one clock cycle, and its parameters are that cycle's inputs.

The window part (``PART`` 0) holds one slice's window of three entries over two banks and two rows, with two request credits. Each entry has its valid bit, bank, row, age, urgent bit, hit bit, same-row vector and row of the age matrix, and the slice has its open-row table. The age is newest minus the entry's sequence number, saturated at ``AGE_CAP`` + 1. The inputs of a cycle are a burst numbered for any slice, a burst arriving from the slice's queue (bank, row and its age on arrival, younger than every burst before it), and a returned request credit. ``AGE_CAP`` is 0, 1 or 2, one start state each.

The retire part (``PART`` 1) holds two slices of three ROB slots, a retire queue of four, four-beat bursts and five interpolator credits (counter limit 8). The slice's ``hd_count`` saturates at 2 (4 in the design). The controller sees each slice's ``hd_count`` as it was five cycles earlier, with respect to both the last beat at ``mret_valid`` and the grant, and subtracts its own grants of the last four cycles. Beat 0 of a grant leaves 8 cycles after it, an interpolator credit pulse is usable two cycles after it, and grants are at least four cycles apart. The inputs of a cycle are a dispatch to either slice or none, a return beat (the next beat of the burst under way, or the first beat of any waiting burst, or none), and a credit pulse from the interpolator.

The checks are:

- the window issues exactly the entry that the rule of the pending window names, recomputed from ages, rows and the open-row table alone, with no urgency in an entry's first cycle and urgency from the previous cycle's age after that
- the pick is one-hot, and no entry is issued twice
- every hit bit equals the comparison of its row with the open row of its bank, and every same-row bit and age-matrix bit matches the entries
- no entry is passed over by ``AGE_CAP`` + ``WINDOW_DEPTH`` or more issues of other entries
- a burst is granted exactly in the first cycle in which the retire-timing rule makes it ready, and a granted burst is complete in its slice
- the head view of each slice never counts a burst whose last beat is less than five cycles old, and is never 0 while such a burst waits at the head
- interpolator credits are conserved and never exceed the counter limit, and the retire queue holds one entry for each occupied slot

Results
-------

The figures are from one run of ``make -C model`` with two threads on a shared machine, so the times vary with its load.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - ``rfs_messages.m``
     - 328 bits
     - 3,621,696
     - 18,495,216
     - 70 s
     - No error found
   * - ``rfs_pipeline.m``, window
     - 257 bits
     - 2,168,782
     - 18,119,068
     - 160 s
     - No error found
   * - ``rfs_pipeline.m``, retire
     - 257 bits
     - 3,232,199
     - 16,924,668
     - 179 s
     - No error found

Neither model found a fault of the interface specification. The starvation bound is exact. A separate run with the check lowered to ``AGE_CAP`` + ``WINDOW_DEPTH`` − 1 issues failed at ``AGE_CAP`` 0, where an entry is passed over by the two older entries ahead of it.

Planted faults and directed tests
---------------------------------

Each planted fault is a likely mistake in the RTL. Its counterexample is the stimulus of a directed test in the testbench.

.. list-table::
   :header-rows: 1

   * - Model, ``FAULT``
     - Fault
     - Error reported
     - Directed test
   * - messages, 1
     - the controller keeps its requests over a core reset
     - return beat for a slot with no outstanding request
     - A core reset between a request's acceptance and its first beat, with both partner models reset together, followed by traffic to the same slot, in which every beat is checked.
   * - messages, 2
     - initial return credits sent at the block's own release
     - return credits do not add up (a credit is lost)
     - The controller model released 0 to 3 cycles after the block must receive exactly 8 return credits.
   * - messages, 3
     - the controller ignores grants not yet in the head count
     - grant of a burst that is not complete in its slice
     - Two bursts to one slice, of which only the first has returned, must not see the second granted in the four cycles after the first grant.
   * - messages, 4
     - the router's beat count survives a core reset
     - return beat out of order
     - A core reset after beat 1 of a burst, then a new burst to the same slice, whose beats must land as beats 0 to 3.
   * - messages, 5
     - one interpolator credit fewer than a burst
     - deadlock
     - With exactly 4 interpolator credits every burst must still retire.
   * - window, 1
     - the winner's valid bit cleared one cycle late
     - an entry was issued twice
     - One burst dispatched with two request credits free must give exactly one memory request.
   * - window, 2
     - a new entry's hit bit taken from the open row before this cycle's issue
     - hit bits differ from the open-row compare
     - With a large ``AGE_CAP``, bursts A (bank 0, row 1), B (bank 0, row 2) and C (bank 0, row 1) are dispatched so that C enters the window in the cycle A issues. C must be requested next, with ``row_hit`` 1, ahead of B.
   * - window, 3
     - allocation writes the new entry's same-row vector but not its column in the other entries
     - read of a same-row bit left by the entry's previous occupant
     - A burst X (bank 0, row 1) waits while the entry of another row-1 burst is freed and refilled by Y (bank 0, row 2). When Y issues, X must not be requested as a row hit.
   * - window, 4
     - a new entry urgent in its first cycle (urgency from a ``newest`` older than the entry)
     - pick differs from the pending-window rule
     - With ``AGE_CAP`` 1 and no request credit, two bursts to an open row on consecutive cycles. When a credit returns, the older one must issue first.
   * - window, 5
     - no entry ever urgent
     - an entry was passed over by ``AGE_CAP`` + ``WINDOW_DEPTH`` issues
     - A burst to a closed row behind a stream of hits to the open row of its bank must be passed over by no more than ``AGE_CAP`` + 31 other requests of its slice.
   * - retire, 6
     - grants subtracted over three cycles instead of four
     - head view counts a burst that is not complete
     - Two consecutive bursts of one slice, the second completing just after the first is granted. The second must not be granted in the fourth cycle after the first, but only once its last beat is five cycles old.
   * - retire, 7
     - ``hd_count`` saturated at 1
     - head view misses a complete burst
     - Several complete bursts at one slice's head, with credits to spare, must be granted exactly four cycles apart.

What the models leave out
-------------------------

The message model issues window entries in any order and arbitrates between slices in any order, which covers urgency and the oldest-work order. It has no timing, so the retire latency, the grant spacing and the credit loops' lengths are left to the pipeline model and the testbench. The rule that a receiver sends its initial credits no earlier than 8 cycles after its own release is replaced by sending them once both ends are out of reset. The APB side, the configuration crossing and the footprint and address map are not modeled.

With ``AGE_CAP`` up to 3 the window part ran past five minutes (more than 4 million states), so it is checked for ``AGE_CAP`` 0 to 2. It keeps ages rather than sequence numbers and saturates them, so the 10-bit sequence compare and its wrap are not modeled. The wrap is harmless because the dispatcher holds at most 1,024 bursts between numbering and retire grant, so at most 1,023 are numbered after any burst still in a window. The port registers, the request output queue and the descriptor mux are fixed delays and are left out, as are ``row_pending`` and the status pulses. The retire part has no reset, reads the retire queue without the SRAM read-ahead, and has no ROB SRAM timing. The read-ahead must deliver an entry within 14 cycles of its burst reaching the slice's dispatch pins, which is the earliest the burst can be ready with a controller that answers in the next cycle.

Decisions
---------

These rules were needed for the models to pass, and the RTL must follow them.

- The urgent bit of an entry is cleared when the entry is written and is computed from its age at every later edge, so urgency is exactly one cycle late and never present in the entry's first cycle, as the interface specification now states. The bit is never computed from a ``newest`` older than the entry's own sequence number, because the difference wraps to 1,023 and marks it urgent.
- An entry written in the cycle in which an entry of its bank issues takes its hit bit from its own same-row bit against the winner, as the waiting entries of that bank do. The open-row table still holds the row from before the issue in that cycle.
- Allocation writes the new entry's row of the same-row vectors and of the age matrix, and also its column in every other entry. The age matrix marks every waiting entry as older than the new one.
- The winner's valid bit is cleared at the end of the pick cycle, and a dispatch goes to an entry that was free at the start of the cycle.
- The starvation bound is counted in issues of the entry's own slice. An entry is passed over by at most ``AGE_CAP`` + ``WINDOW_DEPTH`` − 1 other issues (95 with the defaults, a bound shown here for a window of three). No bound in dispatches holds, because an urgent entry still waits for older urgent entries and for request credits while other slices keep dispatching.
- ``hd_count`` must saturate at 2 or more, because at most one grant falls in the four cycles that the controller subtracts. The design's 4 leaves margin.
- The return router numbers the beats itself, since ``mret_tag`` carries no beat number. It therefore relies on the controller never interleaving bursts, and the core reset clears its count.

The models rest on these choices.

- The dispatcher numbers at most one burst a cycle, so ``newest`` grows by at most one a cycle, and the bursts of a slice reach it in numbering order.
- In the message model, the head count reaches the controller as a snapshot taken at any time, and the controller subtracts the grants made after it. This is the fixed-latency subtraction without its cycle counts.
- In the message model, a grant reads and frees its slot in one step, and the dispatcher regains the slot credit with the grant. This holds in the design because beat 3 of a slot granted in cycle g is read from the SRAM by cycle g + 6. A burst dispatched anew into that slot is at the slice's dispatch pins in g + 1 at the earliest and at its request pins in g + 5, so even a controller that answers in the next cycle cannot bring its first beat to the slice before g + 8.
- The interpolator model frees a buffer entry as it takes each beat. A credit or beat that reaches a side in reset is lost.
