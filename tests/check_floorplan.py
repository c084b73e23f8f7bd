import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from place_bank_macros import DATA, REVERSE, TAG, VIRTUAL, data_word  # noqa: E402

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
CHAINS = 16
KEEPOUT_X = 1.08
KEEPOUT_Y = 0.54
TOP_LAYER = "M6"
PIN_LAYERS = {"M4", "M5", "M6"}

# South-edge order of the narrow ports, west to east
NARROW = ("clk rst_n scan_en scan_in scan_out cfg_tag_check cfg_data_check "
          "req_valid req_tag req_set req_half req_asid ret_valid ret_status ret_way "
          "miss_valid miss_ready miss_addr miss_asid miss_entry "
          "probe_valid probe_op probe_tag probe_set probe_half probe_array probe_done probe_status "
          "perr_valid perr_set perr_way "
          "fill_valid fill_entry fill_beat fill_paddr fill_global fill_error").split()
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"PASS {name}" if ok else f"FAIL: {name}" + (f": {detail}" if detail else ""))


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


class CannotRun(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return db, db.getChip().getBlock()


def um(block, value):
    return block.dbuToMicrons(value)


def check_settings(config):
    check("routing layers end at M6", config.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}")
    for name in ("DIE_AREA", "CORE_AREA"):
        check(f"{name} is set", bool(config.get(name)))
    halos = (config.get("MACRO_ROWS_HALO_X"), config.get("MACRO_ROWS_HALO_Y"))
    check(f"macro keep-outs of {KEEPOUT_X} and {KEEPOUT_Y} um", halos == (str(KEEPOUT_X), str(KEEPOUT_Y)),
          f"MACRO_ROWS_HALO_X and _Y are {halos[0]} and {halos[1]}")


def check_utilization(block):
    core = block.getCoreArea()
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
    percent = 100.0 * area / (core.dx() * core.dy())
    check(f"utilization at the start of placement {percent:.2f}%",
          abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"target {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")


def check_outline(block, config):
    die = [float(v) for v in config["DIE_AREA"].split()]
    core = [float(v) for v in config["CORE_AREA"].split()]
    box = block.getDieArea()
    check("die is the configured outline",
          [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())] == die)
    box = block.getCoreArea()
    check("core is the configured area",
          [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())] == core)


def check_macros(block):
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    data = sorted((i for i in block.getInsts() if i.getMaster().getName() == DATA),
                  key=lambda i: i.getBBox().xMin())
    tags = sorted((i for i in block.getInsts() if i.getMaster().getName() == TAG),
                  key=lambda i: i.getBBox().xMin())
    check("8 data and 8 tag macros", len(data) == 8 and len(tags) == 8, f"{len(data)} and {len(tags)}")
    if len(data) != 8 or len(tags) != 8:
        return

    # Data row along the north edge, pairs facing, in lane order
    tops = {i.getBBox().yMax() for i in data}
    # Macro rows keep to a grid of eight rows (2.16 um), on which the pins meet the M4 tracks
    check("data macros in one row at the north edge",
          len(tops) == 1 and core.yMax() - max(tops) < 8 * row_height,
          f"tops {sorted(um(block, t) for t in tops)}")
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    origin, _, pitch = grid.getGridPatternY(0)
    off_track = []
    for inst in data + tags:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getName() != "M4":
                        continue
                    centre = inst.getLocation()[1] + (box.yMin() + box.yMax()) // 2
                    if (centre - origin) % pitch:
                        off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("every macro pin on an M4 track", not off_track, f"{len(off_track)} off, first {off_track[:3]}")
    words = [data_word(i) for i in data]
    check("data macros in lane order west to east", words == list(range(8)), f"words {words}")
    for group, name in ((data, "data"), (tags, "tag")):
        orients = [i.getOrient() for i in group]
        check(f"{name} macros in facing pairs (MY, R0)", orients == ["MY", "R0"] * 4, " ".join(orients))

    # Tag row across the middle, virtual tags in the middle
    data_bottom = min(i.getBBox().yMin() for i in data)
    bottoms = {i.getBBox().yMin() for i in tags}
    middle = (core.yMin() + data_bottom) / 2
    tag_centre = min(bottoms) + tags[0].getMaster().getHeight() / 2
    check("tag macros in one row across the middle",
          len(bottoms) == 1 and abs(tag_centre - middle) < 2 * row_height,
          f"row centre {um(block, tag_centre):.2f}, middle {um(block, middle):.2f}")
    kinds = ["v" if re.search(VIRTUAL, i.getName()) else "r" if re.search(REVERSE, i.getName()) else "?"
             for i in tags]
    check("virtual-tag macros between the reverse-tag pairs", "".join(kinds) == "rrvvvvrr", "".join(kinds))

    # Keep-outs
    halo_x = block.micronsToDbu(KEEPOUT_X)
    halo_y = block.micronsToDbu(KEEPOUT_Y)
    intruders = []
    macros = data + tags
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            m = macro.getBBox()
            if (box.xMin() < m.xMax() + halo_x and m.xMin() - halo_x < box.xMax()
                    and box.yMin() < m.yMax() + halo_y and m.yMin() - halo_y < box.yMax()):
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    check("no cell in a macro keep-out", not intruders, "; ".join(intruders[:5]))


