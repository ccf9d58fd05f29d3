#!/usr/bin/env python3
import re
import sys


def drop(text, top, ports):
    """The netlist with the top module's ports removed; their nets stay as wires."""
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\(", text, re.M)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header = re.sub(rf"\s*,\s*(?:output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)?{port}\b(?=\s*[,)])", "", header)
        header = re.sub(rf"\(\s*(?:output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)?{port}\s*,", "(", header)
        rest = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", rest, flags=re.M)
    return text[:start.start()] + header + rest + text[end:]


if __name__ == "__main__":
    path, top, *ports = sys.argv[1:]
    with open(path) as handle:
        sys.stdout.write(drop(handle.read(), top, ports))
