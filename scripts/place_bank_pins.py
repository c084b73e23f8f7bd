import argparse
import re
import sys

import odb

# South-edge order, west to east, frozen with the top's pin order
NARROW = [
    "clk", "rst_n",
    "scan_en", "scan_in", "scan_out",
    "cfg_tag_check", "cfg_data_check",
    "req_valid", "req_tag", "req_set", "req_half", "req_asid",
    "ret_valid", "ret_status", "ret_way",
    "miss_valid", "miss_ready", "miss_addr", "miss_asid", "miss_entry",
    "probe_valid", "probe_op", "probe_tag", "probe_set", "probe_half", "probe_array",
    "probe_done", "probe_status",
    "perr_valid", "perr_set", "perr_way",
    "fill_valid", "fill_entry", "fill_beat", "fill_paddr", "fill_global", "fill_error",
]
LANES = 32
PIN_LENGTH = 0.192


def bus(block, name):
    """Bits of a port or bus in ascending order."""
    single = block.findBTerm(name)
    if single is not None:
        return [single]
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits.append((int(match.group(1)), bterm))
    if not bits:
        sys.exit(f"place_bank_pins: no port {name}")
    return [bterm for _, bterm in sorted(bits, key=lambda item: item[0])]


def south_order(block):
    narrow = [bterm for name in NARROW for bterm in bus(block, name)]
    ret_data = bus(block, "ret_data")
    fill_data = bus(block, "fill_data")
    parity = bus(block, "ret_parity")
    lanes = []
    for lane in range(LANES):
        if lane % 4 == 0:
            lanes.append(parity[lane // 4])
        for bit in range(8 * lane, 8 * lane + 8):
            lanes += [ret_data[bit], fill_data[bit]]
    return narrow, lanes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--narrow-pitch", type=int, default=2, help="in tracks")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(args.layer)
    core = block.getCoreArea()
    die = block.getDieArea()

    narrow, lanes = south_order(block)
    placed = {b.getName() for b in narrow + lanes}
    others = [b.getName() for b in block.getBTerms()
              if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in placed]
    if others:
        sys.exit(f"place_bank_pins: ports without a place: {' '.join(others)}")

    # Narrow ports at a fixed pitch from the west end of the core, lanes spread over the rest
    tracks = [x for x in block.findTrackGrid(layer).getGridX() if core.xMin() <= x <= core.xMax()]
    slots = [tracks[i * args.narrow_pitch] for i in range(len(narrow))]
    first = len(narrow) * args.narrow_pitch + args.narrow_pitch
    spare = len(tracks) - 1 - first
    if spare < 2 * (len(lanes) - 1):
        sys.exit(f"place_bank_pins: {len(lanes)} lane pins do not fit in {spare} tracks")
    slots += [tracks[first + spare * i // (len(lanes) - 1)] for i in range(len(lanes))]

    half_width = layer.getWidth() // 2
    length = block.micronsToDbu(PIN_LENGTH)
    for bterm, x in zip(narrow + lanes, slots):
        for pin in list(bterm.getBPins()):
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, x - half_width, die.yMin(), x + half_width, die.yMin() + length)
        pin.setPlacementStatus("FIRM")

    odb.write_db(db, args.database)
    print(f"place_bank_pins: {len(narrow)} narrow pins from {block.dbuToMicrons(slots[0]):.3f} um, "
          f"{len(lanes)} lane pins from {block.dbuToMicrons(slots[len(narrow)]):.3f} "
          f"to {block.dbuToMicrons(slots[-1]):.3f} um on {args.layer}")


if __name__ == "__main__":
    main()
