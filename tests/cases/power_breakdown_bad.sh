#!/bin/sh
set -eu
if [ $# -ne 1 ]; then
  echo "usage: power_breakdown_bad.sh SIGNOFF_FOLDER" >&2
  exit 2
fi
source=$1
script=$(cd "$(dirname "$0")/../.." && pwd)/scripts/power_breakdown.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# COPY OF THE FOLDER
copy() {
  rm -rf "$work/run"
  mkdir -p "$work/run/power" "$work/run/activity" "$work/run/layout"
  cp "$source/report.json" "$work/run/"
  cp "$source/power/instances.tsv" "$work/run/power/"
  cp "$source/activity/activity.tcl" "$work/run/activity/"
  cp "$source/layout/final.v" "$work/run/layout/"
}

# expect PATTERN: the script must stop with exit 1 and a message that matches
expect() {
  status=0
  python3 "$script" "$work/run" --out "$work/out.rst" 2>"$work/error.log" || status=$?
  cat "$work/error.log"
  if [ "$status" -ne 1 ] || ! grep -Eq "$1" "$work/error.log"; then
    echo "FAIL power_breakdown exited $status without a message matching '$1'"
    exit 1
  fi
}

# CUT ACTIVITY
copy
size=$(wc -c <"$work/run/activity/activity.tcl")
head -c $((size / 2)) "$source/activity/activity.tcl" >"$work/run/activity/activity.tcl"
expect "activity.tcl(:[0-9]+: cannot parse|: no closing foreach loop)"

# FLOPS WITHOUT CLOCK ACTIVITY
copy
grep -v '\.CLK)"' "$source/activity/activity.tcl" >"$work/run/activity/activity.tcl"
expect "of [0-9]+ flops have no CLK activity"

# BROKEN INSTANCE LINE
copy
awk -F'\t' -v OFS='\t' 'NR == 100 { $6 = "x" } { print }' "$source/power/instances.tsv" >"$work/run/power/instances.tsv"
expect "instances.tsv:100: cannot parse"

# MISSING FILE
copy
rm "$work/run/layout/final.v"
expect "missing .*layout/final.v"

echo "PASS power_breakdown stops on a cut activity file, flops without clock activity, a broken instance line and a missing netlist"
