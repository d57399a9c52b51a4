#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${XCHECK_WORK:-$root/build/checks/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# MODELS
# FUNCTIONAL selects the SRAM model without timing checks, whose delayed
# clock Icarus would leave undriven.
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $cells $sram; do
  [ -f "$file" ] || { echo "XCHECK FAIL: missing model $file"; exit 1; }
done

# COMPILE
if ! iverilog -g2012 -DFUNCTIONAL -I"$rtl" -s sss_xcheck_tb -o "$work/xcheck.vvp" \
    "$root/scripts/xcheck/sss_xcheck_tb.v" "$rtl"/*.v $cells $sram > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -40
  echo "XCHECK FAIL: compile errors, see $work/compile.log"
  exit 1
fi

# SIMULATE
status=0
timeout 1200 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
grep '^XCHECK' "$work/xcheck.log" || true
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: vvp exited with $status, see $work/xcheck.log"
  exit 1
fi
if [ "$(grep '^XCHECK' "$work/xcheck.log" | tail -n 1)" != "XCHECK PASS" ]; then
  exit 1
fi
