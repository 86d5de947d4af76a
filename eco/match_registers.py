# Registers of the patched netlist given their released names.
#
#     openroad -python -no_init eco/match_registers.py RELEASED.odb PATCHED.odb OUT.odb REPORT.txt
#
# Synthesis names a register after its RTL signal and the kind of flop that
# it first inferred, and it keeps one name of two flops that it finds equal.
# A small change elsewhere can alter either choice: a sync-reset pattern found
# in one netlist and not in the other changes the suffix, and two merged flops
# may keep the other name, and a flop that drives an output port of its unit
# may take the port's name. Such a register is paired with its released
# twin, first by the name without its suffix, then by the same master, clock
# net and named D net, then by the same master and clock net alone where
# that leaves one of each, and takes the released name. The functional compare that
# follows still proves every pair, so a wrong pair can only cost cells.
# With nothing to pair, OUT is a byte copy of PATCHED.
import re
import shutil
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

if len(sys.argv) != 5:
    raise SystemExit("usage: match_registers.py RELEASED.odb PATCHED.odb OUT.odb REPORT.txt")
released_path, patched_path, out_path, report_path = sys.argv[1:]


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit("FAIL match_registers: %s holds no design" % path)
    return db, block


def registers(block):
    return {inst.getName(): inst for inst in block.getInsts()
            if SEQUENTIAL.match(inst.getMaster().getName()) is not None}


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    return net.getName() if net is not None else None


def wiring(inst):
    """Master, clock net and D net, or None when the D net has no name of its own."""
    data = pin_net(inst, "D")
    if data is None or data.startswith("_"):
        return None
    return (inst.getMaster().getName(), pin_net(inst, "CLK"), data)


def pair(released_only, patched_only, key):
    """Pairs whose key is unique on both sides."""
    def unique(names):
        keys = {}
        for name in names:
            value = key(name)
            if value is not None:
                keys.setdefault(value, []).append(name)
        return {value: found[0] for value, found in keys.items() if len(found) == 1}
    released_keys = unique(released_only)
    patched_keys = unique(patched_only)
    return {patched_keys[value]: released_keys[value] for value in patched_keys if value in released_keys}


_, released = read_block(released_path)
patched_db, patched = read_block(patched_path)
released_registers = registers(released)
patched_registers = registers(patched)
released_only = set(released_registers) - set(patched_registers)
patched_only = set(patched_registers) - set(released_registers)


def clocking(inst):
    return (inst.getMaster().getName(), pin_net(inst, "CLK"))


def register(name):
    return released_registers.get(name) or patched_registers[name]


# By name without the flop kind, then by wiring, then by clock alone
renames = {}
for key in (lambda name: SUFFIX.sub("", name), lambda name: wiring(register(name)),
            lambda name: clocking(register(name))):
    found = pair(released_only, patched_only, key)
    renames.update(found)
    released_only -= set(found.values())
    patched_only -= set(found)

# Two renames at once, through names that neither netlist uses
lines = []
for number, (old, new) in enumerate(sorted(renames.items())):
    if not patched_registers[old].rename("match_registers_%d" % number):
        raise SystemExit("FAIL match_registers: cannot rename %s" % old)
for number, (old, new) in enumerate(sorted(renames.items())):
    if not patched_registers[old].rename(new):
        raise SystemExit("FAIL match_registers: cannot name %s %s" % (old, new))
    lines.append("renamed %s %s" % (old, new))
for name in sorted(released_only):
    lines.append("released only %s" % name)
for name in sorted(patched_only):
    lines.append("patched only %s" % name)
lines.append("%d registers renamed, %d released registers and %d patched registers without a twin" % (
    len(renames), len(released_only), len(patched_only)))

if renames:
    odb.write_db(patched_db, out_path)
else:
    shutil.copyfile(patched_path, out_path)
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("match_registers: " + lines[-1])
