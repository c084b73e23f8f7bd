import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 32.0            # the specification's largest SLVT share, percent of cells
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Not counted: taps, fill and decap, which carry no logic, and macros
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram\w+|tic_bank)$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}


class CannotRun(Exception):
    pass


def masters_of_databases(paths):
    import odb

    designs = {}
    for path in paths:
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        if db.getChip() is None:
            raise CannotRun(f"{path} holds no design")
        block = db.getChip().getBlock()
        counts = Counter()
        for instance in block.getInsts():
            master = instance.getMaster()
            if master.isBlock():
                counts[f"block {master.getName()}"] += 1
            elif master.getType() in PHYSICAL_TYPES:
                counts["physical"] += 1
            else:
                counts[master.getName()] += 1
        designs[block.getName()] = counts
    return flatten(designs)


def flatten(designs):
    """Counts of the top design, with every block that is itself given counted cell by cell."""
    used = {name[6:] for counts in designs.values() for name in counts if name.startswith("block ")}
    tops = [name for name in designs if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"top design is not clear: {', '.join(tops)}")
    total = Counter()

    def add(name, copies):
        for master, count in designs[name].items():
            if master.startswith("block ") and master[6:] in designs:
                add(master[6:], copies * count)
            elif master.startswith("block "):
                total["macro"] += copies * count
            elif PHYSICAL.match(master):
                total["physical"] += copies * count
            else:
                total[master] += copies * count

    add(tops[0], 1)
    return total


def masters_of_netlist(paths):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import netlist

    modules = netlist.read(paths)
    designs = {}
    for name, module in modules.items():
        designs[name] = Counter(f"block {i.master}" if i.master in modules or MACRO.match(i.master)
                                else i.master for i in module.instances)
    return flatten(designs)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells.")
    parser.add_argument("design", nargs="+", type=Path,
                        help="databases or Verilog netlists; a block that is given too is counted in each place")
    args = parser.parse_args()

    try:
        for path in args.design:
            if not path.exists():
                raise CannotRun(f"{path} does not exist")
        if all(path.suffix == ".odb" for path in args.design):
            counts = masters_of_databases(args.design)
        else:
            counts = masters_of_netlist(args.design)
    except Exception as error:
        print(f"ERROR {error}")
        sys.exit(2)

    flavours = Counter()
    unknown = []
    for master, count in counts.items():
        if master in ("macro", "physical"):
            continue
        match = FLAVOUR.search(master)
        if match is None:
            unknown.append(master)
        else:
            flavours[match.group(1)] += count
    if unknown:
        print(f"ERROR cells of no known threshold flavour: {', '.join(sorted(unknown)[:8])}")
        sys.exit(2)
    cells = sum(flavours.values())
    if cells == 0:
        print("ERROR no standard cells found")
        sys.exit(2)

    share = 100.0 * flavours["SL"] / cells
    print(f"standard cells {cells}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"not counted: {counts['physical']} taps, fill and decap cells, {counts['macro']} macros")
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"SLVT share {verdict}: {share:.1f}% (at most {LIMIT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
