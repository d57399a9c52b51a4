#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, for the run records.

Usage: scripts/worst_paths.py SIGNOFF_FOLDER [COUNT]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt under the folder and prints, for each check, the
COUNT worst paths over every mode and corner: start, end, slack and the three largest stage
delays of the data path. A report that is missing or that holds no readable path is an error.
"""
import glob
import os
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?[-\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def paths(report):
    with open(report) as handle:
        text = handle.read()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise SystemExit(f"worst_paths: cannot read a path of {report} that starts at {start}")
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()
        # Stages before the startpoint's clock pin belong to the clock.
        data = []
        launched = False
        for line in lines:
            match = STAGE.match(line)
            if not match:
                continue
            delay, _, pin, cell = match.groups()
            # The startpoint's clock pin is skipped, its output counted.
            if not launched and pin.rsplit("/", 1)[0] == start:
                launched = True
                continue
            if pin == start:
                launched = True
            if launched:
                data.append((float(delay), pin, cell))
        data.sort(reverse=True)
        found.append((float(slack.group(1)), start, end.group(1), data[:3]))
    if not found:
        raise SystemExit(f"worst_paths: {report} holds no path")
    return found


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    for check in ("setup", "hold"):
        reports = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", f"{check}.rpt")))
        if not reports:
            raise SystemExit(f"worst_paths: no {check}.rpt under {folder}/timing")
        rows = []
        for report in reports:
            mode, corner = report.split(os.sep)[-3:-1]
            rows += [(slack, mode, corner, start, end, stages) for slack, start, end, stages in paths(report)]
        rows.sort(key=lambda row: row[0])
        print(f"{check}: {count} worst of {len(rows)} reported paths ({len(reports)} reports)")
        for slack, mode, corner, start, end, stages in rows[:count]:
            print(f"  {slack:+.3f} ns  {mode} {corner}  {start} -> {end}")
            for delay, pin, cell in stages:
                print(f"      {delay:.3f} ns  {pin} ({cell})")


main()
