#!/bin/sh
# Runs sign-off's power check of the tile once for each strip, from the project root given, and
# the top's once more with every tile counted at the highest strip's figure.
# usage: power_strips.sh ROOT OUT [CORES]
set -eu
root=$1
out=$2
cores=${3:-3}
cd "$root"
mkdir -p "$out"
: >"$out/strips.txt"
case "$out" in
  /*|../*) echo "power_strips: $out must be a folder under $root, given relative to it" >&2; exit 1 ;;
esac
relative=$out

# ONE CONFIGURATION A STRIP
for strip in 0 1 2 3; do
  sed -E "s/g_strip\[[0-9]\]\.u_tile/g_strip[$strip].u_tile/" designs/sss_tile.json >"$out/sss_tile_strip$strip.json"
  grep -q "g_strip\[$strip\]\.u_tile" "$out/sss_tile_strip$strip.json"
  sed -e "s|^design = .*|design = \"$relative/sss_tile_strip$strip.json\"|" signoff/sss_tile.toml >"$out/sss_tile_strip$strip.toml"
  grep -q "sss_tile_strip$strip.json" "$out/sss_tile_strip$strip.toml"
done

# RUNS
status=0
for strip in 0 1 2 3; do
  signoff run "$relative/sss_tile_strip$strip.toml" --only power -j "$cores" --out "$relative/strip$strip" \
    >"$out/strip$strip.log" 2>&1 &
done
wait || status=1
for strip in 0 1 2 3; do
  python3 - "$out/strip$strip/report.json" "$strip" <<'PY' >>"$out/strips.txt" || status=1
import json, sys
report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
if "power_mw" not in figures:
    sys.exit("strip %s: no power_mw in %s" % (sys.argv[2], sys.argv[1]))
print("strip %s power_mw %.4f clock %.3f sequential %.3f combinational %.3f" % (
    sys.argv[2], figures["power_mw"], figures["clock_power_mw"], figures["sequential_power_mw"],
    figures["combinational_power_mw"]))
PY
done
cat "$out/strips.txt"
[ $status -eq 0 ] || exit 1

# TOP AT THE HIGHEST STRIP
# Each tile instance is counted at the highest strip's figure through the power table.
highest=$(sort -k4,4 -g -r "$out/strips.txt" | head -1 | cut -d' ' -f2)
figure=$(sort -k4,4 -g -r "$out/strips.txt" | head -1 | cut -d' ' -f4)
if grep -q "^\[power\]" signoff/sss_top.toml; then
  echo "power_strips: signoff/sss_top.toml has a power table already" >&2
  exit 1
fi
{ cat signoff/sss_top.toml; printf '\n[power]\nmacro_mw.sss_tile = %s\n' "$figure"; } >"$out/sss_top_strip.toml"
signoff run "$relative/sss_top_strip.toml" --only power -j "$cores" --out "$relative/top" >"$out/top.log" 2>&1 || exit 1
python3 - "$out/top/report.json" "$highest" <<'PY'
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
if "power_mw" not in figures:
    sys.exit("top: no power_mw in %s" % sys.argv[1])
print("top with strip %s power_mw %.3f macro %.3f clock %.3f" % (
    sys.argv[2], figures["power_mw"], figures["macro_power_mw"], figures["clock_power_mw"]))
PY
