#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;=:#]")
CHAINS = 4
BALANCE = 0.10


# NETLIST READING
def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.cells = []
        self.assigns = []


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    widths = {}

    def bits(name):
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            count = int(width) if width else 32
            if base == "b":
                pattern = digits.rjust(count, digits[0] if digits[0] in "xXzZ" else "0")[-count:]
            else:
                pattern = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b").rjust(count, "0")[-count:]
            return [f"1'b{bit.lower()}" for bit in pattern]
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        return bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        widths = module.widths
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if msb is not None:
                            module.widths[name] = (msb, lsb)
                        if word in ("input", "output", "inout"):
                            module.ports.append(name)
                            module.directions[name] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                module.assigns += list(zip(left, right))
                position += 1
            else:
                cell_type = word
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = tokens[position].lstrip("\\")
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        pins[pin] = expression() if tokens[position] != ")" else []
                        position += 1
                    else:
                        position += 1
                position += 2
                module.cells.append((cell_type, instance, pins))
        position += 1
    return modules


# CHAIN TRACING
def cell_kind(cell_type):
    if re.match(r"SDF[HL]x", cell_type):
        return "flop"
    if re.match(r"D[HL]Lx", cell_type):
        return "latch"
    if re.match(r"(BUF|HB)", cell_type):
        return "buffer"
    if re.match(r"INV", cell_type):
        return "inverter"
    return None


