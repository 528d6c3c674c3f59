# Layout picture

import json
import sys
from pathlib import Path

UNITS = [
    ("u_position", "generator"),
    ("u_window", "window"),
    ("g_lane", "luma lanes"),
    ("u_cb_lane", "chroma lanes"),
    ("u_cr_lane", "chroma lanes"),
    ("u_output", "output"),
    ("u_row_writer", "writer"),
    ("u_map", "mode map"),
    ("u_regfile", "control"),
    ("u_endpoint", "control"),
    ("g_luma", "row buffers"),
    ("g_chroma", "row buffers"),
    ("u_mode_map", "row buffers"),
]

COLOURS = {
    "generator": 0xE4572E,
    "window": 0x29335C,
    "luma lanes": 0x17BEBB,
    "chroma lanes": 0x76B041,
    "output": 0xFFC914,
    "writer": 0x9B5DE5,
    "mode map": 0xF15BB5,
    "control": 0x00BBF9,
    "row buffers": 0x2E282A,
    "other": 0xB0B0B0,
}


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def dump(database_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    shapes = {"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
              "cells": [], "macros": [], "blockages": []}
    for inst in block.getInsts():
        box = inst.getBBox()
        entry = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, unit_of(inst.getName())]
        if inst.getMaster().isBlock():
            shapes["macros"].append(entry)
        elif not inst.getMaster().isFiller():
            shapes["cells"].append(entry)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        shapes["blockages"].append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
    Path(json_path).write_text(json.dumps(shapes))
    print(f"layout_picture: {len(shapes['cells'])} cells and {len(shapes['macros'])} macros from {database_path}", flush=True)


def draw(json_path, png_path):
    import klayout.db as db
    import klayout.lay as lay

    shapes = json.loads(Path(json_path).read_text())
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("riverain_ilu")
    layers = {}
    for number, unit in enumerate(COLOURS):
        layers[unit] = layout.layer(number + 1, 0)
    outline = layout.layer(100, 0)
    keepout = layout.layer(101, 0)


    # convert microns to database boxes
    def box(values):
        return db.DBox(*values[:4])

    top.shapes(outline).insert(box(shapes["die"]))
    for values in shapes["blockages"]:
        top.shapes(keepout).insert(box(values))
    for values in shapes["cells"] + shapes["macros"]:
        top.shapes(layers[values[4]]).insert(box(values))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for unit, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(unit) + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern in (("100/0", 0x000000, 1), ("101/0", 0xC00000, 5)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 600)
    print(f"layout_picture: wrote {png_path}", flush=True)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "draw"):
        print("usage: layout_picture.py dump DATABASE JSON | draw JSON PNG", flush=True)
        sys.exit(2)
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[2], sys.argv[3])
