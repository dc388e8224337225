#!/bin/sh
# Passes only if a design that instantiates the withdrawn shape fails to link
# against every SRAM view that the installed kit still has.
set -u

shape=RM_IHPSG13_2P_1024x32_c2_bm_bist
sram_dir="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram"
here=$(dirname "$0")
log="${TMPDIR:-/tmp}/check_withdrawn.$$.log"

if ! command -v yosys >/dev/null; then
  echo "check_withdrawn: FAIL, yosys not found"
  exit 1
fi

views=$(ls "$sram_dir"/lib/*_slow_1p08V_125C.lib 2>/dev/null)
if [ -z "$views" ]; then
  echo "check_withdrawn: FAIL, no SRAM Liberty in $sram_dir/lib"
  exit 1
fi

reads=""
for lib in $views; do
  reads="$reads read_liberty -lib $lib;"
done

TMPDIR=/tmp yosys -q -p "$reads read_verilog -sv $here/withdrawn_link.sv; hierarchy -check -top withdrawn_link" >"$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "check_withdrawn: FAIL, $shape still links"
  exit 1
fi
if ! grep -q "$shape" "$log"; then
  echo "check_withdrawn: FAIL, yosys stopped for another reason:"
  cat "$log"
  exit 1
fi
echo "check_withdrawn: PASS, $shape is not part of the design:"
grep "$shape" "$log" | head -n 2
rm -f "$log"
