Integration notes
=================

``rfs_top`` is delivered as a hard macro for the decoder's core, built from four placements of the hardened ``rfs_slice``. The ports, their protocols and the register map are in interface.rst. This page covers what the chip needs around the block.

Views
-----

``make`` builds every view from the repository and the installed tools. The targets below write into ``build/``, which is never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - Netlist after synthesis
     - ``make rfs_slice-synth``
     - ``make rfs_top-synth``
   * - Placed database
     - ``make rfs_slice-place``
     - ``make rfs_top-place``
   * - Routed database and GDS
     - ``make rfs_slice-final``
     - ``make rfs_top-final``
   * - LEF abstract and Liberty (slow, typical and fast, one session a corner)
     - ``make rfs_slice-views``
     -
   * - Hand-off set: LEF, Liberty, netlist, SPEF, SDC and GDS
     - ``make views`` (into ``build/views/rfs_slice``)
     -
   * - Constraints
     - ``constraints/rfs_slice.sdc``
     - ``constraints/rfs_top_func.sdc``, ``constraints/rfs_top_shift.sdc``

The SPEF is the flow's own extraction with the kit's nominal rules. ``make signoff`` builds both levels to GDS and runs the sign-off command on each, then the project's own checks. The status of each level is in the README.

Kit
---

The block uses IHP SG13G2 standard cells and two-port SRAMs ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (16) and ``RM_IHPSG13_2P_512x16_c2_bm_bist`` (2). The release withdrew ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. ``kit/withdraw_sram.sh`` deletes its views from an installed kit, so that any design that still names it fails to link, and ``make kit`` runs it before synthesis. ``tests/kit/check_withdrawn.sh`` shows the link failure.

Clocks and resets
-----------------

``core_clk`` (115 MHz) and ``apb_pclk`` (50 MHz) are asynchronous. Both are constrained at 40 ns in the shift mode. Each reset is asserted asynchronously and released inside the block through a two-stage synchronizer, and must be held low for at least 80 ns. ``core_rst_n`` must also reset the parser's motion output, the memory controller's request and return channels and the interpolator's input, because credits and bursts in flight on those interfaces are dropped by both sides together.

Every input is timed from an ``sg13g2_buf_4`` driver and every output into 10 fF. The port budgets of the top's SDC are the specification's: motion input 3.5 ns, memory request and return 3.9 ns, interpolator output 4.3 ns and APB 8 ns, each counted from the mean clock arrival at the block's registers, and 10 ns on the scan ports in the shift mode. That mean is taken over the top's own registers, with the slices as macros, as sign-off takes it (4.986 ns at the slow corner and 2.212 ns at the fast one in T20). Timed flat, with the slices' registers counted too, the reference lies earlier (1.925 ns at the fast corner in T20), and the return data inputs (``mret_data``) then miss hold by up to 0.026 ns (runs/flat_timing.rst). A chip-level budget taken from a flat mean needs about 0.03 ns more hold at those inputs.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional use. In the shift mode both are 1. ``scan_mode`` then hands every flip-flop's reset to the reset ports and ``scan_en`` opens every clock gate. The top has nine chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 run through two slice chains each and then a share of the top's core flip-flops, and chain 8 holds the APB flip-flops.

Floorplan and power
-------------------

The motion input and both memory-controller ports are on the west edge, the interpolator output on the east edge, APB at the west end of the north edge and scan on the south edge. Top-level signals use Metal1 to TopMetal1. TopMetal2 straps across the die are the block's supply pins (``VDD``, ``VSS``), and the chip's grid joins them there. The static IR drop is shared as 2.0% of the supply inside each slice and 1.0% in the top.

Configuration
-------------

Software programs ``PIC_SIZE``, ``AGE_CAP`` and the sixteen ``BASE`` registers, then sets ``CTRL.CFG_VALID``. After a reset of either domain the block resends the registers to its core domain by itself, but an APB reset returns every register to its reset value and clears ``CFG_VALID``, so software must program the block again before it accepts motion items.
