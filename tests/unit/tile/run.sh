#!/bin/sh
# Tile back-end testbench: four tiles against the Python model.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/tile/unit
maps=${MAPS:-6}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/model.py" generate "$maps" "$seed" "$work"

iverilog -g2005 -I "$root/rtl" -P tb_tile.MAPS="$maps" -o "$work/tb_tile.vvp" \
  "$here/tb_tile.v" "$here/sss_tile_mask.v" \
  "$root/rtl/sss_tile.v" "$root/rtl/sss_tile_reset.v" "$root/rtl/sss_tile_config.v" \
  "$root/rtl/sss_tile_control.v" "$root/rtl/sss_tile_skew_buffer.v" "$root/rtl/sss_tile_row_store.v" \
  "$root/rtl/sss_tile_forward.v" "$root/rtl/sss_tile_backward.v" "$root/rtl/sss_tile_score.v" \
  "$root/rtl/sss_clock_gate.v" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  2> "$work/compile.log"

cd "$work"
vvp -n tb_tile.vvp +seed="$seed" > sim.log
python3 "$here/model.py" check "$work"
