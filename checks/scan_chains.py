"""Scan chains of a netlist from scan_in to scan_out, and the flush data for the shift."""

import argparse
import collections
import random
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stitch-report", required=True, help="the chains as the stitch wrote them")
parser.add_argument("--flush", required=True, help="flush data for the testbench")
parser.add_argument("--chains", type=int, default=20)
parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()


def fail(message):
    print("FAIL scan_chains: " + message)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Loads of each net in the netlist, as (instance, cell, pin)
with open(arguments.netlist) as handle:
    text = handle.read()
body = re.search(r"^module\s+sedge_iqm\b.*?^endmodule", text, re.S | re.M)
if not body:
    fail("no module sedge_iqm in %s" % arguments.netlist)
loads = collections.defaultdict(list)
outputs = {}
instances = 0
statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for match in statement.finditer(body.group(0)):
    cell, inst = match.group(1), net_name(match.group(2))
    if cell in ("module", "input", "output", "wire", "inout"):
        continue
    instances += 1
    pins = {pin: net_name(net) for pin, net in connection.findall(match.group(3))}
    for pin, net in pins.items():
        loads[net].append((inst, cell, pin))
    outputs[inst] = pins
for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body.group(0), re.M):
    loads[net_name(match.group(2))].append((net_name(match.group(1)), "assign", "A"))
    outputs[net_name(match.group(1))] = {"Y": net_name(match.group(1))}
if instances < 1000:
    fail("only %d instances parsed from %s" % (instances, arguments.netlist))


def scan_loads(net, parity, seen=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    if re.match(r"^scan_out\[[0-9]+\]$", net):
        found.append(("port", net, parity))
    if seen > 16:
        return found
    for inst, cell, pin in loads.get(net, []):
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", inst, parity))
        elif (BUFFER.match(cell) or cell == "assign") and pin == "A":
            found += scan_loads(outputs[inst]["Y"], parity, seen + 1)
        elif INVERTER.match(cell) and pin == "A":
            found += scan_loads(outputs[inst]["Y"], parity ^ 1, seen + 1)
    return found


# Chains as stitched, from the stitch's report
stitched = {}
with open(arguments.stitch_report) as handle:
    for line in handle:
        head = re.match(r"^chain ([0-9]+) (\S+) ([0-9]+)$", line.strip())
        if head:
            chain = int(head.group(1))
            stitched[chain] = {"clock": head.group(2), "length": int(head.group(3)), "flops": []}
        elif line.startswith("  ") and stitched:
            stitched[chain]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail("stitch report line not understood: " + line.strip())
if sorted(stitched) != list(range(arguments.chains)):
    fail("the stitch report lists chains %s, not 0 to %d" % (sorted(stitched), arguments.chains - 1))

# Each chain from its scan_in to its scan_out
print("%-6s %-9s %8s %8s %7s" % ("chain", "clock", "stitched", "netlist", "parity"))
chains = []
visited = set()
for chain in range(arguments.chains):
    net = "scan_in[%d]" % chain
    parity = 0
    order = []
    while True:
        reached = scan_loads(net, parity)
        if len(reached) != 1:
            fail("chain %d: after %d flops the chain reaches %d scan inputs or outputs" % (chain, len(order), len(reached)))
        kind, name, parity = reached[0]
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                fail("chain %d: ends on %s" % (chain, name))
            break
        if name in visited:
            fail("chain %d: reaches %s a second time" % (chain, name))
        visited.add(name)
        order.append(name)
        if "QN" not in outputs[name]:
            fail("chain %d: %s has no QN output" % (chain, name))
        parity ^= 1
        net = outputs[name]["QN"]
    expected = stitched[chain]
    print("%-6d %-9s %8d %8d %7d" % (chain, expected["clock"], expected["length"], len(order), parity))
    if len(order) != expected["length"] or len(expected["flops"]) != expected["length"]:
        fail("chain %d: %d flops in the netlist, %d in the stitch report" % (chain, len(order), expected["length"]))
    if set(order) != set(expected["flops"]):
        fail("chain %d: holds other flops than the stitch report lists, such as %s"
             % (chain, sorted(set(order) ^ set(expected["flops"]))[0]))
    chains.append((len(order), parity))

# Random bits for every shift cycle, with a distinct head of 32 for each chain
cycles = max(length for length, parity in chains) + arguments.margin
generator = random.Random(arguments.seed)
patterns = [[generator.randint(0, 1) for cycle in range(cycles)] for chain in chains]
heads = {tuple(pattern[:32]) for pattern in patterns}
if len(heads) != len(patterns):
    fail("two chains got the same head; choose another seed")

with open(arguments.flush, "w") as handle:
    handle.write("%d %d\n" % (len(chains), cycles))
    for length, parity in chains:
        handle.write("%d %d\n" % (length, parity))
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
print("scan_chains: %d chains traced, %d shift cycles written to %s" % (len(chains), cycles, arguments.flush))
