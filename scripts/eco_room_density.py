# Bin density of a routed database, fill left out

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402


def main():
    if len(sys.argv) != 2:
        print("usage: eco_room_density.py DATABASE", flush=True)
        return 2
    settings = check_floorplan.read_settings(Path(__file__).resolve().parent.parent / "flow" / "config.mk")
    print(f"eco_room: bin density of {sys.argv[1]} without fill", flush=True)
    _, block = check_floorplan.open_database(Path(sys.argv[1]))
    check_floorplan.check_density(block, settings, skip_fill=True)
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  eco_room_density could not run: {error}", flush=True)
        status = 1
    sys.exit(status)
