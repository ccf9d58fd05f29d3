#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

from eco_changes import components


ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|RECT|POLYGON)\b|\bNEW\b")
ATTRIBUTE = re.compile(r"\+\s*(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|VOLTAGE|PROPERTY)\b.*$", re.S)


def supply_shapes(path, nets):
    shapes = {net: collections.Counter() for net in nets}
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                inside = line.startswith("SPECIALNETS ")
                continue
            if line.startswith("END SPECIALNETS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 2 or words[0] != "-" or words[1] not in shapes:
                continue

            # The net's connections come before its first wire and change
            # with every added cell, so only the wires are compared.
            text = " ".join(words[2:]).rstrip(" ;")
            start = ROUTING.search(text)
            if not start:
                continue
            pieces = ROUTING.split(text[start.start():])
            kinds = ROUTING.findall(text[start.start():])
            for kind, piece in zip(kinds, pieces[1:]):
                piece = ATTRIBUTE.sub("", piece).strip()
                if piece:
                    label = kind.split()[-1] if kind.split()[-1] in ("RECT", "POLYGON") else "wire"
                    shapes[words[1]][label + " " + piece] += 1
        if not inside:
            sys.exit(f"eco_frozen.py: no SPECIALNETS section in {path}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Holds a grade's DEF to its base's supply wiring and macro places.")
    parser.add_argument("base")
    parser.add_argument("grade")
    parser.add_argument("--nets", nargs="+", required=True, help="supply nets")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    args = parser.parse_args()
    failed = False

    # SUPPLY WIRING
    base_shapes = supply_shapes(args.base, args.nets)
    grade_shapes = supply_shapes(args.grade, args.nets)
    for net in args.nets:
        if not base_shapes[net]:
            sys.exit(f"eco_frozen.py: no wiring of {net} in {args.base}")
        lost = base_shapes[net] - grade_shapes[net]
        gained = grade_shapes[net] - base_shapes[net]
        total = sum(base_shapes[net].values())
        print(f"{net}: {total} shapes in the base, {sum(lost.values())} lost, {sum(gained.values())} new")
        if lost or gained:
            example = next(iter(lost or gained))
            print(f"FAIL supply: {net} differs, {sum(lost.values())} shapes lost and "
                  f"{sum(gained.values())} new, first {'lost' if lost else 'new'}: {example[:120]}")
            failed = True

    # MACRO PLACES
    def macros(path):
        return {name: cell for name, cell in components(path).items()
                if any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in args.macros)}

    base_macros = macros(args.base)
    grade_macros = macros(args.grade)
    if not base_macros:
        sys.exit(f"eco_frozen.py: no macro in {args.base}")
    print(f"macros: {len(base_macros)} in the base, {len(grade_macros)} in the grade")
    for name in sorted(base_macros.keys() | grade_macros.keys()):
        if base_macros.get(name) != grade_macros.get(name):
            print(f"FAIL macros: {name} is {base_macros.get(name)} in the base and {grade_macros.get(name)} in the grade")
            failed = True

    if failed:
        return 1
    print(f"PASS: supply wiring of {', '.join(args.nets)} and {len(base_macros)} macro places unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
