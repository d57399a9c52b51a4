#!/usr/bin/env python3
"""Judge each level's Liberty views against its hand-off netlist and SPEF, port by port."""
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HANDOFF = os.environ.get("ACCURACY_HANDOFF", "build/handoff")
OUT = os.environ.get("ACCURACY_OUT_DIR", "build/view_accuracy")
LEVELS = os.environ.get("ACCURACY_LEVELS", "sss_tile sss_top").split()
CORNERS = ("slow", "typ", "fast")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_accuracy.tcl")

# No check arc may be optimistic by more than RESOLUTION, the rounding of the views' printed
# values. A clock-to-output arc is a delay arc that serves the earliest and the latest arrival
# alike, so it must agree with the netlist within OUTPUT_LIMIT either way.
OUTPUT_LIMIT = 0.010
RESOLUTION = 0.001

# Arc kinds: the view's figure that stands for the netlist's, and the sign that makes a positive
# difference (view minus netlist) optimistic.
KINDS = {
    "setup": ("setup", +1, "input setup (latest arrival)"),
    "hold": ("hold", -1, "input hold (earliest arrival)"),
    "recovery": ("setup", +1, "input recovery (latest arrival)"),
    "removal": ("hold", -1, "input removal (earliest arrival)"),
    "output_max": ("output_max", -1, "clock to output, latest"),
    "output_min": ("output_min", +1, "clock to output, earliest"),
}
EDGES = ("rise", "fall")

# Ports that no arc can stand for, with the reason.
CONSTANT_REASON = "driven by a tie cell, so it has no arc in either timing"
CLOCK_REASON = ("clock port: every arc above is timed from it; its clock tree arcs serve a parent "
                "with ideal clocks only, and the parent's own tree replaces them once propagated")


def ports(netlist, level):
    if not os.path.exists(netlist):
        raise RuntimeError(f"no netlist {netlist}")
    text = open(netlist).read()
    header = re.search(r"^module\s+" + re.escape(level) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise RuntimeError(f"no module {level} in {netlist}")
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);",
                                              header.group(1), re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    if not found:
        raise RuntimeError(f"no ports read from {netlist}")
    return found


def bits(declared):
    names = set()
    for _, width, name in declared:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                names.add(f"{name}[{index}]")
        else:
            names.add(name)
    return names


