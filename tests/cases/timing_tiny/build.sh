#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
tile=$(cd "$(dirname "${2:-$here/tile.v}")" && pwd)/$(basename "${2:-$here/tile.v}")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# SYNTHESIS
for level in tile top; do
  if [ "$level" = tile ]; then
    read="read_verilog -sv $tile"
  else
    read="read_verilog -lib $tile; read_verilog -sv $here/top.v"
  fi
  yosys -q -l "$work/${level}_synth.log" -p "read_liberty -lib $lib; $read; \
    synth -flatten -top sss_$level; dfflibmap -liberty $lib; abc -liberty $lib; \
    hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean -purge; \
    write_verilog -noattr -noexpr $work/${level}_synth.v"
done

# PLACEMENT AND CLOCK TREE
for level in tile top; do
  TINY_LEVEL=$level TINY_WORK=$work TINY_ROOT=$root \
    openroad -no_init -exit -threads 4 -log "$work/${level}_build.log" "$here/build.tcl" > /dev/null
done