def south_order(block):
    order = []
    for name in NARROW:
        bits = [b for b in block.getBTerms() if re.fullmatch(re.escape(name) + r"(\[\d+\])?", b.getName())]
        order += sorted(bits, key=lambda b: int(re.search(r"(\d+)\]$", b.getName()).group(1))
                        if "[" in b.getName() else 0)
    for lane in range(32):
        if lane % 4 == 0:
            order.append(block.findBTerm(f"ret_parity[{lane // 4}]"))
        for bit in range(8 * lane, 8 * lane + 8):
            order += [block.findBTerm(f"ret_data[{bit}]"), block.findBTerm(f"fill_data[{bit}]")]
    return order


def check_pins(block):
    die = block.getDieArea()
    signals = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    wrong_side = []
    layers = set()
    for bterm in signals:
        pins = list(bterm.getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes or any(box.yMin() != die.yMin() for box in boxes):
            wrong_side.append(bterm.getName())
        layers.update(box.getTechLayer().getName() for box in boxes)
    check("every signal pin on the south edge", not wrong_side, " ".join(wrong_side[:10]))
    check("signal pins on M4 to M6", layers <= PIN_LAYERS, " ".join(sorted(layers)))

    order = south_order(block)
    missing = [b for b in signals if b not in order]
    xs = [b.getBBox().xMin() for b in order if b is not None]
    check("south-edge pin order", None not in order and not missing and xs == sorted(xs)
          and len(set(xs)) == len(xs), f"{len(missing)} ports outside the order")

    supply_layers = {box.getTechLayer().getName() for b in supplies for p in b.getBPins() for box in p.getBoxes()}
    check("supply pins on M6", supply_layers == {TOP_LAYER}, " ".join(sorted(supply_layers)))
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    wires.add(layer.getRoutingLevel())
    top = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    check("power grid within M1 to M6", wires and max(wires) <= top, f"levels {sorted(wires)}")


def scan_targets(net, seen):
    """Scan pins, latches and ports that a net reaches through buffers and inverters."""
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    found += [b for b in net.getBTerms() if b.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(iterm)
        elif master.startswith("DLL") and pin == "D":
            found.append(iterm)
        elif PASS_THROUGH.match(master):
            found += scan_targets(inst.getFirstOutput().getNet(), seen)
    return found


def driven_from(iterm, port):
    """True when the pin is driven from the port through buffers and pairs of inverters."""
    net = iterm.getNet()
    inversions = 0
    for _ in range(32):
        if net is None:
            return False
        if any(b.getName() == port for b in net.getBTerms()):
            return inversions % 2 == 0
        source = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if source is None or not PASS_THROUGH.match(source.getInst().getMaster().getName()):
            return False
        inversions += source.getInst().getMaster().getName().startswith("INV")
        net = next(i for i in source.getInst().getITerms() if i.isInputSignal()).getNet()
    return False


def check_chains(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("DFF")]
    check("no flop without scan", not plain, " ".join(plain[:5]))
    lengths = []
    visited = set()
    broken = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        ended = False
        for _ in range(len(flops) + 2):
            targets = scan_targets(net, set())
            if len(targets) != 1:
                broken.append(f"chain {chain} after {length} flops reaches {len(targets)} scan pins")
                break
            target = targets[0]
            if isinstance(target, odb.dbBTerm):
                ended = target.getName() == f"scan_out[{chain}]" and length > 0
                if not ended:
                    broken.append(f"chain {chain} ends at {target.getName()} after {length} flops")
                break
            inst = target.getInst()
            if inst.getMaster().getName().startswith("DLL"):
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getId() in visited:
                broken.append(f"chain {chain} passes {inst.getName()} twice")
                break
            visited.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        if ended:
            lengths.append(length)
    check(f"{CHAINS} chains from scan_in to scan_out", not broken and len(lengths) == CHAINS, "; ".join(broken[:4]))
    check("every scan flop in a chain", len(visited) == len(flops), f"{len(visited)} of {len(flops)}")
    if lengths:
        check(f"chains balanced ({min(lengths)} to {max(lengths)} flops)", max(lengths) - min(lengths) <= 1)
    off = [f.getName() for f in flops if not driven_from(f.findITerm("SE"), "scan_en")]
    check("every scan enable on scan_en", not off, " ".join(off[:5]))


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="database at the start of placement")
    parser.add_argument("placed", help="placed database")
    parser.add_argument("config", help="the flow's config.mk")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        raise CannotRun(f"no configuration {args.config}")
    config = settings(args.config)
    check_settings(config)
    _, start = load(args.floorplan)
    check_utilization(start)
    _, block = load(args.placed)
    if config.get("DIE_AREA") and config.get("CORE_AREA"):
        check_outline(block, config)
    check_macros(block)
    check_pins(block)
    check_chains(block)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# Exit status 1 is the check's own verdict, with a FAIL: line for each miss;
# a check that cannot run (a missing or unreadable input, an exception) exits 2.
def main():
    try:
        status = run()
    except Exception as error:  # noqa: BLE001
        print(f"ERROR: check_floorplan cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(status)


if __name__ == "__main__":
    main()
