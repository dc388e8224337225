Scan flush and four-state simulation
====================================

The scan flush shifts patterns through every chain of a netlist in mode ``shift`` (``scan_en`` and ``scan_mode`` at 1, both clocks at 25 MHz from one source, resets inactive) and compares what leaves each ``scan_out`` with what entered ``scan_in`` one chain length earlier. Each chain receives five segments of its longest chain length plus 64 cycles: zeros, a walking one, alternating bits, pseudo-random bits and zeros again. The walking one gives the measured length. Every bit after the first expected length is compared. The expected lengths come from the flow's ``scan_chains.rpt`` of each level. A top chain's length is the two slice chains that the RTL joins (slice ``scan_out[2k]`` drives ``scan_in[2k+1]``) plus the top's own flip-flops after them. The script also requires the number of scan flip-flops in each netlist to equal the number on the report's chains.

The netlists are simulated with Verilator 5.046. Cell models are generated from the kit's typical Liberty with Yosys ``read_liberty``, the clock gate ``sg13g2_slgcp_1`` has its own model in ``tests/scan/`` because ``read_liberty`` leaves out integrated clock gates, and the SRAMs use the kit's functional models. The top is linked with four copies of the slice netlist. ``make scan-flush`` exits 1 on a failing chain and 2 when anything cannot run (a missing netlist, report or model, an unparsed report line, a build or simulation error).

All runs use the RTL of commit db304ff, with the flow's working tree on top of it.

Flush of the placed netlists
----------------------------

The final netlists (``6_final.v``) did not exist yet, so netlists were written from both placed databases with ``make scan-netlists-placed`` and passed on the command line::

   make scan-flush SCAN_SLICE_NETLIST=build/scan/placed/rfs_slice.v SCAN_TOP_NETLIST=build/scan/placed/rfs_top.v

The slice database was placed at 03:53 and the top at 03:22. The top's report names its own flip-flops only, so its expected lengths were formed with the slice report of the same day.

.. code-block:: text

   PASS rfs_slice flip-flops 2775 in the netlist, 2775 on chains in the report
   PASS rfs_top flip-flops 4594 in the netlist, 4594 on chains in the report
   PASS rfs_slice chain 0 length 693 (report), measured 693, 0 of 3097 bits wrong
   PASS rfs_top chain 1 length 1864 (report), measured 1864, 0 of 7776 bits wrong
   PASS rfs_top chain 8 length 786 (report), measured 786, 0 of 8854 bits wrong
   scan flush: PASS, 15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Expected length
     - Measured length
     - Wrong bits
   * - ``rfs_slice``
     - 0 to 3
     - 693, 694, 694, 694
     - 693, 694, 694, 694
     - 0
   * - ``rfs_top``
     - 0 to 7
     - 476 top flip-flops and two slice chains, 1863 or 1864
     - 1863 or 1864
     - 0
   * - ``rfs_top``
     - 8 (APB)
     - 786
     - 786
     - 0

Both levels build and run in about one minute with three build jobs. The slice database after clock-tree synthesis (``4_cts.odb`` of the same run, with 328 clock-tree buffers and 74 hold buffers) was written out the same way and flushed with the placed top. All 15 chains passed, so no bit is lost behind a clock tree with these models.

Broken link
-----------

``make scan-flush-fault`` copies the slice netlist, moves the ``SCD`` pin of the first flip-flop whose two chain predecessors are flip-flops to the earlier one's ``Q``, and requires the flush to fail on the copy. The chain then loses one flip-flop and still carries data, so only the length check can see it. On the placed netlists:

.. code-block:: text

   scan_flush: \age_cap_q[0]$_DFF_P_ SCD moved from net193 to \u_window/entry_seq[171], \rob_data[12]$_DFF_P_ left off its chain
   FAIL rfs_slice chain 3 length 694 (report), measured 693, 1136 of 3096 bits wrong, first at shift cycle 1451
   FAIL rfs_top chain 1 length 1864 (report), measured 1863, 2894 of 7776 bits wrong, first at shift cycle 3791
   FAIL rfs_top chain 3 length 1864 (report), measured 1863, 2882 of 7776 bits wrong, first at shift cycle 3791
   FAIL rfs_top chain 5 length 1864 (report), measured 1863, 2922 of 7776 bits wrong, first at shift cycle 3791
   FAIL rfs_top chain 7 length 1864 (report), measured 1863, 2892 of 7776 bits wrong, first at shift cycle 3791
   scan flush: FAIL, 10 passed, 5 failed
   scan-flush-fault: PASS, the broken link was caught

The four top chains that pass through slice chain 3 fail with it, and the others pass. Without a netlist, ``make scan-flush`` stops with ``FAIL scan flush could not run: netlist build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.v is missing`` and exit 2.

Four-state simulation
---------------------

