#!/usr/bin/env python3
"""Compare each level's Liberty views with its hand-off netlist and SPEF, port by port."""
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HANDOFF = os.environ.get("ACCURACY_HANDOFF", "build/handoff")
OUT = os.environ.get("ACCURACY_OUT_DIR", "build/view_accuracy")
LEVELS = os.environ.get("ACCURACY_LEVELS", "sss_tile sss_top").split()
CORNERS = ("slow", "fast")
# Clock-to-output arcs are judged. Input setup and hold arcs are only reported, because the view
# writer drops the SDC's derates from them (doc/integration.rst, section Hand-off views).
OUTPUT_LIMIT = float(os.environ.get("ACCURACY_OUTPUT_LIMIT", "0.010"))
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_accuracy.tcl")
FIGURES = (
    ("output", "max", "clock to output, latest"),
    ("output", "min", "clock to output, earliest"),
    ("input", "max", "input setup (latest arrival)"),
    ("input", "min", "input hold (earliest arrival)"),
)


def ports(netlist, level):
    text = open(netlist).read()
    header = re.search(r"^module\s+" + re.escape(level) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not header:
        sys.exit(f"view_accuracy: no module {level} in {netlist}")
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);", header.group(1), re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    if not found:
        sys.exit(f"view_accuracy: no ports read from {netlist}")
    return found


def write_wrapper(level, netlist, path):
    declared = ports(netlist, level)
    lines = [f"module {level}_view ({', '.join(name for _, _, name in declared)});"]
    lines += ["  " + " ".join(filter(None, (direction, width, name))) + ";" for direction, width, name in declared]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for _, _, name in declared)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def session(level, corner, side, wrapper):
    views = os.path.join(HANDOFF, level)
    out = os.path.join(OUT, f"{level}_{corner}_{side}.txt")
    environment = dict(os.environ, ACCURACY_LEVEL=level, ACCURACY_CORNER=corner, ACCURACY_SIDE=side,
                       ACCURACY_VIEWS=views, ACCURACY_TILE_VIEWS=os.path.join(HANDOFF, "sss_tile"),
                       ACCURACY_WRAPPER=wrapper, ACCURACY_OUT=out)
    log = os.path.join(OUT, f"{level}_{corner}_{side}.log")
    with open(log, "w") as handle:
        code = subprocess.call(["sta", "-no_init", "-exit", "-threads", "1", SCRIPT], env=environment,
                               stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(out):
        sys.exit(f"view_accuracy: sta failed for {level} {corner} {side}, see {log}")
    figures = {}
    for number, line in enumerate(open(out), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("max", "min"):
            sys.exit(f"view_accuracy: {out} line {number} unparsed: {line.strip()}")
        figures[(fields[0], fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
    return figures


def main():
    os.makedirs(OUT, exist_ok=True)
    failures = 0
    summary = []
    for level in LEVELS:
        wrapper = os.path.join(OUT, f"{level}_view.v")
        write_wrapper(level, os.path.join(HANDOFF, level, f"{level}.v"), wrapper)
        jobs = [(corner, side) for corner in CORNERS for side in ("netlist", "view")]
        with ThreadPoolExecutor(max_workers=int(os.environ.get("ACCURACY_JOBS", "4"))) as pool:
            results = dict(zip(jobs, pool.map(lambda job: session(level, job[0], job[1], wrapper), jobs)))
        for corner in CORNERS:
            netlist = results[(corner, "netlist")]
            view = results[(corner, "view")]
            if set(netlist) != set(view):
                print(f"FAIL {level} {corner}: ports differ between netlist and view: "
                      f"{sorted(set(netlist) ^ set(view))[:5]}")
                failures += 1
                continue
            rows = []
            for (port, kind, check), value in sorted(netlist.items()):
                other = view[(port, kind, check)]
                if (value is None) != (other is None):
                    print(f"FAIL {level} {corner}: {port} {kind} {check} timed on one side only "
                          f"(netlist {value}, view {other})")
                    failures += 1
                    continue
                if value is not None:
                    rows.append((port, kind, check, value, other, other - value))
            with open(os.path.join(OUT, f"{level}_{corner}.csv"), "w") as table:
                table.write("port,kind,check,netlist_ns,view_ns,view_minus_netlist_ns\n")
                for row in rows:
                    table.write("%s,%s,%s,%.4f,%.4f,%+.4f\n" % row)
            outputs = [row for row in rows if row[1] == "output"]
            worst_output = max(outputs, key=lambda row: abs(row[5])) if outputs else None
            if worst_output is None or abs(worst_output[5]) > OUTPUT_LIMIT:
                print(f"FAIL {level} {corner}: clock to output off by more than {OUTPUT_LIMIT:.3f} ns"
                      + (f" ({worst_output[5]:+.3f} ns at {worst_output[0]} {worst_output[2]})" if worst_output else ", no output timed"))
                failures += 1
            else:
                print(f"PASS {level} {corner}: clock to output within {OUTPUT_LIMIT:.3f} ns of the netlist "
                      f"({worst_output[5]:+.3f} ns at {worst_output[0]} {worst_output[2]})")
            for kind, check, label in FIGURES:
                chosen = [row for row in rows if row[1] == kind and row[2] == check]
                if not chosen:
                    summary.append(f"{level:9} {corner:5} {label:31} no timed port")
                    continue
                worst = max(chosen, key=lambda row: abs(row[5]))
                mean = sum(row[5] for row in chosen) / len(chosen)
                summary.append(f"{level:9} {corner:5} {label:31} {len(chosen):4} ports, largest {worst[5]:+.3f} ns "
                               f"at {worst[0]} (netlist {worst[3]:.3f}, view {worst[4]:.3f}), mean {mean:+.3f} ns")
    print("\n".join(summary))
    with open(os.path.join(OUT, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
