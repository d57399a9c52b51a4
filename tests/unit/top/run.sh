#!/bin/sh
# Builds and runs the top unit testbench with Verilator in build/top/unit.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/top/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
python3 "$root/tests/unit/top/make_vectors.py" "$work"
steps=""
grep -q "define SSS_MAP_STEPS" "$root/rtl/sss_params.vh" || steps="-DSSS_MAP_STEPS=4300"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$work/obj" --top-module sss_top_tb -DFUNCTIONAL $steps \
  -I"$root/rtl" -I"$work" \
  "$root"/tests/unit/top/sss_top_tb.v "$root"/tests/unit/top/sss_tile.v \
  $(ls "$root"/rtl/sss_*.v | grep -v sss_tile) \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$work/build.log" 2>&1
cd "$work"
./obj/Vsss_top_tb | tee run.log | tail -40
