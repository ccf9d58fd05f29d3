#!/usr/bin/env python3
import re
import sys


USAGE = "usage: pin_order.py LAYOUT.def > LEVEL.pins"

# DEF orientations as (x, y) -> (x', y') of an offset from the placed point
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    found = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        sys.exit(f"pin_order.py: no {name} section")
    return found.group(1)


def main(argv):
    if len(argv) != 2:
        sys.exit(USAGE)
    text = open(argv[1]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(n) for n in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    left, bottom, right, top = die

    signals, supplies = [], {}
    for statement in section(text, "PINS").split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+ USE (\S+)", statement)
        ports = re.split(r"\+ PORT", statement)[1:] or [statement]
        for port in ports:
            layer = re.search(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not placed:
                continue
            if use and use.group(1) in ("POWER", "GROUND"):
                supplies.setdefault(name, set()).add(layer.group(1))
                continue
            x1, y1, x2, y2 = (int(n) for n in layer.groups()[1:])
            dx, dy = TURNS[placed.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
            x, y = int(placed.group(1)) + dx, int(placed.group(2)) + dy
            gap, edge, along = min((x - left, "west", y), (right - x, "east", y),
                                   (y - bottom, "south", x), (top - y, "north", x))
            signals.append((edge, along, name, layer.group(1), x, y))
    if not signals:
        sys.exit("pin_order.py: no signal pin with a place")

    # West and east edges count from the south, north and south from the west.
    print("# edge\torder\tpin\tlayer\tx_um\ty_um")
    for edge in ("north", "east", "south", "west"):
        ranked = sorted((along, name, layer, x, y) for side, along, name, layer, x, y in signals if side == edge)
        for order, (_, name, layer, x, y) in enumerate(ranked, 1):
            print(f"{edge}\t{order}\t{name}\t{layer}\t{x / units:.3f}\t{y / units:.3f}")
    for name, layers in sorted(supplies.items()):
        print(f"grid\t-\t{name}\t{' '.join(sorted(layers))}\t-\t-")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
