Integration notes
=================

``rfs_top`` is delivered as a hard macro for the decoder's core, built from four placements of the hardened ``rfs_slice``. The ports, their protocols and the register map are in interface.rst. This page covers what the chip needs around the block.

Hand-off
--------

Integration receives the files below. ``make views`` writes each level's set into ``build/views/rfs_slice/`` and ``build/views/rfs_top/`` from its final database (``6_final``), and does nothing while that level's final stage and the scripts are unchanged. ``make check-views`` reads every view back in a fresh session (runs/views.rst). The runs named are the present ones: S13 is ``make rfs_slice-final`` at commit 010e047, and T20 is ``make rfs_top-final`` at commit 0bfdef4 on S13's views. ``LEVEL`` stands for ``rfs_slice`` or ``rfs_top``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Target
     - Run
   * - ``LEVEL.gds``
     - layout, with the SRAMs and, in the top, the slices
     - ``make views``
     - S13, T20
   * - ``LEVEL.lef``
     - abstract with signal and supply pins and obstructions
     - ``make views``
     - S13, T20
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at each corner, each written in a session of its own
     - ``make views``
     - S13, T20
   * - ``LEVEL.v``
     - netlist of the final database, antenna diodes included, fill and tap cells left out
     - ``make views``
     - S13, T20
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the final database at each corner
     - ``make views``
     - S13, T20
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the timer reads them on the final layout
     - ``make views``
     - S13, T20
   * - ``LEVEL_macros.txt``
     - macro instances with master, origin and orientation (the SRAM list)
     - ``make views``
     - S13, T20
   * - ``constraints/rfs_slice.sdc``, ``constraints/rfs_top_func.sdc``, ``constraints/rfs_top_shift.sdc``
     - constraints of each mode as kept in the repository
     - none
     - none
   * - ``kit/withdraw_sram.sh``
     - removes the withdrawn 1024x32 SRAM's views from an installed kit
     - ``make kit`` runs it
     - none

The slice's LEF and Liberty are copies of the views that the top was built and signed off on (``make rfs_slice-views``). They read the flow's nominal extraction at every corner. The top's Liberty reads each corner's own parasitics. The kit's extraction rules are nominal only, so the slow and fast parasitics take the extracted capacitance times 1.12 and 0.88, as sign-off does, and keep the nominal resistance.

The slice holds four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and the top two ``RM_IHPSG13_2P_512x16_c2_bm_bist`` and four ``rfs_slice``, so the block holds eighteen SRAMs. None of the withdrawn shape is placed at either level.

The top's abstract blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 free apart from its supply pins. ``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 5 um wide at a pitch of 75.6 um, that run the full width of the die, so the chip's grid can join them along their length or at the west and east edges. The slice's supply pins are vertical TopMetal1 straps across its height, which the top joins from TopMetal2.

The mode constraints are written by the timer from the files in ``constraints/``, which read the sign-off's ``sdc.tcl``. Their port budgets count from the clock pin of one register near the mean clock arrival over the slow and fast corners (``-reference_pin``), so they serve only with the netlist and parasitics. A budget for the Liberty view counts from the clock pin instead, later by that register's clock arrival (runs/views.rst).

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
