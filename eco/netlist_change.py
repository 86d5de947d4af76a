# Functional change of a routed database from two synthesized netlists.
#
#     openroad -python -no_init eco/netlist_change.py --released-synth A.odb \
#         --patched-synth B.odb --changed CHANGED.txt --boundary-out PINS.txt
#     openroad -python -no_init eco/netlist_change.py --released-synth A.odb \
#         --patched-synth B.odb --changed CHANGED.txt --boundary-slack SLACK.txt \
#         --routed C.odb --stitch-report CHAINS.txt --edits EDITS.tcl \
#         --stitch-out CHAINS_OUT.txt --report REPORT.txt
#
# The changed registers' cones are copied from the patched netlist into the
# routed database as new cells, the registers that are new join the core
# clock at the leaf of their nearest flop and a scan chain beside them, and
# the gates of the released cones that drive nothing any more are removed.
# A released register or macro output with little setup slack (on release
# 1.0's extraction, measured by eco/boundary_slack.tcl) feeds the new cells
# through one buffer at its pin.
# New cells are given a start location at the mean of what they connect to.
# The edits are made here on a copy in memory and written out as odb
# commands, which the next stage replays inside its incremental global route
# and then legalizes around the locked design.
import argparse
import math
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--released-synth", required=True)
parser.add_argument("--patched-synth", required=True)
parser.add_argument("--changed", required=True, help="registers whose next state changes, one a line")
parser.add_argument("--boundary-out", help="list the released pins that the cones read, and stop")
parser.add_argument("--boundary-slack", help="setup slack of those pins in ps, one 'instance pin slack' a line")
parser.add_argument("--tap-below", type=float, default=50.0,
                    help="a released pin with less setup slack (ps) feeds the new cells through a buffer")
parser.add_argument("--routed")
parser.add_argument("--stitch-report")
parser.add_argument("--edits", help="odb commands for the routed database")
parser.add_argument("--stitch-out")
parser.add_argument("--report")
parser.add_argument("--chain-max", type=int, default=600)
parser.add_argument("--leaf-additions", type=int, default=4,
                    help="new flops that one clock leaf may take")
parser.add_argument("--prefix", default="eco_",
                    help="name prefix of the new cells and nets, which must not be taken in the routed database")
