Kit withdrawal of the two-port 1024x32 SRAM
===========================================

The release withdrew ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. ``kit/withdraw_sram.sh`` deletes its views from the installed kit, and ``tests/kit/check_withdrawn.sh`` links a one-instance design against every SRAM Liberty view that the kit still holds. The test passes only when Yosys stops because the shape is not part of the design.

The test was run once before and once after the script, on 2026-12-23, at commit 90454f4:

.. code-block:: text

   $ sh tests/kit/check_withdrawn.sh          # kit as installed
   check_withdrawn: FAIL, RM_IHPSG13_2P_1024x32_c2_bm_bist still links

   $ sh kit/withdraw_sram.sh
   withdraw_sram: removed .../sg13g2_sram/cdl/RM_IHPSG13_2P_1024x32_c2_bm_bist.cdl
   withdraw_sram: removed .../sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
   ...   (doc, verilog, gds and the three Liberty corners)
   withdraw_sram: no view of RM_IHPSG13_2P_1024x32_c2_bm_bist is installed

   $ sh tests/kit/check_withdrawn.sh
   check_withdrawn: PASS, RM_IHPSG13_2P_1024x32_c2_bm_bist is not part of the design:
   ERROR: Module `\RM_IHPSG13_2P_1024x32_c2_bm_bist' referenced in module `\withdrawn_link' in cell `\u_macro' is not part of the design.

The script is idempotent and fails if any view of the shape is left in the kit or in the flow's platform folder. ``make kit`` runs it before synthesis, and CI runs the test.
