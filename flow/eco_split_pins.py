# Nets of the routed design whose wire is split on a gcell line inside one of
# their pins, with the part across that line holding none of the pin's
# preferred access points. Run by the ECO stage under `openroad -python`:
#
#     openroad -python -no_init flow/eco_split_pins.py ROUTED.odb OUT.txt
#
# The detailed router splits wires at the edges of its workers, which lie on
# gcell lines. When a later pass routes a worker that holds such a part of a
# wire, it takes the pin into that worker; if none of the pin's access points
# lies inside, it stops with DRT-1231 ("Pin ... does not have access point").
# The fifth route's ECO stopped so on u_passthru.north_stage[43]/SI, whose
# M2 wire was split at x = 116.850 um, 2 nm inside the pin's east end, with
# the pin's access points at 116.757 um and west. The ECO stage removes the
# wires of the nets listed here, so that the router routes them again from
# their global route. The list is written one net per line, with the pins
# and lines that put it there.
import bisect
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("usage: eco_split_pins.py ROUTED.odb OUT.txt")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    raise SystemExit("eco_split_pins: the database has no gcell grid")
grid_x = sorted(set(grid.getGridX()))
grid_y = sorted(set(grid.getGridY()))
if not grid_x or not grid_y:
    raise SystemExit("eco_split_pins: the gcell grid is empty")


def lines_inside(lines, low, high):
    """Grid lines strictly between low and high."""
    i = bisect.bisect_right(lines, low)
    found = []
    while i < len(lines) and lines[i] < high:
        found.append(lines[i])
        i += 1
    return found


def placed_box(inst, x0, y0, x1, y1):
    """A master's box in the block's coordinates (the kit's rows use R0 and MX)."""
    lx, ly = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient == "R0":
        return (lx + x0, ly + y0, lx + x1, ly + y1)
    if orient == "MX":
        return (lx + x0, ly + height - y1, lx + x1, ly + height - y0)
    if orient == "MY":
        return (lx + width - x1, ly + y0, lx + width - x0, ly + y1)
    if orient == "R180":
        return (lx + width - x1, ly + height - y1, lx + width - x0, ly + height - y0)
    raise SystemExit(f"eco_split_pins: orientation {orient} of {inst.getName()} not handled")


def wire_segments(wire):
    """Centre lines of a wire's segments by layer name: (x0, y0, x1, y1)."""
    segments = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return segments
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            here = (point[0], point[1])
            if previous is not None and layer is not None:
                x0, x1 = sorted((previous[0], here[0]))
                y0, y1 = sorted((previous[1], here[1]))
                segments.setdefault(layer.getName(), []).append((x0, y0, x1, y1))
            previous = here
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()


flagged = {}
access_points = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    segments = wire_segments(net.getWire())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        preferred = iterm.getPrefAccessPoints()
        if not preferred:
            continue
        lx, ly = inst.getLocation()
        points = [(p.getPoint()[0] + lx, p.getPoint()[1] + ly) for p in preferred]
        access_points += len(points)
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                bx0, by0, bx1, by1 = placed_box(inst, shape.xMin(), shape.yMin(),
                                                shape.xMax(), shape.yMax())
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                for sx0, sy0, sx1, sy1 in segments.get(layer.getName(), []):
                    if sx1 < bx0 or sx0 > bx1 or sy1 < by0 or sy0 > by1:
                        continue
                    if sy0 == sy1 and sx0 < sx1:
                        for g in lines_inside(grid_x, bx0, bx1):
                            if g in (sx0, sx1):
                                far = (g, bx1) if sx0 == g else (bx0, g)
                                if not any(far[0] <= x <= far[1] and by0 <= y <= by1
                                           for x, y in points):
                                    flagged.setdefault(net.getName(), set()).add(f"{pin} x={g}")
                    if sx0 == sx1 and sy0 < sy1:
                        for g in lines_inside(grid_y, by0, by1):
                            if g in (sy0, sy1):
                                far = (g, by1) if sy0 == g else (by0, g)
                                if not any(far[0] <= y <= far[1] and bx0 <= x <= bx1
                                           for x, y in points):
                                    flagged.setdefault(net.getName(), set()).add(f"{pin} y={g}")

if access_points == 0:
    raise SystemExit("eco_split_pins: no preferred access points in the database")
with open(sys.argv[2], "w") as out:
    out.write("# written by flow/eco_split_pins.py\n")
    for name in sorted(flagged):
        out.write(name + "\t" + " ".join(sorted(flagged[name])) + "\n")
print(f"eco_split_pins: {access_points} preferred access points read, "
      f"{len(flagged)} nets split on a gcell line inside a pin")
