#!/bin/sh
# Removes every view of the withdrawn two-port 1024x32 SRAM from the installed kit.
set -eu

shape=RM_IHPSG13_2P_1024x32_c2_bm_bist
sram_dir="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram"

if [ ! -d "$sram_dir" ]; then
  echo "withdraw_sram: no SRAM library at $sram_dir" >&2
  exit 1
fi

found=$(find "$sram_dir" -name "${shape}*" -print)
for view in $found; do
  rm -f "$view"
  echo "withdraw_sram: removed $view"
done

# a view left anywhere in the kit or the flow's platform is an error
left=$(find "$PDK_ROOT/ihp-sg13g2" "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2" -name "${shape}*" -print)
if [ -n "$left" ]; then
  echo "withdraw_sram: views still present: $left" >&2
  exit 1
fi
echo "withdraw_sram: no view of $shape is installed"
