import argparse
import collections
import math
import re
import sys

import odb

DATA = "fakeram7_256x34"
TAG = "fakeram_32x46"
VIRTUAL = r"\bu_tag\b"
REVERSE = r"\bu_reverse\b"


def snap(value, origin, step):
    return origin + (value - origin) // step * step


def pin_grid(block, master, row_height):
    """Step and origin of the y positions that keep the master's M4 pins on M4
    tracks and its edge on a row: fakeram pins are 24 nm squares, and one off
    its track cannot be reached."""
    tech = block.getDataBase().getTech()
    grid = block.findTrackGrid(tech.findLayer("M4"))
    track_origin, _, pitch = grid.getGridPatternY(0)
    centres = set()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "M4" and mterm.getSigType() == "SIGNAL":
                    centres.add(((box.yMin() + box.yMax()) // 2 - track_origin) % pitch)
    if len(centres) != 1:
        sys.exit(f"place_bank_macros: {master.getName()} has M4 pins on {len(centres)} track phases")
    phase = centres.pop()
    step = row_height * pitch // math.gcd(row_height, pitch)
    core = block.getCoreArea()
    for rows in range(step // row_height):
        y = core.yMin() + rows * row_height
        if (y + phase) % pitch == 0:
            return step, y
    sys.exit(f"place_bank_macros: no row puts {master.getName()}'s pins on M4 tracks")


def reached_ports(iterm, depth):
    """Ports that a macro output reaches through at most depth cells."""
    found = set()
    frontier = [iterm]
    seen = set()
    for _ in range(depth):
        following = []
        for source in frontier:
            net = source.getNet()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            found.update(bterm.getName() for bterm in net.getBTerms())
            for sink in net.getITerms():
                inst = sink.getInst()
                if sink.isOutputSignal() or inst.getMaster().isBlock():
                    continue
                following.extend(i for i in inst.getITerms() if i.isOutputSignal())
        frontier = following
    return found


def data_word(macro):
    """Word of ret_data that this data macro returns, found from its read data."""
    words = collections.Counter()
    for bit in range(32):
        for port in reached_ports(macro.findITerm(f"rd_out[{bit}]"), 6):
            match = re.fullmatch(r"ret_data\[(\d+)\]", port)
            if match:
                words[int(match.group(1)) // 32] += 1
    if not words:
        sys.exit(f"place_bank_macros: {macro.getName()} reaches no ret_data bit")
    return words.most_common(1)[0][0]


def way_index(macro):
    numbers = re.findall(r"\[(\d+)\]", macro.getName())
    return int(numbers[-1]) if numbers else 0


def place_pairs(block, macros, y, channel, quarter_width, core):
    """Pairs face each other across their pin channel, each pair centred in its quarter."""
    placed = []
    step_x = block.getRows()[0].getSite().getWidth()
    for pair in range(len(macros) // 2):
        west, east = macros[2 * pair], macros[2 * pair + 1]
        width = west.getMaster().getWidth()
        span = 2 * width + channel
        centre = core.xMin() + (2 * pair + 1) * quarter_width // 2
        x_west = snap(centre - span // 2, core.xMin(), step_x)
        x_east = snap(x_west + width + channel, core.xMin(), step_x)
        west.setOrient("MY")
        west.setLocation(x_west, y)
        east.setOrient("R0")
        east.setLocation(x_east, y)
        for macro in (west, east):
            macro.setPlacementStatus("FIRM")
        placed.append((west.getName(), "MY", x_west, y))
        placed.append((east.getName(), "R0", x_east, y))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--data-channel", type=float, default=4.32)
    parser.add_argument("--tag-channel", type=float, default=6.48)
    parser.add_argument("--virtual", default=VIRTUAL, help="instance path of a virtual-tag macro")
    parser.add_argument("--reverse", default=REVERSE, help="instance path of a reverse-tag macro")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()

    data = [i for i in block.getInsts() if i.getMaster().getName() == DATA]
    tags = [i for i in block.getInsts() if i.getMaster().getName() == TAG]
    virtual = sorted((t for t in tags if re.search(args.virtual, t.getName())), key=way_index)
    reverse = sorted((t for t in tags if re.search(args.reverse, t.getName())), key=way_index)
    if len(data) != 8 or len(virtual) != 4 or len(reverse) != 4:
        sys.exit(f"place_bank_macros: found {len(data)} data, {len(virtual)} virtual-tag "
                 f"and {len(reverse)} reverse-tag macros, expected 8, 4 and 4")

    # DATA ROW
    lanes = {data_word(m): m for m in data}
    if sorted(lanes) != list(range(8)):
        sys.exit(f"place_bank_macros: data macros return words {sorted(lanes)}")
    data = [lanes[word] for word in range(8)]
    data_height = data[0].getMaster().getHeight()
    step, origin = pin_grid(block, data[0].getMaster(), row_height)
    y_data = snap(core.yMax() - data_height, origin, step)
    quarter = core.dx() // 4
    placed = place_pairs(block, data, y_data, block.micronsToDbu(args.data_channel), quarter, core)

    # TAG ROW
    # Virtual-tag pairs in the middle quarters, under the centre of the data row
    row = reverse[:2] + virtual + reverse[2:]
    tag_height = row[0].getMaster().getHeight()
    step, origin = pin_grid(block, row[0].getMaster(), row_height)
    y_tag = snap((core.yMin() + y_data - tag_height) // 2, origin, step)
    placed += place_pairs(block, row, y_tag, block.micronsToDbu(args.tag_channel), quarter, core)

    odb.write_db(db, args.database)
    for name, orient, x, y in placed:
        print(f"place_bank_macros: {name} {orient} at "
              f"{block.dbuToMicrons(x):.3f} {block.dbuToMicrons(y):.3f}")


if __name__ == "__main__":
    main()
