# expect: ^FAIL: own chains of cfe_link spread [0-9.]+%, over 10%
# Moves flops 1000 to 1299 of chain 0 into chain 1, behind its flop 999, by
# rotating the nets on three SI pins; every flop stays on a chain that
# traces. The flops are found by tracing the netlist's chains, so the case
# holds for any stitching and any synthesis net names.
# Usage: python3 chain_unbalanced.py NETLIST > BROKEN_NETLIST
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
sys.dont_write_bytecode = True
import scan_shift  # noqa: E402

FIRST, LAST, INTO = 1000, 1300, 1000

path = sys.argv[1]
module = scan_shift.read_netlist(path)["cfe_link"]
chains, _, _ = scan_shift.trace_module(module, {})
by_number = {chain["chain"]: chain for chain in chains}
for number in (0, 1):
    chain = by_number.get(number)
    if chain is None or chain["error"] or len(chain["order"]) <= LAST:
        sys.exit(f"chain_unbalanced.py: chain {number} does not trace to more than {LAST} flops")
a_first = by_number[0]["order"][FIRST]
a_last = by_number[0]["order"][LAST]
b_into = by_number[1]["order"][INTO]

scan_in = {instance: pins["SI"][0] for _, instance, pins in module.cells if "SI" in pins}
rewired = {
    a_first: scan_in[b_into],   # behind chain 1's flop 999
    b_into: scan_in[a_last],    # chain 1 goes on behind flop 1299 of chain 0
    a_last: scan_in[a_first],   # chain 0 goes on behind its flop 999
}


def spell(net):
    """The net as the netlist writes it: the reader drops the backslash of an
    escaped name and spells a bus bit as NAME[INDEX]."""
    bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) or (bus and bus.group(1) in module.widths):
        return net
    # An escaped name ends at white space, so one is kept after it.
    return "\\" + net + " "


with open(path) as handle:
    text = handle.read()
for instance, net in rewired.items():
    spelled = spell(net)
    # The netlist reader drops the backslash of an escaped name.
    found = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", text)
    if found is None:
        sys.exit(f"chain_unbalanced.py: no instance {instance} in {path}")
    start = found.start()
    end = text.find(";", start)
    cell, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", lambda match: f".SI({spelled})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"chain_unbalanced.py: no SI pin on {instance}")
    text = text[:start] + cell + text[end:]
sys.stdout.write(text)