``make fourstate`` compiles the top's RTL in the order of ``designs/rfs_top.json`` with Icarus Verilog 13.0 (``-g2012``), the kit's functional SRAM models and the kit's cell model of the clock gate. Nothing is initialised, so every flip-flop without a reset starts unknown. The testbench drives every input to a known value from time 0 and runs these phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Core cycles
   * - Both resets from time 0
     - ``apb_presetn`` released at 100 ns, ``core_rst_n`` at 137 ns, then idle
     - 60
   * - First traffic
     - registers programmed, random motion items (units up to 16 by 16), random ``mreq_ready``, in-order returns within the return credits, 16 interpolator credits, random APB reads and writes
     - 600
   * - Core reset alone
     - 100 ns in mid-traffic with the partner models reset too, an APB read of ``STATUS`` in the first APB cycle after the release
     - 500
   * - APB reset alone
     - 100 ns during an APB read, then the registers programmed again
     - 400
   * - Both resets together
     - 100 ns, then the registers programmed again
     - 400

From five cycles after the first release of its own reset, each control output (``mv_ready``, ``mreq_valid``, ``mret_credit`` and ``pix_valid`` in the core domain, ``apb_pready`` and ``apb_pslverr`` in the APB domain) is sampled on every falling edge of its clock and must be 0 or 1. The sampling then stays on through the later resets. ``mreq_data``, ``pix_data`` and ``apb_prdata`` are sampled as well while their valid or ready is 1. A phase after which no beat has left the block also fails the run, so that the checks are seen to cover traffic.

.. code-block:: text

   fourstate: 348 beats out in the first traffic
   fourstate: 144 beats out after the core reset
   fourstate: 533 beats out after the apb reset
   fourstate: 252 beats out after both resets
   fourstate: 144 items, 1273 requests, 1514 beats in, 1277 beats out, 61 apb accesses (23 with pslverr)
   FOURSTATE PASS: 18366 samples of control outputs, none unknown

Seeds 2 to 5 (``+seed``) passed too, with 18,212 to 18,341 samples each.

Reset removed from a control flip-flop
--------------------------------------

``make fourstate-fault`` copies ``rtl/`` into ``build/fourstate/fault/``, deletes the reset of ``credit_phase`` in ``rfs_ret_route`` and requires the run to fail. ``mret_credit`` is then unknown from the first sample, the memory model never receives a credit, and the run fails:

.. code-block:: text

   fourstate: UNKNOWN mret_credit = 000000000000000X at 191.3 ns (idle)
   fourstate: NO TRAFFIC in the first traffic
   FOURSTATE FAIL: 3123 unknown of 17093 samples, 4 stalls
   fourstate-fault: PASS, the broken copy fails

Flush of the final netlists
---------------------------

``make scan-flush`` on the routed slice S12 and the routed top T13 (both ``6_final.v``, commit ab322da), with the chain reports of the same runs:

.. code-block:: text

   PASS rfs_slice flip-flops 2775 in the netlist, 2775 on chains in the report
   PASS rfs_top flip-flops 4594 in the netlist, 4594 on chains in the report
   PASS rfs_slice chain 0 length 693 (report), measured 693, 0 of 3097 bits wrong
   PASS rfs_top chain 0 length 1863 (report), measured 1863, 0 of 7777 bits wrong
   PASS rfs_top chain 8 length 786 (report), measured 786, 0 of 8854 bits wrong
   scan flush: PASS, 15 passed, 0 failed

Every chain passed through the final clock trees, hold buffers and port buffers of both levels.

``make signoff`` at commit b152deb repeated the flush on S13 and T17 (the flow's ``6_final.v`` of each, with their chain reports): all 15 chains passed again, 0 bits wrong, with the same lengths (693 and 694 in the slice, 1,863 and 1,864 in top chains 0 to 7, 786 in chain 8), and the four-state run in the same invocation passed (18,366 samples of control outputs, none unknown).

T18 (commit d9a9b96) moved the top's own flip-flops of chains 0 to 7 behind the slices' chains. ``make scan-flush`` on S13 and T18 passed all 15 chains with 0 bits wrong and the same lengths, and ``make scan-flush-fault`` still caught the broken slice link (five chains failed). The flush read T17's chain report, whose lines name the old order, as an unparsed line and stopped with an error.

On S13 and T20 (commit 0bfdef4) ``make scan-flush`` passed all 15 chains with 0 bits wrong, with top chains 0 to 7 of 1,864 and 1,866 (477 and 478 top flip-flops each) and chain 8 of 786, and ``make fourstate`` passed (18,221 samples of control outputs, none unknown).

Not run
-------

- Icarus with the kit's cell models for the flush. Only the Verilator models were used, and they carry no delays.
- Capture cycles in mode ``shift`` and any test of the reset bypass. The flush holds both resets inactive.
- ``scan_out`` in the four-state run, since it carries scan data and the RTL ties it to 0.

Clean run of 377958b
--------------------

In ``make signoff`` from a clean checkout at 377958b (S15 and T22) the scan flush passed on all 15 chains (top chains of 1,864 or 1,866 and 786 flip-flops, 0 bits wrong) and the four-state run passed (18,221 samples of control outputs, none unknown). ``make clock-slew`` passed on both levels at every corner and mode (least margin 0.554 ns at slow, at an SRAM's ``B_CLK``).
