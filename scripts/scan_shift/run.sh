#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
root=$(cd "$(dirname "$0")/../.." && pwd)
cut_file=""
name=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --cut) cut_file=$(realpath "$2"); shift 2 ;;
    --name) name=$2; shift 2 ;;
    *) echo "scan shift: unknown option $1" >&2; exit 2 ;;
  esac
done
level=${1:?level tile or top}
case $level in
  tile) chains=2; spread=1; netlists=("${2:?tile netlist}") ;;
  top) chains=8; spread=2; netlists=("${2:?top netlist}" "${3:?tile netlist}") ;;
  *) echo "scan shift: level must be tile or top" >&2; exit 2 ;;
esac
name=${name:-$level}
work=$root/build/scan_shift/$name
rm -rf "$work"
mkdir -p "$work"

# NETLISTS
# A database is written out as Verilog first.
sources=()
for index in "${!netlists[@]}"; do
  input=$(realpath "${netlists[$index]}")
  netlist=$work/netlist_$index.v
  if [[ $input == *.odb ]]; then
    echo "read_db $input
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $netlist" >"$work/write_$index.tcl"
    openroad -exit -no_init -threads 1 "$work/write_$index.tcl" >"$work/write_$index.log" 2>&1
  else
    cp "$input" "$netlist"
  fi
  sources+=("$netlist")
done

# LINK CUT
# Each line of the cut file names an instance and an input pin, which is tied low.
if [[ -n $cut_file ]]; then
  while read -r instance pin; do
    [[ -z $instance || $instance == \#* ]] && continue
    awk -v instance="$instance" -v pin="$pin" '
      index($0, " " instance " ") || index($0, " \\" instance " ") { inside = 1 }
      inside && sub("\\." pin "\\([^)]*\\)", "." pin "(1'\''b0)") { inside = 0; done = 1 }
      inside && /;[ \t]*$/ { inside = 0 }
      { print }
      END { if (!done) exit 1 }' "${sources[0]}" >"$work/cut.v" ||
      { echo "scan shift: no pin $pin on $instance in the netlist" >&2; exit 2; }
    mv "$work/cut.v" "${sources[0]}"
    echo "scan shift: cut $instance/$pin"
  done <"$cut_file"
fi

# FLOP COUNT
count_cells() {
  grep -cE "^[[:space:]]*$1[[:space:]]" "$2" || true
}
plain=0
for netlist in "${sources[@]}"; do
  plain=$((plain + $(count_cells 'sg13g2_(dfrbp|dfrbpq|dllr|dllrq|dlhq|dlhr|dlhrq)_[0-9]' "$netlist")))
done
if [[ $plain -ne 0 ]]; then
  echo "scan shift: FAIL, $plain registers are not scan flops"
  exit 1
fi
flops=$(count_cells 'sg13g2_sdf[a-z]*_[0-9]' "${sources[0]}")
if [[ $level == top ]]; then
  tiles=$(count_cells 'sss_tile' "${sources[0]}")
  flops=$((flops + tiles * $(count_cells 'sg13g2_sdf[a-z]*_[0-9]' "${sources[1]}")))
fi
echo "scan shift: $flops flops in $chains chains"

# CELL MODELS
# Verilator ignores the timing checks that drive the kit's delayed_ nets, so a copy of the
# models is made with those nets replaced by the pins themselves.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed 's/\bdelayed_\([A-Za-z0-9_]*\)/\1/g' "$cells/sg13g2_stdcell.v" >"$work/sg13g2_stdcell.v"
models=("$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
if [[ $level == top ]]; then
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  models+=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

# BUILD AND RUN
dut=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${sources[0]}" | head -1)
verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$work/obj_dir" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-PINMISSING \
  -DCHAINS=$chains -DFLOPS=$flops -DSPREAD=$spread -DDUT=$dut \
  "$root/scripts/scan_shift/scan_shift_tb.sv" "${sources[@]}" "${models[@]}" >"$work/build.log" 2>&1 ||
  { tail -n 20 "$work/build.log"; echo "scan shift: FAIL, the testbench did not build"; exit 1; }
"$work/obj_dir/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"
