import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

TARGET = 54.0           # the specification's start utilization, percent
TOLERANCE = 1.0         # points either way, as the floorplan check
SPACERS = {"CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def main():
    parser = argparse.ArgumentParser(description="Utilization of a partition at the start of placement.")
    parser.add_argument("design", help="floorplan database after macro placement (.odb), or a .def")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a .def")
    args = parser.parse_args()

    try:
        block = layout.load(args.design, args.lef)
    except (layout.CannotRun, KeyError, RuntimeError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

    # Taps count as cells, as in the floorplan's own derivation; fill and decap would not
    area = {"cells": 0, "taps": 0, "macros": 0, "spacers": 0}
    count = dict.fromkeys(area, 0)
    unplaced = []
    for instance in block.getInsts():
        master = instance.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            kind = "macros"
            if not instance.isPlaced():
                unplaced.append(instance.getName())
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        elif master.getType() in SPACERS:
            kind = "spacers"
        else:
            kind = "cells"
        area[kind] += size
        count[kind] += 1

    if unplaced:
        print(f"ERROR {len(unplaced)} macros are not placed yet: {' '.join(unplaced[:4])}")
        sys.exit(2)
    if count["macros"] == 0 or count["cells"] == 0:
        print(f"ERROR {count['macros']} macros and {count['cells']} cells: not a partition's floorplan")
        sys.exit(2)
    if count["spacers"]:
        print(f"ERROR {count['spacers']} fill or decap cells: this is not the start of placement")
        sys.exit(2)

    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        print("ERROR the core area is empty")
        sys.exit(2)
    square = block.getDbUnitsPerMicron() ** 2
    for kind in ("cells", "taps", "macros"):
        print(f"{kind:7s} {count[kind]:6d} {area[kind] / square:10.1f} um2 {100 * area[kind] / core_area:6.2f}%")
    print(f"core    {core.dx() / block.getDbUnitsPerMicron():.2f} x {core.dy() / block.getDbUnitsPerMicron():.2f} um, "
          f"{core_area / square:.1f} um2")

    percent = 100 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    without_taps = 100 * (area["cells"] + area["macros"]) / core_area
    verdict = "PASS" if abs(percent - TARGET) <= TOLERANCE else "FAIL"
    print(f"start utilization {verdict}: {percent:.2f}% with taps, {without_taps:.2f}% without "
          f"(target {TARGET:.0f}% +- {TOLERANCE})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
