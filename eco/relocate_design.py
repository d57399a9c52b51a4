#!/usr/bin/env python3
import argparse
import json
import sys


def moved(value, folder):
    if isinstance(value, list):
        return [moved(one, folder) for one in value]
    if isinstance(value, str):
        return "%s/%s" % (folder, value)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description inside the copy")
    parser.add_argument("folder", help="the copy, relative to the project root")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # PATHS INTO THE COPY
    # The specification stays in doc/, which the copy does not hold.
    for key in ("files", "inc", "model"):
        design[key] = moved(design[key], args.folder)
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key], args.folder)
    for key in ("config", "sdc"):
        design["flow"][key] = moved(design["flow"][key], args.folder)

    # The bench reads its cases relative to the directory it runs in, which is the project root.
    defines = design["bench"].setdefault("defines", {})
    if not isinstance(defines, dict):
        sys.exit("relocate_design.py: bench defines must be a table")
    defines["SSS_CASES"] = '"%s/tests/cases"' % args.folder

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
