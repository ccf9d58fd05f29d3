#!/usr/bin/env python3
"""Cells and flops of each unit from a sizing run's cell report."""

import argparse
import re
import sys


def read_report(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header and header.group(1) == "design hierarchy":
            break
        if header:
            name = header.group(1)
            modules[name] = {"cells": None, "flops": 0, "area": 0.0, "children": {}}
            continue
        if name is None:
            continue
        total = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
        if total:
            modules[name]["cells"] = int(total.group(1))
            modules[name]["area"] = float(total.group(2))
            continue
        child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if child and child.group(2) not in ("ports", "submodules"):
            modules[name]["children"][child.group(2)] = int(child.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if cell and cell.group(2).startswith(("DFF", "SDF")):
            modules[name]["flops"] += int(cell.group(1))
    return modules


def base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, help="unit modules, space separated")
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"{args.report}: no module {args.top}")
    wanted = args.units.split()
    rows = {}
    for name, data in modules.items():
        if data["cells"] is None:
            sys.exit(f"{args.report}: no cell total for {name}")
        unit = base(name)
        if unit == args.top:
            continue
        if unit not in wanted:
            sys.exit(f"{args.report}: module {name} is not a listed unit")
        places = sum(count for module in modules.values()
                     for child, count in module["children"].items() if base(child) == unit and child == name)
        row = rows.setdefault(unit, {"places": 0, "cells": 0, "flops": 0})
        row["places"] += places
        row["cells"] += places * data["cells"]
        row["flops"] += places * data["flops"]
    missing = [unit for unit in wanted if unit not in rows]
    if missing:
        sys.exit(f"{args.report}: units not found: {' '.join(missing)}")

    top = modules[args.top]
    own_cells = top["cells"]
    total_cells = own_cells + sum(row["cells"] for row in rows.values())
    total_flops = top["flops"] + sum(row["flops"] for row in rows.values())
    print(f"{'unit':<18} {'places':>6} {'cells':>8} {'flops':>7}")
    for unit in wanted:
        row = rows[unit]
        print(f"{unit:<18} {row['places']:>6} {row['cells']:>8} {row['flops']:>7}")
    print(f"{'(glue)':<18} {'':>6} {own_cells:>8} {top['flops']:>7}")
    print(f"{'total':<18} {'':>6} {total_cells:>8} {total_flops:>7}")


if __name__ == "__main__":
    main()
