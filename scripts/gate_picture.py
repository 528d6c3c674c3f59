# Picture of one clock gate's copies and the registers of each
#
# dump (openroad -python): from a database with a built tree, the registers
# below each copy of a gate (GATE, and GATE_copy_N), traced down the tree's
# buffers, with the copies' places and the macros.
# draw ($PYTHON_EXE, klayout): each copy's registers in a colour of their
# own, the box of each group outlined, the copies as black squares.

import json
import sys
from pathlib import Path

PALETTE = [0xE4572E, 0x29335C, 0x17BEBB, 0x76B041, 0xFFC914, 0x9B5DE5, 0xF15BB5, 0x00BBF9,
           0x8C564B, 0x2CA02C, 0xD62728, 0x1F77B4, 0xFF7F0E, 0x7F7F7F, 0xBCBD22, 0x17A398]


def registers_below(net):
    """Registers clocked from a net, through tree buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
            found.append(inst)
        elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
            output = inst.findITerm("X").getNet()
            if output is not None:
                found.extend(registers_below(output))
    return found


def dump(database_path, gate_name, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    result = {"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
              "macros": [], "copies": []}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            result["macros"].append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
    gates = [inst for inst in block.getInsts()
             if inst.getName() == gate_name or inst.getName().startswith(gate_name + "_copy_")]
    if not gates:
        print(f"gate_picture: FAIL no gate {gate_name} in {database_path}", flush=True)
        sys.exit(1)
    total = 0
    for gate in sorted(gates, key=lambda inst: inst.getName()):
        registers = registers_below(gate.findITerm("GCLK").getNet())
        if not registers:
            print(f"gate_picture: FAIL {gate.getName()} clocks no register", flush=True)
            sys.exit(1)
        points = []
        for inst in registers:
            box = inst.getBBox()
            points.append([(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu])
        box = gate.getBBox()
        result["copies"].append({"name": gate.getName(),
                                 "at": [(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu],
                                 "registers": points})
        total += len(points)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        print(f"gate_picture: {gate.getName()} {len(points)} registers, x {min(xs):.0f} to {max(xs):.0f} um, "
              f"y {min(ys):.0f} to {max(ys):.0f} um, gate at ({result['copies'][-1]['at'][0]:.0f}, "
              f"{result['copies'][-1]['at'][1]:.0f}) um", flush=True)
    Path(json_path).write_text(json.dumps(result))
    print(f"gate_picture: {len(gates)} gates, {total} registers from {database_path}", flush=True)


def draw(json_path, png_path):
    import klayout.db as db
    import klayout.lay as lay

    shapes = json.loads(Path(json_path).read_text())
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("gates")
    outline = layout.layer(100, 0)
    macros = layout.layer(101, 0)
    gates = layout.layer(102, 0)
    top.shapes(outline).insert(db.DBox(*shapes["die"]))
    for values in shapes["macros"]:
        top.shapes(macros).insert(db.DBox(*values))
    sources = []
    for number, copy in enumerate(shapes["copies"]):
        layer = layout.layer(number + 1, 0)
        frame = layout.layer(number + 1, 1)
        xs = [point[0] for point in copy["registers"]]
        ys = [point[1] for point in copy["registers"]]
        for x, y in copy["registers"]:
            top.shapes(layer).insert(db.DBox(x - 4, y - 4, x + 4, y + 4))
        top.shapes(frame).insert(db.DPath([db.DPoint(min(xs), min(ys)), db.DPoint(max(xs), min(ys)),
                                           db.DPoint(max(xs), max(ys)), db.DPoint(min(xs), max(ys)),
                                           db.DPoint(min(xs), min(ys))], 2))
        x, y = copy["at"]
        top.shapes(gates).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))
        sources.append((number + 1, PALETTE[number % len(PALETTE)]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add(source, colour, pattern, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    add("101/0", 0xD0D0D0, 0)
    add("100/0", 0x000000, 1, 2)
    for number, colour in sources:
        add(f"{number}/0", colour, 0)
        add(f"{number}/1", colour, 1, 1)
    add("102/0", 0x000000, 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 600)
    print(f"gate_picture: wrote {png_path}", flush=True)


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        print("usage: gate_picture.py dump DATABASE GATE JSON | draw JSON PNG", flush=True)
        sys.exit(2)
