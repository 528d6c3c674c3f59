# Broken frozen layout copy

import sys

import odb


def move_macro(block):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not macros:
        raise RuntimeError("the block holds no macro")
    macro = macros[0]
    x, y = macro.getOrigin()
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setOrigin(x + 10 * block.getDbUnitsPerMicron(), y)
    macro.setPlacementStatus(status)
    print(f"break_layout: {macro.getName()} moved 10 um east", flush=True)


def cut_strap(block):
    for net in block.getNets():
        if net.getSigType() != "POWER":
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getWireShapeType() == "STRIPE":
                    print(f"break_layout: {net.getName()} strap on {box.getTechLayer().getName()} at "
                          f"({box.xMin()} {box.yMin()}) removed", flush=True)
                    odb.dbSBox.destroy(box)
                    return
    raise RuntimeError("no power strap found")


def main():
    faults = {"macro": move_macro, "strap": cut_strap}
    if len(sys.argv) != 4 or sys.argv[3] not in faults:
        print("usage: break_layout.py DATABASE COPY macro|strap", flush=True)
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])

    # apply the fault and save the copy
    faults[sys.argv[3]](database.getChip().getBlock())
    odb.write_db(database, sys.argv[2])
    print(f"break_layout: wrote {sys.argv[2]}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