arguments = parser.parse_args()

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
FLOP = re.compile(r"^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
TAP_BUFFER = "BUFx2_ASAP7_75t_R"

report_lines = []


def say(text):
    print("eco: " + text)
    report_lines.append(text)


def fail(text):
    print("FAIL eco: " + text)
    sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        fail("%s holds no design" % path)
    return db, block


def is_boundary(inst):
    master = inst.getMaster()
    return master.getType().startswith("BLOCK") or SEQUENTIAL.match(master.getName()) is not None


def is_tie(net):
    source = driver(net)
    return isinstance(source, odb.dbITerm) and TIE.match(source.getInst().getMaster().getName()) is not None


def signal_net(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND")


def driver(net):
    """The net's driving instance pin or input port."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and signal_net(iterm.getNet())]


def boundaries(block):
    return {inst.getName(): inst for inst in block.getInsts() if is_boundary(inst)}


# Changed registers, as eco/changed_registers.py found them by function
_, released = read_block(arguments.released_synth)
patched_db, patched = read_block(arguments.patched_synth)
released_registers = boundaries(released)
patched_registers = boundaries(patched)
with open(arguments.changed) as handle:
    listed = [line.strip() for line in handle if line.strip()]
unknown = [name for name in listed if name not in patched_registers]
if unknown:
    fail("changed registers not in the patched netlist: %s" % " ".join(unknown[:10]))
removed = sorted(set(released_registers) - set(patched_registers))
if removed:
    fail("registers of the released netlist missing from the patched one: %s" % " ".join(removed[:10]))
new_registers = sorted(set(patched_registers) - set(released_registers))
if sorted(set(new_registers) - set(listed)):
    fail("new registers missing from the list of changed ones")
changed_registers = sorted(set(listed) - set(new_registers))
for name in listed:
    if patched_registers[name].getMaster().getType().startswith("BLOCK"):
        fail("macro %s changes, which this stage does not handle" % name)
say("%d registers and macros, %d changed, %d new" % (len(patched_registers), len(changed_registers), len(new_registers)))
for name in changed_registers:
    say("changed register %s" % name)
for name in new_registers:
    say("new register %s" % name)
if not listed:
    fail("the patched netlist changes no register")

# Cones of the changed and new registers in the patched netlist
cone_gates = {}
stack = []
for name in changed_registers + new_registers:
    stack.extend(iterm.getNet() for iterm in input_pins(patched_registers[name]))
seen_nets = set()
while stack:
    net = stack.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    source = driver(net)
    if source is None:
        fail("net %s of the patched netlist has no driver" % net.getName())
    if isinstance(source, odb.dbBTerm) or is_boundary(source.getInst()):
        continue
    inst = source.getInst()
    cone_gates[inst.getName()] = inst
    stack.extend(iterm.getNet() for iterm in input_pins(inst))
ties = sorted(name for name, inst in cone_gates.items() if TIE.match(inst.getMaster().getName()))
logic = sorted(name for name in cone_gates if name not in ties)
say("%d gates in the changed cones, %d of them tie cells" % (len(cone_gates), len(ties)))

# Released register and macro pins that the cones read
boundary = set()
for inst in list(cone_gates.values()) + [patched_registers[name] for name in changed_registers + new_registers]:
    for iterm in input_pins(inst):
        source = driver(iterm.getNet())
        if isinstance(source, odb.dbITerm) and is_boundary(source.getInst()) and source.getInst().getName() not in new_registers:
            boundary.add((source.getInst().getName(), source.getMTerm().getName()))


def write_boundary():
    with open(arguments.boundary_out, "w") as handle:
        for inst, pin in sorted(boundary):
            handle.write("%s %s\n" % (inst, pin))
    print("eco: %d released pins feed the changed cones" % len(boundary))


def change():
    for name in ("routed", "stitch_report", "edits", "stitch_out", "report", "boundary_slack"):
        if getattr(arguments, name) is None:
            fail("--%s is needed" % name.replace("_", "-"))
    slack = {}
    with open(arguments.boundary_slack) as handle:
        for line in handle:
            inst, pin, value = line.split()
            slack[(inst, pin)] = float(value)
    unmeasured = sorted(boundary - set(slack))
    if unmeasured:
        fail("no slack for %d released pins, %s/%s the first" % (len(unmeasured), *unmeasured[0]))

    # The routed database
    routed_db, routed = read_block(arguments.routed)
    routed_by_name = {inst.getName(): inst for inst in routed.getInsts()}
    for name in changed_registers:
        if name not in routed_by_name:
            fail("changed register %s is not in the routed database" % name)
    for name in new_registers:
        if name in routed_by_name:
            fail("new register %s is already in the routed database" % name)


    edits = []
    touched_nets = set()


    def quoted(name):
        if "{" in name or "}" in name:
            fail("name %s cannot be quoted" % name)
        return "{%s}" % name


    def new_inst(master, name):
        inst = odb.dbInst_create(routed, routed_master(master), name)
        if inst is None:
            fail("instance name %s is taken in the routed database" % name)
        edits.append("odb::dbInst_create $block [$db findMaster %s] %s" % (master, quoted(name)))
        return inst


    def new_net(name):
        net = odb.dbNet_create(routed, name)
        if net is None:
            fail("net name %s is taken in the routed database" % name)
        edits.append("odb::dbNet_create $block %s" % quoted(name))
        return net


    def connect(inst, pin, net):
        inst.findITerm(pin).connect(net)
        touched_nets.add(net.getName())
        edits.append("[[$block findInst %s] findITerm %s] connect [$block findNet %s]" % (
            quoted(inst.getName()), pin, quoted(net.getName())))


    def disconnect(inst, pin):
        net = inst.findITerm(pin).getNet()
        if net is not None:
            touched_nets.add(net.getName())
        inst.findITerm(pin).disconnect()
        edits.append("[[$block findInst %s] findITerm %s] disconnect" % (quoted(inst.getName()), pin))


    def remove_inst(inst):
        edits.append("odb::dbInst_destroy [$block findInst %s]" % quoted(inst.getName()))
        odb.dbInst_destroy(inst)


    def remove_net(net):
        touched_nets.discard(net.getName())
        edits.append("odb::dbNet_destroy [$block findNet %s]" % quoted(net.getName()))
        odb.dbNet_destroy(net)


    def routed_master(name):
        master = routed_db.findMaster(name)
        if master is None:
            fail("no master %s in the routed database" % name)
        return master


    def center(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


    def clean(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name.replace("\\", ""))


    # New registers take the scan twin of their flop, as the scan stage does
    created = {}
    for name in new_registers:
        match = FLOP.match(patched_registers[name].getMaster().getName())
        if not match:
            fail("new register %s is a %s, which has no scan twin" % (name, patched_registers[name].getMaster().getName()))
        edge, drive, library = match.groups()
        created[name] = new_inst("SDF%sx%s_%s" % (edge, drive, library), name)
    for name in logic:
        created[name] = new_inst(cone_gates[name].getMaster().getName(), arguments.prefix + clean(name))

    # Nets. A net driven inside the cone or by a new register is new; one driven
    # by a released register, a macro or an input port is that pin's net in the
    # routed database, after the port's input buffer.
    mapped = {}
    new_nets = []
    taps = {}


    def routed_net(net):
        key = net.getName()
        if key in mapped:
            return mapped[key]
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            port = routed.findBTerm(source.getName())
            target = port.getNet() if port is not None else None
            if target is None:
                fail("port %s has no net in the routed database" % source.getName())
            loads = [iterm for iterm in target.getITerms() if iterm.isInputSignal()]
            if len(loads) == 1 and REPEATER.match(loads[0].getInst().getMaster().getName()):
                target = loads[0].getInst().findITerm("Y").getNet()
        elif source.getInst().getName() in created:
            target = new_net(arguments.prefix + clean(key))
            new_nets.append(target)
        else:
            inst = routed_by_name.get(source.getInst().getName())
            if inst is None:
                fail("register %s of the patched netlist is not in the routed database" % source.getInst().getName())
            released_net = inst.findITerm(source.getMTerm().getName()).getNet()
            if released_net is None:
                fail("%s/%s has no net in the routed database" % (inst.getName(), source.getMTerm().getName()))
            if slack[(inst.getName(), source.getMTerm().getName())] >= arguments.tap_below:
                mapped[key] = released_net
                return released_net

            # A released pin with little slack feeds the new cells through a
            # buffer at the pin, so that its own paths see one pin more and
            # none of the new wire
            tap = new_inst(TAP_BUFFER, "%stap_%d" % (arguments.prefix, len(taps)))
            target = new_net("%stap_net_%d" % (arguments.prefix, len(taps)))
            connect(tap, "A", released_net)
            connect(tap, "Y", target)
            taps[tap.getName()] = (tap, inst.findITerm(source.getMTerm().getName()))
            new_nets.append(target)
        mapped[key] = target
        return target


    # Every pin of the new cells but the scan pins and the clock
    for name, inst in created.items():
        source_inst = cone_gates.get(name) or patched_registers[name]
        for iterm in source_inst.getITerms():
            net = iterm.getNet()
            if not signal_net(net) or (name in new_registers and iterm.getMTerm().getName() == "CLK"):
                continue
            if iterm.isInputSignal() and is_tie(net):
                continue
            connect(inst, iterm.getMTerm().getName(), routed_net(net))

    # Tie cells, one at each load
    tie_count = 0
    for name in ties:
        master = routed_master(cone_gates[name].getMaster().getName())
        output = [iterm for iterm in cone_gates[name].getITerms() if iterm.isOutputSignal()][0]
        for sink in output.getNet().getITerms():
            if not sink.isInputSignal():
                continue
            owner = sink.getInst().getName()
            if owner not in created:
                continue
            tie = new_inst(master.getName(), "%stie_%d" % (arguments.prefix, tie_count))
            net = new_net("%stie_net_%d" % (arguments.prefix, tie_count))
            tie_count += 1
            connect(tie, output.getMTerm().getName(), net)
            connect(created[owner], sink.getMTerm().getName(), net)
            created[tie.getName()] = tie
            new_nets.append(net)

    for name, (tap, _) in taps.items():
        created[name] = tap
    new_names = {inst.getName() for inst in created.values()}

    # Changed registers take their new D input; the released cone is swept
    # from the nets that they leave
    swept_nets = []
    for name in changed_registers:
        inst = routed_by_name[name]
        for iterm in input_pins(patched_registers[name]):
            pin = iterm.getMTerm().getName()
            if pin == "CLK":
                continue
            routed_pin = inst.findITerm(pin)
            old = routed_pin.getNet()
            target = routed_net(iterm.getNet())
            if old is not None and old.getId() == target.getId():
                continue
            disconnect(inst, pin)
            connect(inst, pin, target)
            if old is not None:
                swept_nets.append(old.getName())

    removed_cells = []
    removed_nets = 0
    # Nets go on the list by name, since one can be reached twice, and the
    # second visit must find it gone rather than touch a destroyed object
    while swept_nets:
        net = routed.findNet(swept_nets.pop())
        if net is None:
            continue
        if net.isSpecial() or net.getBTerms():
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        source = driver(net)
        if source is not None:
            inst = source.getInst()
            if is_boundary(inst) or inst.getName() in new_names:
                continue
            if any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getId() != net.getId()
                   and any(sink.isInputSignal() for sink in iterm.getNet().getITerms())
                   for iterm in inst.getITerms()):
                continue
            inputs = [iterm.getNet().getName() for iterm in input_pins(inst)]
            removed_cells.append("%s %s" % (inst.getName(), inst.getMaster().getName()))
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and signal_net(iterm.getNet()):
                    touched_nets.add(iterm.getNet().getName())
            remove_inst(inst)
            swept_nets.extend(inputs)
        if net.getITerms() or net.getBTerms():
            continue
        remove_net(net)
        removed_nets += 1

    # Start locations: the mean of what each new cell connects to, a few rounds.
    # On a released net that counts only its driver, or the released loads that
    # the new cell drives, so that a wide net such as the reset does not pull.
    placed = {}
    neighbours = {}
    for inst in created.values():
        links = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not signal_net(net):
                continue
            for other in net.getITerms():
                if other.getInst().getId() == inst.getId():
                    continue
                if other.getInst().getName() in new_names or other.isOutputSignal() or iterm.isOutputSignal():
                    links.append(other.getInst())
        neighbours[inst.getName()] = links
    for name, (_, pin) in taps.items():
        box = pin.getBBox()
        placed[name] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        del neighbours[name]
    for _ in range(20):
        for name, links in neighbours.items():
            points = [placed.get(other.getName()) if other.getName() in new_names else center(other) for other in links]
            points = [point for point in points if point is not None]
            if points:
                placed[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    missing = [name for name in new_names if name not in placed]
    if missing:
        fail("new cells with no placed neighbour: %s" % " ".join(missing[:10]))
    for inst in created.values():
        x, y = placed[inst.getName()]
        master = inst.getMaster()
        edits.append("set inst [$block findInst %s]" % quoted(inst.getName()))
        edits.append("$inst setOrient R0")
        edits.append("$inst setLocation %d %d" % (x - master.getWidth() / 2, y - master.getHeight() / 2))
        edits.append("$inst setPlacementStatus PLACED")


    # Clock and scan enable of each new register: the pins of the nearest core
    # clock flop, with at most a few new flops on one leaf
    def clock_port(net):
        seen = 0
        while net is not None and seen < 64:
            ports = net.getBTerms()
            if ports:
                return ports[0].getName()
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm):
                return None
            inst = source.getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
            if inst.findITerm(pin) is None:
                return None
            net = inst.findITerm(pin).getNet()
            seen += 1
        return None


    core_flops = []
    port_of_leaf = {}
    for inst in routed_by_name.values():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        leaf = inst.findITerm("CLK").getNet()
        if leaf.getName() not in port_of_leaf:
            port_of_leaf[leaf.getName()] = clock_port(leaf)
        if port_of_leaf[leaf.getName()] == "core_clk":
            core_flops.append(inst)
    added_on_leaf = {}
    for name in new_registers:
        x, y = placed[name]
        for flop in sorted(core_flops, key=lambda flop: math.hypot(center(flop)[0] - x, center(flop)[1] - y)):
            leaf = flop.findITerm("CLK").getNet()
            if added_on_leaf.get(leaf.getName(), 0) < arguments.leaf_additions:
                break
        added_on_leaf[leaf.getName()] = added_on_leaf.get(leaf.getName(), 0) + 1
        connect(created[name], "CLK", leaf)
        connect(created[name], "SE", flop.findITerm("SE").getNet())
        say("new register %s clocked from leaf %s (%d new sinks there), beside %s" % (
            name, leaf.getName(), added_on_leaf[leaf.getName()], flop.getName()))

    # Scan: the new registers go in as a run ahead of the nearest chain flop
    chains = []
    with open(arguments.stitch_report) as handle:
        for line in handle:
            if line.startswith("chain "):
                number, clock, length = line.split()[1:4]
                chains.append({"number": number, "clock": clock, "length": int(length), "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail("stitch report: chain %s lists %d flops for %d" % (chain["number"], len(chain["flops"]), chain["length"]))
    if new_registers:
        mean_x = sum(placed[name][0] for name in new_registers) / len(new_registers)
        mean_y = sum(placed[name][1] for name in new_registers) / len(new_registers)
        choices = []
        for chain in chains:
            if chain["clock"] != "core_clk" or chain["length"] + len(new_registers) > arguments.chain_max:
                continue
            for position, name in enumerate(chain["flops"]):
                inst = routed_by_name.get(name)
                if inst is None or ".u_sync." in name:
                    continue
                x, y = center(inst)
                choices.append((math.hypot(x - mean_x, y - mean_y), chain["number"], position))
        if not choices:
            fail("no core clock chain has room for %d more flops" % len(new_registers))
        _, number, position = min(choices)
        chain = next(chain for chain in chains if chain["number"] == number)
        follower = routed_by_name[chain["flops"][position]]

        # Nearest-neighbour order from the follower back up the run
        order = []
        left = list(new_registers)
        x, y = center(follower)
        while left:
            name = min(left, key=lambda name: math.hypot(placed[name][0] - x, placed[name][1] - y))
            order.append(name)
            left.remove(name)
            x, y = placed[name]
        order.reverse()

        scan_net = follower.findITerm("SI").getNet()
        disconnect(follower, "SI")
        for name in order:
            connect(created[name], "SI", scan_net)
            scan_net = created[name].findITerm("QN").getNet()
        connect(follower, "SI", scan_net)
        chain["flops"][position:position] = order
        chain["length"] += len(order)
        say("scan chain %s takes the %d new registers ahead of %s, %d flops" % (
            number, len(order), follower.getName(), chain["length"]))
    with open(arguments.stitch_out, "w") as handle:
        for chain in chains:
            handle.write("chain %s %s %d\n" % (chain["number"], chain["clock"], chain["length"]))
            for name in chain["flops"]:
                handle.write("  %s\n" % name)

    # Result
    for line in removed_cells:
        say("removed %s" % line)
    say("%d cells added (%d registers, %d gates, %d tie cells, %d buffers on released nets), %d cells removed, "
        "%d nets added, %d nets removed" % (len(created), len(new_registers), len(logic), tie_count, len(taps),
                                            len(removed_cells), len(new_nets), removed_nets))
    for name in sorted(created):
        say("added %s %s" % (created[name].getName(), created[name].getMaster().getName()))
    say("%d nets gained or lost pins" % len(touched_nets))
    with open(arguments.edits, "w") as handle:
        handle.write("# Generated by eco/netlist_change.py from %s and %s\n" % (arguments.released_synth, arguments.patched_synth))
        handle.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
        handle.write("\n".join(edits) + "\n")
        handle.write("set eco_touched_nets {\n%s\n}\n" % "\n".join("  " + quoted(name) for name in sorted(touched_nets)))
        handle.write("set eco_new_cells {\n%s\n}\n" % "\n".join("  " + quoted(created[name].getName()) for name in sorted(created)))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")


if arguments.boundary_out:
    write_boundary()
else:
    change()
