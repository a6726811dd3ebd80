#!/usr/bin/env python3
"""Scan chains of a netlist that OpenROAD wrote, traced from each scan_in bit to its scan_out bit."""
import re
import sys

CHAINS = 8
SPREAD = 10
REPEATERS = {"BUF": "Y", "HB": "Y", "INV": "Y", "DHL": "Q", "DLL": "Q"}


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


if len(sys.argv) not in (3, 4):
    fail("usage: scan_chains.py NETLIST CHAIN_TABLE [FLOP_ORDER]")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))

# instances, assignments and the scan port width
cells = {}
loads = {}
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", text)
if not width or int(width.group(1)) + 1 != CHAINS:
    fail(f"scan_in is not {CHAINS} bits wide")
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    fail("the netlist must hold exactly one module")
for statement in text.split(";"):
    statement = statement.strip()
    if not statement or statement == "endmodule" or re.match(r"(module|input|output|inout|wire)\b", statement):
        continue
    assign = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
    instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if assign:
        parent[root(net_name(assign.group(1)))] = root(net_name(assign.group(2)))
    elif instance:
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", instance.group(3))
        cells[net_name(instance.group(2))] = (instance.group(1), {pin: net_name(net) for pin, net in pins})
    else:
        fail(f"unparsed statement: {statement[:80]}")
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        loads.setdefault(root(net), []).append((name, pin))
outputs = {root(f"scan_out[{i}]"): f"scan_out[{i}]" for i in range(CHAINS)}


def ends(net):
    """Scan inputs and scan_out bits below a net, through buffers, inverters and lockup latches"""
    found = [("port", outputs[net], 0)] if net in outputs else []
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        kind = next((prefix for prefix in REPEATERS if cell.startswith(prefix)), None)
        if kind and pin in ("A", "D"):
            found += [(what, where, flips + (kind == "INV")) for what, where, flips in ends(root(pins[REPEATERS[kind]]))]
        elif cell.startswith("SDF") and pin == "SI":
            found.append(("flop", name, 0))
    return found


# walk each chain
table = []
chained = set()
order = []
for chain in range(CHAINS):
    net = root(f"scan_in[{chain}]")
    length = 0
    inversions = 0
    while True:
        found = ends(net)
        if len(found) != 1:
            fail(f"chain {chain} {'forks' if found else 'ends'} at net {net} after {length} flops")
        what, where, flips = found[0]
        inversions += flips
        if what == "port":
            if where != f"scan_out[{chain}]":
                fail(f"chain {chain} reaches {where}")
            break
        if where in chained:
            fail(f"chain {chain} meets flop {where} a second time")
        chained.add(where)
        order.append((chain, length, inversions % 2, where))
        length += 1
        inversions += 1
        net = root(cells[where][1]["QN"])
    table.append((chain, length, inversions % 2))

# every flop on a chain, eight chains of nearly equal length
for chain, length, inverted in table:
    print(f"chain {chain}  {length:5d} flops  {'inverting' if inverted else 'non-inverting'}")
flops = [name for name, (cell, pins) in cells.items() if re.match(r"(SDF|DFF)", cell)]


def enable_tree(net):
    """Nets of the scan_en tree through buffers, without inversion"""
    nets = [net]
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if pin == "A" and (cell.startswith("BUF") or cell.startswith("HB")):
            nets += enable_tree(root(pins["Y"]))
    return nets


# A flop whose SI the scan_en tree drives loads a 1 in every shift and is
# meant to stay off the chains.
tree = set(enable_tree(root("scan_en")))
unchained = [name for name in flops if cells[name][0].startswith("SDF") and root(cells[name][1].get("SI", "")) in tree]
left = [name for name in flops if name not in chained and name not in unchained]
if left:
    fail(f"{len(left)} of {len(flops)} flops are on no chain, such as {left[0]}")
lengths = [length for chain, length, inverted in table]
if max(lengths) - min(lengths) > SPREAD:
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {SPREAD}")
with open(sys.argv[2], "w") as chains:
    for row in table:
        chains.write("%d %d %d\n" % row)

# Flop order: chain, position from scan_in, inversion from scan_in to the
# flop's SI, and instance name.
if len(sys.argv) == 4:
    with open(sys.argv[3], "w") as flops_file:
        for row in order:
            flops_file.write("%d %d %d %s\n" % row)

off = f", off the chains with SI on scan_en: {' '.join(unchained)}" if unchained else ""
print(f"SCAN CHAINS PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} flops{off}")
