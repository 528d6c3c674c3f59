# Hold-buffer share

import sys
from pathlib import Path

import odb

LIMIT_PERCENT = 8.0


def main():
    if len(sys.argv) != 2:
        print("usage: hold_share.py DATABASE", flush=True)
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"FAIL  {path} is missing", flush=True)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # sum standard-cell and hold-buffer areas
    # The resizer names every buffer that repair_timing -hold inserts hold<N>.
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() != "CORE":
            continue
        size = master.getWidth() * master.getHeight() / (dbu * dbu)
        cell_area += size
        if inst.getName().startswith("hold"):
            hold_area += size
            hold_count += 1
    if cell_area == 0.0:
        print(f"FAIL  {path} holds no standard cells", flush=True)
        return 1

    share = 100.0 * hold_area / cell_area
    ok = share < LIMIT_PERCENT
    print(f"{'pass' if ok else 'FAIL'}  {hold_count} hold buffers, {hold_area:.0f} um2, "
          f"{share:.2f}% of {cell_area:.0f} um2 of standard cells (limit {LIMIT_PERCENT:.0f}%)", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  hold_share could not run: {error}", flush=True)
        status = 1
    sys.exit(status)