# A chain runs from a scan_in bit through buffers, inverters, SI pins, lockup
# latches and the chains of blocks traced before (blocks, by module name) to
# a scan_out bit. Any other branch, or none, ends the trace with an error.
def trace_module(module, blocks):
    sinks = {}
    flops = 0
    for cell_type, instance, pins in module.cells:
        kind = cell_kind(cell_type)
        if kind == "flop":
            flops += 1
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                sinks.setdefault(net, []).append((cell_type, instance, pin, index, pins))
    for left, right in module.assigns:
        sinks.setdefault(right, []).append(("assign", left, "A", 0, {"Y": [left]}))

    msb, lsb = module.widths.get("scan_out", (0, 0))
    scan_outputs = {f"scan_out[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)}

    # Chain elements that a net reaches through buffers and inverters.
    def next_steps(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                found.append(("out", current, inversions, None))
            for cell_type, instance, pin, index, pins in sinks.get(current, []):
                kind = cell_kind(cell_type)
                if cell_type == "assign":
                    stack.append((pins["Y"][0], inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    stack.append((pins["Y"][0], inversions + (kind == "inverter")))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inversions, (pins.get("QN") or [None])[0]))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, inversions, (pins.get("Q") or [None])[0]))
                elif cell_type in blocks and pin == "scan_in":
                    bit = len(pins[pin]) - 1 - index
                    out_nets = pins.get("scan_out", [])
                    out_net = out_nets[len(out_nets) - 1 - bit] if out_nets else None
                    found.append(("block", f"{instance}.scan_in[{bit}]", inversions,
                                  (out_net, blocks[cell_type][bit])))
        return found

    chains = []
    on_chain = 0
    msb, lsb = module.widths.get("scan_in", (0, 0))
    for start in [f"scan_in[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]:
        chain = {"chain": int(start.split("[")[1].rstrip("]")), "flops": 0, "own_flops": 0, "lockups": 0,
                 "inversions": 0, "blocks": [], "order": [], "error": None}
        net = start
        visited = set()
        while True:
            steps = next_steps(net)
            if len(steps) != 1:
                where = ", ".join(step[1] for step in steps) or "nothing"
                chain["error"] = f"{'fork' if steps else 'break'} after net {net} (reaches {where})"
                break
            kind, name, inversions, output = steps[0]
            chain["inversions"] += inversions
            if kind == "out":
                break
            if name in visited:
                chain["error"] = f"loop at {name}"
                break
            visited.add(name)
            if kind == "flop":
                chain["order"].append(name)
                chain["flops"] += 1
                chain["own_flops"] += 1
                chain["inversions"] += 1
            elif kind == "latch":
                chain["lockups"] += 1
            else:
                block_net, inner = output
                if inner.get("error"):
                    chain["error"] = f"{name}: {inner['error']}"
                    break
                chain["flops"] += inner["flops"]
                chain["lockups"] += inner["lockups"]
                chain["inversions"] += inner["inversions"]
                chain["blocks"].append(name)
                output = block_net
            if output is None:
                chain["error"] = f"{name} has no output"
                break
            net = output
        on_chain += chain["own_flops"]
        chain["parity"] = chain["inversions"] % 2
        chains.append(chain)
    return chains, flops, on_chain


def trace(arguments):
    blocks = {}
    level = None
    for path in arguments.netlist:
        for name, module in read_netlist(path).items():
            chains, flops, on_chain = trace_module(module, blocks)
            blocks[name] = {chain["chain"]: chain for chain in chains}
            if name == arguments.top:
                level = {"netlist": path, "top": name, "flops": flops, "on_chain": on_chain, "chains": chains}
    if level is None:
        print(f"no module {arguments.top} in {' '.join(arguments.netlist)}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        json.dump(level, handle, indent=1)
    print(max((chain["flops"] for chain in level["chains"]), default=0))
    return 0


# RESULT
def compare(arguments):
    with open(arguments.chains) as handle:
        level = json.load(handle)
    shifted_in = {}
    shifted_out = {}
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("SCAN_IN", "SCAN_OUT"):
                target = shifted_in if fields[0] == "SCAN_IN" else shifted_out
                target[int(fields[1])] = fields[2]

    status = 0
    print(f"{level['top']}: {len(level['chains'])} chains, {level['flops']} scan flops in the netlist, "
          f"{level['on_chain']} on its own chains")
    if level["on_chain"] != level["flops"]:
        print(f"FAIL: {level['flops'] - level['on_chain']} flops of {level['top']} are on no chain")
        status = 1
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'invert':>6} {'measured':>8}  result")
    for chain in level["chains"]:
        number = chain["chain"]
        bits_in = shifted_in.get(number, "")
        bits_out = shifted_out.get(number, "")
        measured, note = measure(bits_in, bits_out, chain["parity"])
        expected = chain["flops"]
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        if not bits_out:
            problems.append("no simulated output")
        elif measured is None:
            problems.append(note)
        elif measured != expected:
            problems.append(f"length {measured}, expected {expected}")
        elif note:
            problems.append(note)
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        status |= bool(problems)
        shown = "-" if measured is None else str(measured)
        print(f"{number:>5} {expected:>6} {chain['lockups']:>7} {chain['parity']:>6} {shown:>8}  {result}")

    # COUNT AND BALANCE
    # Both are judged on the level's own chains, those that run through no
    # partition. A chain that did not trace may or may not be one of them,
    # so the count is not judged then.
    own = [chain["flops"] for chain in level["chains"] if not chain["blocks"] and not chain["error"]]
    broken = sum(bool(chain["error"]) for chain in level["chains"])
    if own:
        longest, shortest = max(own), min(own)
        spread = (longest - shortest) / longest if longest else 0.0
        print(f"own chains of {level['top']}: {shortest} to {longest} flops, spread {100 * spread:.1f}% "
              f"(limit {100 * BALANCE:.0f}%)")
        if spread > BALANCE:
            print(f"FAIL: own chains of {level['top']} spread {100 * spread:.1f}%, over {100 * BALANCE:.0f}%")
            status = 1
    if broken:
        print(f"own chains of {level['top']} not counted, because {broken} of {len(level['chains'])} "
              f"chains did not trace")
    elif len(own) != CHAINS:
        print(f"FAIL: {level['top']} has {len(own)} own chains, not {CHAINS}")
        status = 1
    print("SCAN SHIFT " + ("PASS" if status == 0 else "FAIL"))
    return status


# The length is the smallest shift under which every later output equals the
# input that many cycles before, inverted by the parity, so an X anywhere
# after the first bit fails.
def measure(bits_in, bits_out, parity):
    if not bits_out or not any(bit in "01" for bit in bits_out):
        return None, "never comes out (X or Z throughout)"
    inverted = bits_in.translate(str.maketrans("01", "10"))
    expected, other = (inverted, bits_in) if parity else (bits_in, inverted)
    for length in range(1, len(bits_out) - 31):
        if bits_out[length:] == expected[:len(bits_out) - length]:
            return length, ""
    for length in range(1, len(bits_out) - 31):
        if bits_out[length:] == other[:len(bits_out) - length]:
            return length, "comes out with the wrong inversion"
    unknown = sum(bit not in "01" for bit in bits_out[-32:])
    if unknown:
        return None, f"{unknown} of the last 32 bits are X or Z"
    return None, "the pattern does not come out"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist", nargs="+")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--out", required=True)
    judging = commands.add_parser("compare")
    judging.add_argument("chains")
    judging.add_argument("log")
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
