"""Holds the placed design and the flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -no_splash -exit flow/check_floorplan.py \\
        --floorplan build/flow/2_floorplan.odb --placed build/flow/5_gpl.odb \\
        --settings flow/config.mk --pins flow/pin_order.cfg

`make flow-check-bad` derives a copy of the settings with the wrong top
routing layer, and the check must fail on it.
"""

import argparse
import os
import re
import sys

import odb

# The specification's targets
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
ROUTING_LAYERS = ("M2", "M7")
CHAIN_MAX = 600
RX_CHAIN_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
MACRO_ORIENTATIONS = ("R0", "MY")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    runs = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            run = re.match(r"^run (north|south|east|west) (M[0-9]) ([0-9.]+) (centre|low [0-9.]+|high [0-9.]+)$", line)
            gap = re.match(r"^gap ([0-9]+)$", line)
            bus = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$", line)
            if run:
                runs.append({"edge": run.group(1), "layer": run.group(2), "pins": []})
            elif gap:
                pass
            elif bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                runs[-1]["pins"] += ["%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step)]
            elif re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", line):
                runs[-1]["pins"].append(line)
            else:
                raise SystemExit("check_floorplan: pin order line not understood: " + line)
    return runs


def load(path):
    if not os.path.isfile(path):
        raise SystemExit("check_floorplan: no database " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(master):
    return master.getWidth() * master.getHeight()


def driver_input(inst):
    """The input that a buffer, inverter or clock gate passes on, else None."""
    name = inst.getMaster().getName()
    if re.match(r"^ICG", name):
        return inst.findITerm("CLK")
    if re.match(r"^(BUF|INV|CKINV|HB)", name):
        return inst.findITerm("A")
    return None


def clock_port(net):
    seen = 0
    while seen < 64:
        seen += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        source = driver_input(drivers[0].getInst())
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def loads_through_buffers(net):
    """Input pins and output ports that a net reaches through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0]
            if output.getNet() is not None:
                found += loads_through_buffers(output.getNet())
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def check_settings(settings):
    for key in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "MACRO_HALO",
                "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAIN_MAX"):
        if key not in settings:
            fail("settings: %s is not set" % key)
            return
    if (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != ROUTING_LAYERS:
        fail("settings: signals route on %s to %s, not %s to %s"
             % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], *ROUTING_LAYERS))
    if float(settings["FLOORPLAN_UTILIZATION"]) != UTILIZATION:
        fail("settings: starting utilization %s, not %s" % (settings["FLOORPLAN_UTILIZATION"], UTILIZATION))
    if float(settings["FLOORPLAN_ASPECT"]) != ASPECT:
        fail("settings: aspect %s, not %s" % (settings["FLOORPLAN_ASPECT"], ASPECT))
    if int(settings["SCAN_CHAIN_MAX"]) > CHAIN_MAX:
        fail("settings: chains of up to %s flip-flops, more than %d" % (settings["SCAN_CHAIN_MAX"], CHAIN_MAX))


def check_floorplan(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    used = sum(area(inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_WELLTAP" and not inst.getMaster().getName().startswith("TAPCELL"))
    utilization = used / float(core.dx() * core.dy())
    aspect = die.dx() / float(die.dy())
    print("floorplan: utilization %.3f, aspect %.4f, die %.3f x %.3f um"
          % (utilization, aspect, die.dx() / 1000.0, die.dy() / 1000.0))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("floorplan: utilization %.3f, not %.2f" % (utilization, UTILIZATION))
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        fail("floorplan: aspect %.4f, not %.2f" % (aspect, ASPECT))


def check_outline(floorplan, placed):
    """A later database keeps the floorplan's die and core."""
    die = placed.getDieArea()
    aspect = die.dx() / float(die.dy())
    print("outline: die %.3f x %.3f um, aspect %.4f" % (die.dx() / 1000.0, die.dy() / 1000.0, aspect))
    if rect(die) != rect(floorplan.getDieArea()):
        fail("outline: the die differs from the floorplan's")
    if rect(placed.getCoreArea()) != rect(floorplan.getCoreArea()):
        fail("outline: the core differs from the floorplan's")
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        fail("outline: aspect %.4f, not %.2f" % (aspect, ASPECT))


def pin_edge(master):
    """The edge of an unflipped macro that holds its signal pins."""
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() == 0:
                    edges.add("west")
                elif box.xMax() == master.getWidth():
                    edges.add("east")
                else:
                    edges.add("other")
    return edges


def check_macros(block, halo):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    boxes = {inst.getName(): rect(inst.getBBox()) for inst in macros}
    print("macros: %d" % len(macros))
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        orientation = inst.getOrient()
        if orientation not in MACRO_ORIENTATIONS:
            fail("macro %s: orientation %s" % (name, orientation))
            continue
        if not inst.isFixed():
            fail("macro %s: not fixed" % name)
        edges = pin_edge(inst.getMaster())
        if len(edges) != 1 or "other" in edges:
            fail("macro %s: pins are not on one side edge" % name)
            continue
        edge = edges.pop()
        if orientation == "MY":
            edge = "east" if edge == "west" else "west"

        # Neighbours level with the macro, and the free space beside each side
        level = [boxes[other] for other in boxes if other != name
                 and boxes[other][1] < box[3] and box[1] < boxes[other][3]]
        west_space = min([box[0] - other[2] for other in level if other[2] <= box[0]]
                         + [box[0] - core.xMin()])
        east_space = min([other[0] - box[2] for other in level if other[0] >= box[2]]
                         + [core.xMax() - box[2]])
        pin_space = west_space if edge == "west" else east_space
        if pin_space < 4 * halo:
            fail("macro %s: pins face %.3f um of space on the %s, not the core" % (name, pin_space / 1000.0, edge))

        # Keep-out on every side that faces the core
        wanted = (box[0] - (halo if west_space > 0 else 0), box[1] - halo,
                  box[2] + (halo if east_space > 0 else 0), box[3] + halo)
        if not any(contains(blockage, wanted) for blockage in blockages):
            fail("macro %s: no placement blockage covers its %.2f um keep-out" % (name, halo / 1000.0))
    return macros, boxes


def check_keepouts(block, boxes, halo, legal):
    """No row reaches into a keep-out, and once legalized no cell either."""
    keepouts = [(box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
                for box in boxes.values()]
    rows = [rect(row.getBBox()) for row in block.getRows()]
    cut = sum(1 for row in rows if any(overlaps(keepout, row) for keepout in keepouts))
    if cut:
        fail("keep-out: %d rows reach into macro keep-outs" % cut)
    if not legal:
        return
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(keepout, rect(inst.getBBox())) for keepout in keepouts)]
    for name in intruders[:5]:
        fail("keep-out: %s lies inside a macro keep-out" % name)
    if len(intruders) > 5:
        fail("keep-out: %d cells in all lie inside macro keep-outs" % len(intruders))


def check_pins(block, runs):
    die = block.getDieArea()
    places = {}
    for run in runs:
        previous = None
        for name in run["pins"]:
            bterm = block.findBTerm(name)
            if bterm is None or not bterm.getBPins():
                fail("pins: %s is missing or unplaced" % name)
                continue
            bpin = bterm.getBPins()[0]
            box = bpin.getBBox()
            layers = {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
            on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                       "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[run["edge"]]
            if not on_edge:
                fail("pins: %s is not on the %s edge" % (name, run["edge"]))
            if layers != {run["layer"]}:
                fail("pins: %s is on %s, not %s" % (name, ",".join(sorted(layers)), run["layer"]))
            along = box.xMin() if run["edge"] in ("north", "south") else box.yMin()
            if previous is not None and along <= previous:
                fail("pins: %s is out of order on the %s edge" % (name, run["edge"]))
            previous = along
            places[name] = box
    listed = {name for run in runs for name in run["pins"]}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in listed:
            fail("pins: %s is not in the pin order" % bterm.getName())
    for bit in range(576):
        north, south = places.get("pbuf_in[%d]" % bit), places.get("pbuf_out[%d]" % bit)
        if north and south and north.xMin() != south.xMin():
            fail("pins: pbuf_in[%d] and pbuf_out[%d] are not level" % (bit, bit))
    print("pins: %d placed by the pin order" % len(places))


def check_chains(block, chain_max):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    other = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
    if other:
        fail("scan: %d flip-flops or latches are not scan cells, such as %s" % (len(other), other[0]))
    stitched = set()
    chain_count = len([bterm for bterm in block.getBTerms() if re.match(r"^scan_in\[[0-9]+\]$", bterm.getName())])
    chain_clocks = RX_CHAIN_CLOCKS + ["core_clk"] * (chain_count - len(RX_CHAIN_CLOCKS))
    print("scan: %d chains" % chain_count)
    for chain in range(chain_count):
        scan_in = block.findBTerm("scan_in[%d]" % chain)
        if scan_in is None or scan_in.getNet() is None:
            fail("chain %d: scan_in[%d] drives nothing" % (chain, chain))
            continue
        net = scan_in.getNet()
        order = []
        ended = False
        while True:
            loads = [load for load in loads_through_buffers(net)
                     if (isinstance(load, odb.dbBTerm) and load.getName().startswith("scan_out"))
                     or (not isinstance(load, odb.dbBTerm) and load.getMTerm().getName() == "SI")]
            if len(loads) != 1:
                fail("chain %d: after %d flip-flops the chain reaches %d scan inputs" % (chain, len(order), len(loads)))
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                ended = load.getName() == "scan_out[%d]" % chain
                if not ended:
                    fail("chain %d: ends on %s" % (chain, load.getName()))
                break
            inst = load.getInst()
            if inst.getName() in stitched or len(order) > len(flops):
                fail("chain %d: loops at %s" % (chain, inst.getName()))
                break
            order.append(inst)
            stitched.add(inst.getName())
            net = inst.findITerm("QN").getNet()
        if not ended:
            continue
        clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in order}
        print("chain %2d: %4d flip-flops on %s" % (chain, len(order), ",".join(sorted(str(clock) for clock in clocks))))
        if len(order) > chain_max:
            fail("chain %d: %d flip-flops, more than %d" % (chain, len(order), chain_max))
        if clocks != {chain_clocks[chain]}:
            fail("chain %d: flip-flops on %s, not %s alone" % (chain, sorted(str(clock) for clock in clocks), chain_clocks[chain]))
        if order and re.search(r"\.stage1[\[$]", order[-1].getName()):
            fail("chain %d: ends on the synchronizer stage %s" % (chain, order[-1].getName()))
    missing = flops - stitched
    if missing:
        fail("scan: %d scan flip-flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--legal", action="store_true", help="the placed database is legalized")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    check_settings(settings)
    floorplan = load(arguments.floorplan)
    check_floorplan(floorplan)

    placed = load(arguments.placed)
    check_outline(floorplan, placed)
    halo = int(round(float(settings.get("MACRO_HALO", "0")) * placed.getDbUnitsPerMicron()))
    macros, boxes = check_macros(placed, halo)
    if len(macros) != 21:
        fail("macros: %d, not 21" % len(macros))
    check_keepouts(placed, boxes, halo, arguments.legal)
    check_pins(placed, read_pin_order(arguments.pins))
    check_chains(placed, int(settings.get("SCAN_CHAIN_MAX", CHAIN_MAX)))

    if failures:
        print("check_floorplan: %d failed" % len(failures))
        sys.exit(1)
    print("check_floorplan: passed")


main()
