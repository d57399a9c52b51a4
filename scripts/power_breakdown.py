#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
PHYSICAL = re.compile(r"sg13g2_(tie|fill|decap|antenna)")
NO_SIGNAL = re.compile(r"sg13g2_(fill|decap)")
SRAM = re.compile(r"RM_IHPSG13_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
WINDOW_FILE = "u_mask/u_window_file/"
TILES = "tiles (tile run's figure)"
KINDS = [
    "clock tree buffers and inverters",
    "clock gates",
    "flip-flops",
    "window file flip-flops",
    "window file and read muxes",
    "repair and hold buffers",
    "other logic",
    "SRAMs",
    "spare cells",
    "tie, fill, decap and antenna",
    TILES,
]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


# INPUTS

def read_figures(path):
    try:
        with open(need(path)) as handle:
            figures = json.load(handle).get("figures")
    except json.JSONDecodeError as error:
        fail(f"{path}: cannot parse ({error})")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures section")
    for _, key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return figures


def read_instances(path):
    instances = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    fail(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            try:
                if len(fields) != 6:
                    raise ValueError
                instances.append((fields[0], fields[1], float(fields[5]) * 1e3))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_activity(path):
    activity = {}
    applied = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            if not line.strip():
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                name = re.sub(r"\\(.)", r"\1", match[1])
                activity[name] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
    # The loop that applies the names closes the file, so a cut file has none.
    if not applied:
        fail(f"{path}: no closing foreach loop, the file is cut short")
    if "clk" not in activity:
        fail(f"{path}: no activity on the clock port clk")
    if activity["clk"][0] <= 0:
        fail(f"{path}: clk does not toggle")
    return activity


def read_netlist(path):
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = {}
    connections = {}
    loads = defaultdict(list)
    drivers = {}
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        words = statement.split()
        if not words or words[0] in KEYWORDS or words == ["endmodule"]:
            continue
        match = INSTANCE.match(statement)
        if not match or PIN.sub("", match[3]).strip(" \n,"):
            fail(f"{path}:{start}: cannot parse {' '.join(words)[:120]!r}")
        instance = match[2].lstrip("\\")
        cells[instance] = match[1]
        pins = {}
        for pin, expression in PIN.findall(match[3]):
            nets = [net.lstrip("\\") for net in NET.findall(CONSTANT.sub(" ", expression))]
            pins[pin] = nets
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
        connections[instance] = pins
    if not cells:
        fail(f"{path}: no cell instance")
    return cells, connections, loads, drivers


# CLOCK NETWORK

def trace_clock(cells, connections, loads):
    network = {}
    sinks = {}
    pending = [("clk", None)]
    visited = set()
    while pending:
        net, gate = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for instance, pin in loads.get(net, ()):
            cell = cells[instance]
            outputs = connections[instance]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                network[instance] = gate
                pending.append(((outputs.get("GCLK") or [None])[0], instance))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                network[instance] = gate
                pending.append(((outputs.get("X") or outputs.get("Y") or [None])[0], gate))
            else:
                sinks[instance] = gate
    if not network:
        fail("the netlist has no cell on the clock port clk")
    return network, sinks


def enable_root(net, cells, connections, drivers):
    # Repair buffers the enable of a cloned gate, so each clone sees its own net.
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, _ = drivers[net]
        if not BUFFER.match(cells[instance]):
            break
        net = connections[instance]["A"][0]
    return net


# CLASSIFICATION

def leaf(name):
    return name.rsplit("/", 1)[-1]


def unit_of(name):
    levels = name.split("/")[:-1]
    return "/".join(levels[:2]) if levels else "(level)"


def register_of(name):
    parent, _, base = name.rpartition("/")
    base = re.sub(r"^spare_\d+_", "spare_*_", base.split("$")[0])
    base = re.sub(r"(\[\d+\])+$", "", base)
    return f"{parent}/{base}" if parent else base


def kind_of(name, cell, network):
    if leaf(name).startswith("spare_"):
        return "spare cells"
    if SRAM.match(cell):
        return "SRAMs"
    if not cell.startswith("sg13g2_"):
        return TILES
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name in network:
        return "clock tree buffers and inverters"
    if FLOP.match(cell):
        return "window file flip-flops" if name.startswith(WINDOW_FILE) else "flip-flops"
    if PHYSICAL.match(cell):
        return "tie, fill, decap and antenna"
    if name.startswith(WINDOW_FILE):
        return "window file and read muxes"
    if BUFFER.match(cell):
        return "repair and hold buffers"
    return "other logic"


# OUTPUT

def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    for index, row in enumerate(text):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(border)
    lines.append(border)
    return "\n".join(lines) + "\n"


def heading(title, underline):
    return f"{title}\n{underline * len(title)}\n"


def share(value, total):
    return f"{100 * value / total:.1f} %" if total else "-"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of one level's sign-off power check.")
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--label", help="name of the run in the title (default: the folder's name)")
    parser.add_argument("--out", help="write the tables to this file")
    arguments = parser.parse_args()
    folder = arguments.folder.rstrip("/")
    label = arguments.label or os.path.basename(folder)

    figures = read_figures(os.path.join(folder, "report.json"))
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    cells, connections, loads, drivers = read_netlist(os.path.join(folder, "layout", "final.v"))
    network, sinks = trace_clock(cells, connections, loads)
    power_mw = figures["power_mw"]
    clock_toggles = activity["clk"][0]
    cycles = clock_toggles / 2

    # MATCH NAMES
    by_dotted = {name.replace("/", "."): name for name, _, _ in instances}
    active = set()
    unmatched_activity = []
    for key in activity:
        instance, _, _ = key.rpartition(".")
        if not instance:
            continue
        if instance in by_dotted:
            active.add(by_dotted[instance])
        else:
            unmatched_activity.append(key)
    signal_cells = [(name, cell) for name, cell, _ in instances if not NO_SIGNAL.match(cell)]
    no_activity = [name for name, _ in signal_cells if name not in active]
    not_in_netlist = [name for name, _ in signal_cells if name not in cells]
    listed = {name for name, _, _ in instances}
    not_in_table = [name for name, cell in cells.items() if name not in listed]

    def pin_activity(name, pin):
        return activity.get(f"{name.replace('/', '.')}.{pin}")

    # BY KIND
    kinds = defaultdict(lambda: [0, 0.0])
    for name, cell, total in instances:
        kind = kinds[kind_of(name, cell, network)]
        kind[0] += 1
        kind[1] += total
    tiles = kinds.get(TILES)
    if tiles:
        tiles[1] = figures["macro_power_mw"] - kinds["SRAMs"][1]
    kind_total = sum(mw for _, mw in kinds.values())

    # BY UNIT
    units = defaultdict(lambda: [0, 0.0])
    for name, cell, total in instances:
        if kind_of(name, cell, network) == TILES:
            continue
        unit = units[unit_of(name)]
        unit[0] += 0 if NO_SIGNAL.match(cell) else 1
        unit[1] += total

    # FLOPS AND GATES
    power = {name: total for name, _, total in instances}
    flops = [name for name, cell, _ in instances if FLOP.match(cell)]
    no_clock_activity = [name for name in flops if pin_activity(name, "CLK") is None]
    no_q_activity = [name for name in flops if (pin_activity(name, "Q") or pin_activity(name, "Q_N")) is None]
    if len(no_clock_activity) > 0.01 * len(flops):
        fail(f"{len(no_clock_activity)} of {len(flops)} flops have no CLK activity "
             f"(first: {no_clock_activity[0]})")
    unclocked = [name for name in flops if name not in sinks]

    groups = {}
    for name, cell, _ in instances:
        if not CLOCK_GATE.match(cell):
            continue
        if leaf(name).startswith("spare_"):
            key = "(spare gates)"
        elif name not in connections or not connections[name].get("GATE"):
            key = "(gate not in netlist)"
        else:
            # Clones carry suffixes from several tools, so a gate is known by its wrapper.
            wrapper = name.rpartition("/")[0] or name
            key = (enable_root(connections[name]["GATE"][0], cells, connections, drivers), wrapper)
        group = groups.setdefault(key, {"gates": [], "duties": [], "flops": [], "tree": 0.0})
        group["gates"].append(name)
        gate_pin = pin_activity(name, "GATE")
        if gate_pin:
            group["duties"].append(gate_pin[1])
    free = {"gates": [], "duties": [], "flops": [], "tree": 0.0}
    gate_key = {name: key for key, group in groups.items() for name in group["gates"]}
    for name in flops:
        if name in sinks:
            owner = gate_key.get(sinks[name])
            (groups[owner] if owner else free)["flops"].append(name)
    for name, gate in network.items():
        if not CLOCK_GATE.match(cells[name]) and name in power:
            owner = gate_key.get(gate)
            (groups[owner] if owner else free)["tree"] += power[name]
    groups["(ungated)"] = free

    # REGISTER GROUPS
    registers = defaultdict(lambda: {"count": 0, "clocked": 0.0, "changed": 0.0, "mw": 0.0})
    for name in flops:
        group = registers[register_of(name)]
        clock_pin = pin_activity(name, "CLK")
        output = pin_activity(name, "Q") or pin_activity(name, "Q_N")
        group["count"] += 1
        group["clocked"] += clock_pin[0] / clock_toggles if clock_pin else 0.0
        group["changed"] += output[0] / cycles if output else 0.0
        group["mw"] += power[name]

    # REPORT
    out = []
    out.append(heading(f"Power breakdown, {label}", "="))
    out.append(f"Read from {folder}: report.json, power/instances.tsv ({len(instances)} instances), "
               f"activity/activity.tcl ({len(activity)} names, clk {clock_toggles:.4g} toggles/s), "
               f"layout/final.v ({len(cells)} cell instances). Sign-off's power_mw is {power_mw:.3f} mW.\n")

    out.append(heading("Sign-off's split", "-"))
    out.append(table(["figure", "mW", "share"],
                     [[title, f"{figures[key]:.3f}", share(figures[key], power_mw)] for title, key in FIGURES]))
    if tiles:
        out.append("\nThe internal, switching and leakage figures cover the top's own cells and SRAMs. "
                   "The tiles count in the macro figure only.\n")

    out.append(heading("By unit", "-"))
    rows = sorted(units.items(), key=lambda item: -item[1][1])
    table_rows = [[unit, count, f"{mw:.3f}", share(mw, power_mw)] for unit, (count, mw) in rows]
    if tiles:
        table_rows.append([f"{tiles[0]} {TILES}", tiles[0], f"{tiles[1]:.3f}", share(tiles[1], power_mw)])
    unit_total = sum(mw for _, mw in units.values()) + (tiles[1] if tiles else 0.0)
    table_rows.append(["total", sum(count for count, _ in units.values()) + (tiles[0] if tiles else 0),
                       f"{unit_total:.3f}", share(unit_total, power_mw)])
    out.append(table(["unit", "cells", "mW", "share"], table_rows))
    out.append("\nThe cell count leaves out fill and decap cells, and their leakage is in the mW.\n")

    out.append(heading("By kind", "-"))
    table_rows = [[kind, kinds[kind][0], f"{kinds[kind][1]:.3f}", share(kinds[kind][1], power_mw)]
                  for kind in KINDS if kind in kinds]
    table_rows.append(["total", sum(count for count, _ in kinds.values()), f"{kind_total:.3f}",
                       share(kind_total, power_mw)])
    out.append(table(["kind", "cells", "mW", "share"], table_rows))
    cell_total = sum(total for _, _, total in instances)
    if tiles:
        out.append(f"\nThe kinds add up to {kind_total:.3f} mW against power_mw {power_mw:.3f} mW "
                   f"(difference {kind_total - power_mw:+.4f} mW). instances.tsv holds {cell_total:.3f} mW "
                   f"of the top's own cells and SRAMs, and the {tiles[0]} tiles are macro_power_mw "
                   f"{figures['macro_power_mw']:.3f} mW less the SRAMs' {kinds['SRAMs'][1]:.3f} mW, "
                   f"{tiles[1] / tiles[0]:.3f} mW each.\n")
    else:
        out.append(f"\nThe kinds add up to {kind_total:.3f} mW against power_mw {power_mw:.3f} mW "
                   f"(difference {kind_total - power_mw:+.4f} mW).\n")
    flop_sinks = sum(1 for name in sinks if FLOP.match(cells[name]))
    out.append(f"The clock network traced from clk holds {len(network)} cells and ends on {flop_sinks} flops "
               f"and {len(sinks) - flop_sinks} other pins (SRAMs, tiles, antenna diodes). Spare cells count "
               f"as spares whatever their cell or place on the clock network.\n")

    out.append(heading("Clock gates", "-"))
    rows = sorted(groups.items(), key=lambda item: -(sum(power.get(name, 0.0) for name in item[1]["gates"])
                                                     + sum(power[name] for name in item[1]["flops"])
                                                     + item[1]["tree"]))
    table_rows = []
    for key, group in rows:
        enable, gate = key if isinstance(key, tuple) else ("-", key)
        gates_mw = sum(power.get(name, 0.0) for name in group["gates"])
        flops_mw = sum(power[name] for name in group["flops"])
        duty = f"{sum(group['duties']) / len(group['duties']):.3f}" if group["duties"] else "-"
        table_rows.append([gate, enable, duty, len(group["gates"]), len(group["flops"]),
                           f"{gates_mw:.3f}", f"{group['tree']:.3f}", f"{flops_mw:.3f}"])
    out.append(table(["gate", "enable net", "duty", "clones", "registers", "gates mW", "buffers mW",
                      "registers mW"], table_rows))
    gated = [group for key, group in groups.items() if isinstance(key, tuple)]
    enables = {key[0] for key in groups if isinstance(key, tuple)}
    gated_flops = sum(len(group["flops"]) for group in gated)
    weighted = sum(len(group["flops"]) * sum(group["duties"]) / len(group["duties"])
                   for group in gated if group["duties"])
    out.append(f"\nThe clones of one gate share a row. The enable net is their GATE pins' net traced back "
               f"through repair buffers, and duty is the GATE pin's duty averaged over the clones. "
               f"Buffers mW is the clock buffers and inverters below the gates. {gated_flops} registers sit "
               f"behind {sum(len(group['gates']) for group in gated)} gate cells of {len(gated)} gates on "
               f"{len(enables)} enables, with "
               f"a register-weighted mean duty of {weighted / gated_flops if gated_flops else 0:.3f}, and "
               f"{len(free['flops'])} registers are clocked straight from the tree.\n")

    out.append(heading("Register groups", "-"))
    rows = sorted(registers.items(), key=lambda item: -item[1]["mw"])
    table_rows = []
    for name, group in rows[:40]:
        clocked = group["clocked"] / group["count"]
        changed = group["changed"] / group["count"]
        table_rows.append([name, group["count"], f"{clocked:.3f}", f"{changed:.3f}", f"{clocked - changed:.3f}",
                           f"{group['mw']:.3f}"])
    rest = rows[40:]
    if rest:
        count = sum(group["count"] for _, group in rest)
        clocked = sum(group["clocked"] for _, group in rest) / count
        changed = sum(group["changed"] for _, group in rest) / count
        table_rows.append([f"{len(rest)} other groups", count, f"{clocked:.3f}", f"{changed:.3f}",
                           f"{clocked - changed:.3f}", f"{sum(group['mw'] for _, group in rest):.3f}"])
    out.append(table(["register", "flops", "clocked", "changed", "held", "mW"], table_rows))
    out.append(f"\nClocked is the CLK pin's toggles over clk's ({clock_toggles:.4g} per second). Changed is "
               f"the Q pin's toggles over the {cycles:.4g} cycles per second, the fraction of cycles in which "
               f"Q changes. Held is the difference, the cycles in which a flop is clocked and keeps its value. "
               f"The {len(flops)} flops of the level make {len(registers)} groups.\n")

    out.append(heading("Unmatched names", "-"))
    checks = [
        ("activity names whose instance is not in instances.tsv", unmatched_activity),
        ("instances.tsv cells with no activity", no_activity),
        ("instances.tsv cells not in final.v", not_in_netlist),
        ("final.v cells not in instances.tsv", not_in_table),
        ("flops with no CLK activity", no_clock_activity),
        ("flops with no Q activity", no_q_activity),
        ("flops whose CLK is not on the clock network", unclocked),
    ]
    out.append(table(["what", "count", "first"],
                     [[title, len(names), names[0] if names else "-"] for title, names in checks]))

    text = "\n".join(out)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


main()
