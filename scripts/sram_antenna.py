# Unprotected metal at the SRAM inputs of a routed database
#
# openroad -python -exit scripts/sram_antenna.py DATABASE LIMIT REPORT [check]
#
# The SRAMs' LEFs carry no antenna values, so the router's antenna check
# sees no gate at an SRAM input, and the kit's stricter antenna deck, which
# counts a diffusion only where it is joined at that layer or below, found a
# four-lane address net at a ratio of 230.8 (run record *Stricter antenna
# check*). This script follows the deck's rule on the database's wires: for
# each SRAM input pin and each routing layer L, the part of the net joined to
# the pin through layers up to L counts its metal on L, unless a diffusion (a
# standard cell's output or an antenna diode) is joined to it there. The sum
# over the layers is the pin's unprotected area in um2, taken against one
# gate, so a net that meets several SRAM pins is counted at each in full.
#
# Every pin over LIMIT um2 goes to REPORT as a Tcl list of instance, pin,
# net, area and the areas by layer, worst first. With "check" the script fails if any pin is over LIMIT;
# without, it only lists them. It fails on a routed SRAM input whose wire has
# no point on the pin, and on an SRAM input net that has no wire at all.
import sys

import odb

if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "check"):
    print("usage: sram_antenna.py DATABASE LIMIT REPORT [check]")
    sys.exit(2)
database, limit, report = sys.argv[1], float(sys.argv[2]), sys.argv[3]
check = len(sys.argv) == 5
diode_cell = "sg13g2_antennanp"

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
levels = {layer.getName(): layer.getRoutingLevel()
          for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
top = max(levels.values())
names = {level: name for name, level in levels.items()}


class Sets:
    """Union-find over wire points"""

    def __init__(self, nodes):
        self.parent = {node: node for node in nodes}

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def wire_graph(wire):
    """Segments (level, area, a, b) and vias (top level, a, b) of a wire"""
    segments, vias = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        current = (path.point.getX(), path.point.getY(), levels[path.layer.getName()])
        while paths.getNextShape(shape):
            x, y = shape.point.getX(), shape.point.getY()
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                low = levels[via.getBottomLayer().getName()]
                high = levels[via.getTopLayer().getName()]
                vias.append((high, (x, y, low), (x, y, high)))
                current = (x, y, levels[shape.layer.getName()])
            else:
                level = levels[item.getTechLayer().getName()]
                end = (x, y, level)
                segments.append((level, item.getDX() * item.getDY() / units ** 2, current, end))
                current = end
    return segments, vias


def pin_points(iterm, nodes):
    """Wire points that lie on the pin's shapes, on the pin's layers"""
    pin_levels = set()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in levels:
                pin_levels.add(levels[layer.getName()])
    box = iterm.getBBox()
    return {node for node in nodes if node[2] in pin_levels
            and box.xMin() <= node[0] <= box.xMax() and box.yMin() <= node[1] <= box.yMax()}


errors = []
rows = []
pins = 0
worst = (0.0, "none")
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getIoType() != "INPUT":
            continue
        pins += 1
        name = f"{{{inst.getName()}}} {{{iterm.getMTerm().getName()}}} {{{net.getName()}}}"
        if net.getWire() is None:
            errors.append(f"{name}: the net has no wire")
            continue
        segments, vias = wire_graph(net.getWire())
        nodes = {node for segment in segments for node in segment[2:]}
        nodes |= {node for via in vias for node in via[1:]}
        gate = pin_points(iterm, nodes)
        if not gate:
            errors.append(f"{name}: no point of the wire lies on the pin")
            continue
        diffusion = set()
        for other in net.getITerms():
            master = other.getInst().getMaster()
            if master.isBlock():
                continue
            if other.getIoType() == "OUTPUT" or master.getName() == diode_cell:
                diffusion |= pin_points(other, nodes)
        total = 0.0
        parts = []
        for level in range(1, top + 1):
            sets = Sets(nodes)
            for segment in segments:
                if segment[0] <= level:
                    sets.union(segment[2], segment[3])
            for via in vias:
                if via[0] <= level:
                    sets.union(via[1], via[2])
            roots = {sets.find(node) for node in gate}
            area = 0.0
            if not any(sets.find(node) in roots for node in diffusion):
                area = sum(segment[1] for segment in segments
                           if segment[0] == level and sets.find(segment[2]) in roots)
            total += area
            parts.append(f"{names[level]}={area:.2f}")
        if total > worst[0]:
            worst = (total, name)
        if total > limit:
            rows.append((total, name, parts))

rows.sort(key=lambda row: -row[0])
with open(report, "w") as stream:
    for total, name, parts in rows:
        stream.write(f"{name} {total:.2f} {' '.join(parts)}\n")
for total, name, parts in rows:
    print(f"sram antenna: {name}: {total:.2f} um2 unprotected ({' '.join(parts)})")
for error in errors:
    print(f"sram antenna: FAIL, {error}")
print(f"sram antenna: {pins} SRAM input pins, {len(rows)} over {limit:g} um2, worst "
      f"{worst[0]:.2f} um2 at {worst[1]}")
if errors or (check and rows):
    print("sram antenna: FAIL")
    sys.exit(1)
print("sram antenna: " + ("PASS" if check else "listed"))
