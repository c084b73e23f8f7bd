import argparse
import os
import sys
from collections import Counter

import odb

# Fill and decap are placed again after any edit, and taps and end caps belong to the
# floorplan, so none of them is counted.
UNCOUNTED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


# Exit status 1 is the count's own verdict, with a FAIL: line for each problem;
# a count that cannot run (a missing or unreadable database) exits 2.
def cannot_run(text):
    print(f"ERROR: eco_count cannot run: {text}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        cannot_run(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        cannot_run(f"{path} holds no block")
    return db.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in UNCOUNTED:
            continue
        found[inst.getName()] = (master.getName(), *inst.getLocation(), inst.getOrient())
    return found


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append((shape.getTechLayer().getName(), *box(shape), bpin.getPlacementStatus()))
        found[bterm.getName()] = (bterm.getIoType(), tuple(sorted(shapes)))
    return found


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def compare(title, frozen, eco, problems):
    for name in sorted(set(frozen) | set(eco)):
        if frozen.get(name) != eco.get(name):
            problems.append(f"{title} {name}: frozen {frozen.get(name)}, ECO {eco.get(name)}")


def main():
    parser = argparse.ArgumentParser(
        description="Instances that an ECO added, removed or changed against the frozen database, "
                    "and its outline, pins and macros, in openroad -python.")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--limit-percent", type=float, default=3.0)
    parser.add_argument("--names", help="file for the names of the new, removed and changed cells")
    args = parser.parse_args()

    frozen = load(args.frozen)
    eco = load(args.eco)
    problems = []

    # OUTLINE, PINS AND MACROS
    compare("outline", {"die": box(frozen.getDieArea()), "core": box(frozen.getCoreArea())},
            {"die": box(eco.getDieArea()), "core": box(eco.getCoreArea())}, problems)
    compare("pin", pins(frozen), pins(eco), problems)
    compare("macro", macros(frozen), macros(eco), problems)

    # INSTANCES
    before = cells(frozen)
    after = cells(eco)
    if not before or not after:
        cannot_run("a database has no placed cells")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    resized = [name for name in changed if before[name][0] != after[name][0]]
    moved = [name for name in changed if before[name][1:] != after[name][1:]]
    touched = len(added) + len(removed) + len(changed)
    limit = args.limit_percent / 100 * len(before)

    print(f"frozen cells (placed, without fill, taps and macros): {len(before)}")
    print(f"ECO cells: {len(after)}")
    print(f"new: {len(added)}")
    print(f"removed: {len(removed)}")
    print(f"changed: {len(changed)} ({len(resized)} with another master, {len(moved)} moved or turned)")
    print(f"new, removed and changed: {touched}, {100 * touched / len(before):.2f}% "
          f"against a limit of {args.limit_percent}% ({limit:.0f})")
    kinds = Counter(after[name][0].split("_")[0] for name in added)
    print("new by cell: " + ", ".join(f"{cell} {count}" for cell, count in kinds.most_common()))
    kinds = Counter(before[name][0].split("_")[0] for name in removed)
    print("removed by cell: " + ", ".join(f"{cell} {count}" for cell, count in kinds.most_common()))

    if args.names:
        with open(args.names, "w") as out:
            for title, names in (("new", added), ("removed", removed), ("changed", changed)):
                out.writelines(f"{title} {name}\n" for name in names)

    if touched >= limit:
        problems.append(f"{touched} new, removed and changed cells reach {args.limit_percent}% of {len(before)}")
    for problem in problems[:50]:
        print("FAIL: " + problem)
    if problems:
        print(f"eco_count: {len(problems)} problems")
        sys.exit(1)
    print("eco_count: pass")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # noqa: BLE001
        cannot_run(f"{type(error).__name__}: {error}")
