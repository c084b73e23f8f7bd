import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

LIMIT = 12.0            # the specification's widest channel, um
BANK = "tic_bank"
COLUMNS = 4
ROWS = 2


def main():
    parser = argparse.ArgumentParser(description="Channel widths between the banks of the top.")
    parser.add_argument("design", help="the top's floorplan database (.odb), or a .def")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a .def, such as the bank's")
    args = parser.parse_args()

    try:
        block = layout.load(args.design, args.lef)
    except (layout.CannotRun, KeyError, RuntimeError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

    def um(value):
        return block.dbuToMicrons(value)

    banks = [i for i in block.getInsts() if i.getMaster().getName() == BANK]
    unplaced = [i.getName() for i in banks if not i.isPlaced()]
    if len(banks) != COLUMNS * ROWS or unplaced:
        print(f"ERROR {len(banks)} instances of {BANK}, {len(unplaced)} of them unplaced; "
              f"expected {COLUMNS * ROWS} placed")
        sys.exit(2)

    # Rows by their lower edge, columns by their west edge
    boxes = sorted((i.getBBox() for i in banks), key=lambda box: (box.yMin(), box.xMin()))
    rows = [sorted(boxes[r * COLUMNS:(r + 1) * COLUMNS], key=lambda box: box.xMin()) for r in range(ROWS)]
    if any(len({box.yMin() for box in row}) != 1 for row in rows) or \
            len({tuple(box.xMin() for box in row) for row in rows}) != 1:
        print("FAIL the banks do not stand in two aligned rows of four")
        sys.exit(1)

    channels = []
    for r, row in enumerate(rows):
        for column in range(COLUMNS - 1):
            channels.append((f"row {r}, columns {column} and {column + 1}",
                             um(row[column + 1].xMin() - row[column].xMax())))
    near, far = rows
    for column in range(COLUMNS):
        channels.append((f"spine, column {column}", um(far[column].yMin() - near[column].yMax())))
    core = block.getCoreArea()
    die = block.getDieArea()

    # The strip is measured from the core edge: the inset below it holds no rows.
    for column in range(COLUMNS):
        channels.append((f"south strip, column {column}", um(near[column].yMin() - core.yMin())))

    failed = 0
    for name, width in channels:
        good = 0 < width <= LIMIT
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name:32s} {width:8.3f} um")
    print(f"note: south strip from the die edge {um(near[0].yMin() - die.yMin()):.3f} um; "
          f"margins west {um(near[0].xMin() - core.xMin()):.3f}, east {um(core.xMax() - near[-1].xMax()):.3f}, "
          f"north {um(core.yMax() - far[0].yMax()):.3f} um (not channels)")
    widest = max(width for _, width in channels)
    verdict = "FAIL" if failed else "PASS"
    print(f"channels {verdict}: {len(channels)} measured, widest {widest:.3f} um (at most {LIMIT:.0f} um)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
