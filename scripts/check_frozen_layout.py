# Frozen macros and power grid

import sys
from collections import Counter
from pathlib import Path

import odb

failures = []


def report(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message, flush=True)
    if not ok:
        failures.append(message)


def open_block(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no design")
    return database, block


def macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        x, y = inst.getOrigin()
        found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


def describe(macro, dbu):
    if macro is None:
        return "missing"
    master, x, y, orient, status = macro
    return f"{master} at ({x / dbu:.2f}, {y / dbu:.2f}) um {orient} {status}"


def shape(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        what = f"via {via.getName()}"
    else:
        what = f"{box.getTechLayer().getName()} {box.getWireShapeType()} {box.getDirection()}"
    return f"{what} ({box.xMin()} {box.yMin()}) ({box.xMax()} {box.yMax()})"


def supply_shapes(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes[f"{swire.getWireType()} {shape(box)}"] += 1
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry():
                layer = box.getTechLayer()
                shapes[f"wire {layer.getName() if layer else 'via'} ({box.xMin()} {box.yMin()}) ({box.xMax()} {box.yMax()})"] += 1
        nets[net.getName()] = shapes
    return nets


def compare_macros(base, final):
    was = macros(base)
    now = macros(final)
    report(len(was) > 0, f"base holds {len(was)} macros")
    changed = [name for name in sorted(was.keys() | now.keys()) if was.get(name) != now.get(name)]
    dbu = final.getDbUnitsPerMicron()
    for name in changed[:5]:
        print(f"      {name}: was {describe(was.get(name), dbu)}, is {describe(now.get(name), dbu)}", flush=True)
    report(not changed, f"{len(now)} macros, {len(changed)} differ in cell, origin, orientation or status")


def compare_grid(base, final):
    was = supply_shapes(base)
    now = supply_shapes(final)
    report(sorted(was) == sorted(now) and len(was) > 0, f"supply nets {sorted(now)} (base {sorted(was)})")
    for name in sorted(was.keys() & now.keys()):
        gone = was[name] - now[name]
        new = now[name] - was[name]
        for text in list(gone)[:3]:
            print(f"      {name} lost {text}", flush=True)
        for text in list(new)[:3]:
            print(f"      {name} gained {text}", flush=True)
        report(sum(was[name].values()) > 0 and not gone and not new,
               f"{name}: {sum(now[name].values())} shapes, {sum(gone.values())} gone and {sum(new.values())} new")


def main():
    if len(sys.argv) != 3:
        print("usage: check_frozen_layout.py BASE_DATABASE ECO_DATABASE", flush=True)
        return 2
    base_path, final_path = Path(sys.argv[1]), Path(sys.argv[2])
    print(f"check_frozen_layout: {final_path} against {base_path}", flush=True)
    _, base = open_block(base_path)
    _, final = open_block(final_path)

    # compare macros and supply shapes
    compare_macros(base, final)
    compare_grid(base, final)

    print(f"check_frozen_layout: {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check_frozen_layout could not run: {error}", flush=True)
        status = 1
    sys.exit(status)
