"""Registers whose next state differs between two synthesized netlists.

    python3 eco/changed_registers.py --cells CELLS.v --released A.v --patched B.v \
        --work DIR --out CHANGED.txt

A.v and B.v are netlists cut open at their registers and macros
(eco/cut_netlist.py). Yosys builds a miter of the two with one compare
output for each register and macro input, and ABC's fraig merges what it
can prove equal, so that a proven compare output becomes the constant 1.
Synthesis restructures the whole flat netlist for any change, so the
comparison is by function, not by gates. An output that fraig leaves
unproven within its conflict limit is tried again alone with ABC's iprove,
which proves XOR-heavy cones (a CRC check, for one) that fraig gives up on.
An output that neither proves counts as changed: its cone is then replaced
by the patched one, which costs cells but never correctness.
Registers and macro pins of the patched netlist alone are new.
"""
import argparse
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="the cells' logic as Verilog modules")
parser.add_argument("--released", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--conflicts", type=int, default=1000000)
parser.add_argument("--reprove-seconds", type=int, default=300)
arguments = parser.parse_args()
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print("FAIL changed_registers: " + message)
    sys.exit(1)


def ports(path):
    """Port name to (register or macro, pin), from the cut netlist's list."""
    found = {}
    with open(path + ".ports") as handle:
        for line in handle:
            name, inst, pin = line.split()
            found[name] = (inst, pin)
    return found


released = ports(arguments.released)
patched = ports(arguments.patched)
missing = sorted(name for name in released if name not in patched)
if missing:
    fail("register or macro pins of the released netlist missing from the patched one: %s" % " ".join(missing[:10]))
new_inputs = sorted(name for name in patched if name not in released and name.startswith("q_"))
new_outputs = sorted(name for name in patched if name not in released and name.startswith("d_"))

# Miter of the two netlists. Register outputs that only the patched netlist
# has become unused inputs of the released one, and its new register inputs
# are left out of the compare.
script = work / "miter.ys"
with open(script, "w") as handle:
    handle.write("read_verilog %s\n" % arguments.cells)
    handle.write("read_verilog %s\nrename cut released\n" % arguments.released)
    handle.write("read_verilog %s\nrename cut patched\n" % arguments.patched)
    handle.write("hierarchy -check\nflatten released patched\n")
    for name in new_inputs:
        handle.write("add -input %s 1 released\n" % name)
    for name in new_outputs:
        handle.write("delete patched/w:%s\n" % name)
    handle.write("setundef -undriven -zero released patched\n")
    handle.write("miter -equiv -flatten -make_outcmp released patched miter\n")
    handle.write("hierarchy -top miter\nchtype -map $eqx $eq miter\nopt_clean\naigmap\n")
    handle.write("write_aiger -map %s %s\n" % (work / "miter.map", work / "miter.aig"))
result = subprocess.run(["yosys", "-q", "-l", str(work / "miter.log"), str(script)],
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
if result.returncode != 0:
    fail("yosys stopped building the miter (%s)" % (work / "miter.log"))
result = subprocess.run(["yosys-abc", "-c", "read %s; strash; fraig -C %d; write_aiger %s" % (
    work / "miter.aig", arguments.conflicts, work / "fraig.aig")], capture_output=True, text=True)
(work / "fraig.log").write_text(result.stdout + result.stderr)
if result.returncode != 0 or not (work / "fraig.aig").is_file():
    fail("ABC stopped proving the miter (%s)" % (work / "fraig.log"))

# Compare outputs of the proved miter: the literal 1 is proven equal. The
# header and output lines of binary AIGER are text ahead of the gates.
lines = (work / "fraig.aig").read_bytes().split(b"\n")
fields = lines[0].split()
if len(fields) < 6 or fields[0] != b"aig":
    fail("fraig.aig has no binary AIGER header")
latches, outputs = int(fields[3]), int(fields[4])
literals = [int(line) for line in lines[1 + latches:1 + latches + outputs]]
names = {}
with open(work / "miter.map") as handle:
    for line in handle:
        kind, index, bit, name = line.split()
        if kind == "output":
            names[int(index)] = name
compared = {names[index]: literal for index, literal in enumerate(literals) if names.get(index, "").startswith("cmp_")}
unnamed = [index for index, literal in enumerate(literals) if index not in names and literal != 1]
if unnamed:
    fail("%d compare outputs of the miter are unproven and have no name in miter.map" % len(unnamed))
# Write_aiger names no output that is a constant, and every such output is
# the constant 1 here, so the count of outputs is checked instead
block_outputs = sum(1 for line in open(arguments.released) if line.startswith("  output o_"))
register_inputs = sum(1 for name in released if name.startswith("d_"))
if outputs != 1 + block_outputs + register_inputs:
    fail("the miter has %d outputs for 1 + %d ports + %d register and macro pins" % (
        outputs, block_outputs, register_inputs))
ports_changed = sorted(name for name, literal in compared.items() if literal != 1 and name.startswith("cmp_o_"))
if ports_changed:
    fail("output ports change, which the engineering change does not handle: %s" % " ".join(ports_changed[:10]))


def reprove(index):
    """True when iprove shows the compare output to be the constant 1."""
    cone = work / ("cone_%d.blif" % index)
    negated = work / ("cone_%d_negated.blif" % index)
    result = subprocess.run(["yosys-abc", "-c", "read %s; strash; cone -O %d; strash; write_blif %s" % (
        work / "fraig.aig", index, cone)], capture_output=True, text=True)
    if result.returncode != 0 or not cone.is_file():
        fail("ABC could not cut out compare output %d (%s)" % (index, result.stdout[-200:]))
    lines = cone.read_text().splitlines()
    outputs = [line.split() for line in lines if line.startswith(".outputs")]
    if len(outputs) != 1 or len(outputs[0]) != 2:
        fail("%s does not have one output" % cone)
    text = []
    for line in lines:
        if line.startswith(".outputs"):
            text.append(".outputs negated")
        elif line == ".end":
            text.append(".names %s negated\n0 1\n.end" % outputs[0][1])
        else:
            text.append(line)
    negated.write_text("\n".join(text) + "\n")
    try:
        result = subprocess.run(["yosys-abc", "-c", "read %s; strash; iprove" % negated], capture_output=True,
                                text=True, timeout=arguments.reprove_seconds)
    except subprocess.TimeoutExpired:
        return False
    return "UNSATISFIABLE" in result.stdout


indexes = {name: index for index, name in names.items()}
changed = set()
reproved = []
for name, literal in sorted(compared.items()):
    if literal != 1 and name.startswith("cmp_d_"):
        if reprove(indexes[name]):
            reproved.append(name)
            continue
        changed.add(patched[name[len("cmp_"):]][0])
for name in new_outputs:
    changed.add(patched[name][0])
with open(arguments.out, "w") as handle:
    for inst in sorted(changed):
        handle.write(inst + "\n")
for name in reproved:
    print("changed_registers: %s proven equal by iprove" % name)
print("changed_registers: %d register and macro pins compared, %d registers changed or new" % (
    len(compared), len(changed)))
