#!/bin/sh
set -e
seed=${1:-1}
maps=${2:-6}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/mask/bench_$seed
mkdir -p "$work"

python3 "$here/mask_model.py" --seed "$seed" --maps "$maps" --out "$work"

iverilog -g2005 -I "$root/rtl" -o "$work/tb_mask.vvp" \
  "$here/tb_mask.v" "$here/sg13g2_slgcp_1.v" \
  "$root/rtl/sss_tile_mask.v" "$root/rtl/sss_tile_line_buffer.v" "$root/rtl/sss_tile_hazard.v" \
  "$root/rtl/sss_tile_mask_column.v" "$root/rtl/sss_tile_mask_cell.v" "$root/rtl/sss_tile_row_assembly.v" \
  "$root/rtl/sss_tile_window_file.v" "$root/rtl/sss_tile_dilation.v" "$root/rtl/sss_clock_gate.v"

cd "$work"
vvp -n tb_mask.vvp +seed="$seed" +maps="$maps" | tee tb_mask.log
grep -q '^PASS$' tb_mask.log
