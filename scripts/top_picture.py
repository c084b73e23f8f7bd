#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from pathlib import Path

import odb

# COLOURS BY UNIT
UNITS = [
    (r"^u_return_reduce/", (200, 40, 40)),
    (r"^g_bank\[\d\]\.g_chain", (230, 140, 0)),
    (r"^g_column\[\d\]\.", (40, 90, 200)),
    (r"^u_(response|fill_port|request_steer)/", (30, 150, 60)),
    (r"^u_", (140, 60, 170)),
]
BANK_UNITS = [
    (r"^u_state/", (200, 40, 40)),
    (r"^u_fill_buffer/", (40, 90, 200)),
    (r"^u_fill_write/", (30, 150, 60)),
    (r"^u_lookup/", (230, 140, 0)),
    (r"^u_(probe|miss|fill_match)/", (140, 60, 170)),
]
BANK = (200, 200, 200)
OTHER = (70, 70, 70)
BACKGROUND = (255, 255, 255)


def colour(name, master, units):
    if master.isBlock():
        return BANK
    for pattern, rgb in units:
        if re.search(pattern, name):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed level as a small PNG.")
    parser.add_argument("odb", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--level", choices=("tic_icache", "tic_bank"), default="tic_icache")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = arguments.width / die.dx()
    width, height = arguments.width, int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, rgb, outline=False):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left, int((box.xMax() - die.xMin()) * scale) - 1)
        top = height - 1 - int((box.yMax() - die.yMin()) * scale)
        bottom = height - 1 - int((box.yMin() - die.yMin()) * scale)
        for y in range(max(top, 0), min(bottom, height - 1) + 1):
            for x in range(max(left, 0), min(right, width - 1) + 1):
                if outline and left < x < right and top < y < bottom:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    units = UNITS if arguments.level == "tic_icache" else BANK_UNITS
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), BANK)
            fill(inst.getBBox(), (90, 90, 90), outline=True)
        elif not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
            fill(inst.getBBox(), colour(inst.getName().replace("\\", ""), master, units))
            cells += 1
    fill(die, (0, 0, 0), outline=True)
    write_png(arguments.png, width, height, pixels)
    print(f"{cells} cells drawn in {arguments.png} ({width} x {height})")


if __name__ == "__main__":
    main()
