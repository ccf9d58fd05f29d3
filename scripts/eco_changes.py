#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            found = COMPONENT.match(statement.strip())
            statement = ""
            if not found:
                continue
            name, master, rest = found.groups()
            place = PLACE.search(rest)
            cells[name] = (master, place.groups() if place else None)
        if not inside:
            sys.exit(f"eco_changes.py: no COMPONENTS section in {path}")
    return cells


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Counts an ECO's changes of standard cells against its base DEF.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--cells", nargs="+", required=True, help="masters that count as standard cells")
    parser.add_argument("--physical", nargs="*", default=[], help="masters left out (fill, taps)")
    parser.add_argument("--max-changed-pct", type=float, required=True)
    parser.add_argument("--max-added-pct", type=float, required=True)
    args = parser.parse_args()

    def standard(master):
        return matches(master, args.cells) and not matches(master, args.physical)

    base = {name: cell for name, cell in components(args.base).items() if standard(cell[0])}
    eco = {name: cell for name, cell in components(args.eco).items() if standard(cell[0])}
    if not base:
        sys.exit(f"eco_changes.py: no standard cell in {args.base}")

    kept = base.keys() & eco.keys()
    resized = {name for name in kept if base[name][0] != eco[name][0]}
    swapped = {name for name in resized if re.sub(r"_[A-Z]+$", "", base[name][0]) == re.sub(r"_[A-Z]+$", "", eco[name][0])}
    moved = {name for name in kept if base[name][1] != eco[name][1]}
    removed = base.keys() - eco.keys()
    added = eco.keys() - base.keys()
    changed = resized | moved | removed

    total = len(base)
    changed_pct = 100.0 * len(changed) / total
    added_pct = 100.0 * len(added) / total
    print(f"base {args.base}: {total} standard cells")
    print(f"eco  {args.eco}: {len(eco)} standard cells")
    rows = [
        ("threshold swaps", len(swapped)),
        ("other new sizes", len(resized - swapped)),
        ("moved", len(moved)),
        ("removed", len(removed)),
        ("changed (any of these)", len(changed)),
        ("added", len(added)),
    ]
    for label, count in rows:
        print(f"  {label:<24} {count:>7}  {100.0 * count / total:6.2f}%")

    failed = False
    if changed_pct > args.max_changed_pct:
        print(f"FAIL changed: {len(changed)} cells, {changed_pct:.2f}% of {total}, over {args.max_changed_pct}%")
        failed = True
    if added_pct > args.max_added_pct:
        print(f"FAIL added: {len(added)} cells, {added_pct:.2f}% of {total}, over {args.max_added_pct}%")
        failed = True
    if failed:
        return 1
    print(f"PASS: {changed_pct:.2f}% changed (limit {args.max_changed_pct}%), "
          f"{added_pct:.2f}% added (limit {args.max_added_pct}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