def write_wrapper(level, declared, path):
    lines = [f"module {level}_view ({', '.join(name for _, _, name in declared)});"]
    lines += ["  " + " ".join(filter(None, (direction, width, name))) + ";" for direction, width, name in declared]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for _, _, name in declared)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def session(level, corner, side, wrapper):
    views = os.path.join(HANDOFF, level)
    needed = [os.path.join(views, f"{level}_{corner}.lib")]
    if side == "netlist":
        needed = [os.path.join(views, f"{level}.v"), os.path.join(views, f"{level}_{corner}.spef")]
    if level == "sss_top":
        needed.append(os.path.join(HANDOFF, "sss_tile", f"sss_tile_{corner}.lib"))
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        return f"missing {', '.join(missing)}"
    out = os.path.join(OUT, f"{level}_{corner}_{side}.txt")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, ACCURACY_LEVEL=level, ACCURACY_CORNER=corner, ACCURACY_SIDE=side,
                       ACCURACY_VIEWS=views, ACCURACY_TILE_VIEWS=os.path.join(HANDOFF, "sss_tile"),
                       ACCURACY_WRAPPER=wrapper, ACCURACY_OUT=out)
    log = os.path.join(OUT, f"{level}_{corner}_{side}.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.call(["sta", "-no_init", "-exit", "-threads", "1", SCRIPT], env=environment,
                                   stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            return f"sta timed out, see {log}"
    if code != 0 or not os.path.exists(out):
        errors = [line.strip() for line in open(log) if line.startswith("Error")]
        return f"sta failed (exit {code}{': ' + errors[-1] if errors else ''}), see {log}"
    # The SPEF reader only warns about a net or pin that the netlist lacks, and drops that part
    # of the net's parasitics.
    dropped = [line.strip() for line in open(log) if re.match(r"Warning 16\d\d: .*\.spef line", line)]
    if dropped:
        return f"{len(dropped)} SPEF objects not in the netlist (first: {dropped[0]}), see {log}"
    figures = {}
    for number, line in enumerate(open(out), 1):
        fields = line.split()
        if len(fields) != 5 or (fields[1] not in KINDS and fields[1] not in ("clock", "constant")) \
                or fields[2] not in EDGES + ("-",):
            return f"{out} line {number} unparsed: {line.strip()}"
        value = fields[3]
        if not re.match(r"(-?[0-9.]+|[a-z_]+)$", value):
            return f"{out} line {number} unparsed: {line.strip()}"
        figures[(fields[0], fields[1], fields[2])] = (value, fields[4])
    return figures


def judge(level, corner, netlist, view, names, failures, rows, notes):
    netlist_ports = {port for port, _, _ in netlist}
    view_ports = {port for port, _, _ in view}
    for port in sorted(names - netlist_ports):
        failures.append(f"{level} {corner}: port {port} missing from the netlist timing")
    for port in sorted(names - view_ports):
        failures.append(f"{level} {corner}: port {port} missing from the view timing")
    for (port, kind, edge), (value, endpoint) in sorted(netlist.items()):
        if kind == "clock":
            notes.append(f"{level:9} {corner:5} {port}: {CLOCK_REASON}")
            if (port, kind, edge) not in view:
                failures.append(f"{level} {corner}: {port} is a clock in the netlist and not in the view")
            continue
        if kind == "constant":
            arcs = [key for key in view if key[0] == port and view[key][0] != "none"]
            if arcs:
                failures.append(f"{level} {corner}: {port} is tied in the netlist, but the view times it")
            else:
                notes.append(f"{level:9} {corner:5} {port}: {CONSTANT_REASON} ({endpoint})")
            continue
        if kind in ("recovery", "removal") and value == "none":
            continue
        view_kind, sign, _ = KINDS[kind]
        other, _ = view.get((port, view_kind, edge), ("missing", "-"))
        if other == "missing":
            failures.append(f"{level} {corner}: {port} {kind} {edge} timed in the netlist, missing from the view")
            continue
        if value == "none" and other == "none":
            failures.append(f"{level} {corner}: {port} {kind} {edge} reaches no check on either side")
            continue
        if value == "none" or other == "none":
            failures.append(f"{level} {corner}: {port} {kind} {edge} timed on one side only "
                            f"(netlist {value}, view {other})")
            continue
        if not re.match(r"-?[0-9.]+$", value) or not re.match(r"-?[0-9.]+$", other):
            failures.append(f"{level} {corner}: {port} {kind} {edge} ends at {value} / {other}, not a check")
            continue
        difference = float(other) - float(value)
        optimism = sign * difference
        rows.append((port, kind, edge, float(value), float(other), difference, optimism, endpoint))
        if not kind.startswith("output") and optimism > RESOLUTION:
            failures.append(f"{level} {corner}: {port} {kind} {edge} optimistic by {optimism:.3f} ns "
                            f"(netlist {float(value):.3f}, view {float(other):.3f}, at {endpoint})")
        elif kind.startswith("output") and abs(difference) > OUTPUT_LIMIT:
            failures.append(f"{level} {corner}: {port} {kind} {edge} off by {difference:+.3f} ns, more than "
                            f"{OUTPUT_LIMIT:.3f} ns (netlist {float(value):.3f}, view {float(other):.3f})")
    tied = {port for port, kind, _ in netlist if kind == "constant"}
    for key in sorted(set(view) - set(netlist)):
        port, kind, edge = key
        if port in tied and view[key][0] == "none":
            continue
        if kind in ("setup", "hold", "output_max", "output_min", "clock"):
            failures.append(f"{level} {corner}: {port} {kind} {edge} in the view, missing from the netlist")


def main():
    os.makedirs(OUT, exist_ok=True)
    failures = []
    summary = []
    notes = []
    for level in LEVELS:
        try:
            declared = ports(os.path.join(HANDOFF, level, f"{level}.v"), level)
        except RuntimeError as error:
            failures.append(f"{level}: {error}")
            continue
        names = bits(declared)
        wrapper = os.path.join(OUT, f"{level}_view.v")
        write_wrapper(level, declared, wrapper)
        jobs = [(corner, side) for corner in CORNERS for side in ("netlist", "view")]
        with ThreadPoolExecutor(max_workers=int(os.environ.get("ACCURACY_JOBS", "4"))) as pool:
            results = dict(zip(jobs, pool.map(lambda job: session(level, job[0], job[1], wrapper), jobs)))
        for corner in CORNERS:
            broken = [f"{side}: {results[(corner, side)]}" for side in ("netlist", "view")
                      if isinstance(results[(corner, side)], str)]
            if broken:
                failures += [f"{level} {corner}: {text}" for text in broken]
                continue
            rows = []
            judge(level, corner, results[(corner, "netlist")], results[(corner, "view")], names, failures,
                  rows, notes)
            with open(os.path.join(OUT, f"{level}_{corner}.csv"), "w") as table:
                table.write("port,kind,edge,netlist_ns,view_ns,view_minus_netlist_ns,optimism_ns,endpoint\n")
                for row in rows:
                    table.write("%s,%s,%s,%.4f,%.4f,%+.4f,%+.4f,%s\n" % row)
            for kind, (_, _, label) in KINDS.items():
                chosen = [row for row in rows if row[1] == kind]
                if not chosen:
                    summary.append(f"{level:9} {corner:5} {label:33} no timed port")
                    continue
                worst = max(chosen, key=lambda row: row[6])
                least = min(chosen, key=lambda row: row[6])
                summary.append(f"{level:9} {corner:5} {label:33} {len(chosen):4} arcs, optimism at most "
                               f"{worst[6]:+.3f} ns ({worst[0]} {worst[2]}), pessimism at most "
                               f"{-least[6]:+.3f} ns ({least[0]} {least[2]})")
    for line in summary + notes:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    if not failures:
        print(f"PASS view accuracy: no check arc optimistic by more than {RESOLUTION:.3f} ns, clock to output "
              f"within {OUTPUT_LIMIT:.3f} ns, at {' '.join(LEVELS)}, slow, typical and fast")
    with open(os.path.join(OUT, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary + notes + [f"FAIL {line}" for line in failures]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
