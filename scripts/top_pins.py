#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# M5 TRACKS
LAYER = "M5"
PITCH = 0.048
OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.288
CORNER = 3.0            # keep-out at each end of the south edge


def read_order(path):
    pins = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(set(pins)) != len(pins):
        sys.exit(f"{path} names a pin twice")
    return pins


def read_width(path):
    match = re.search(r"^set die_width ([\d.]+)$", path.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"no die_width in {path}")
    return float(match.group(1))


def positions(count, width):
    first = int((CORNER - OFFSET) / PITCH) + 1
    last = int((width - CORNER - OFFSET) / PITCH)
    step = (last - first) // (count - 1)
    if step < 2:
        sys.exit(f"{count} pins do not fit a south edge of {width} um at two tracks or more")
    start = first + (last - first - step * (count - 1)) // 2
    return [OFFSET + PITCH * (start + step * index) for index in range(count)], step * PITCH


def main():
    parser = argparse.ArgumentParser(description="Write place_pin commands for the south edge of tic_icache.")
    parser.add_argument("--order", type=Path, default=ROOT / "flow/tic_icache/pin_order.txt")
    parser.add_argument("--geometry", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    pins = read_order(arguments.order)
    centres, pitch = positions(len(pins), read_width(arguments.geometry))
    lines = [f"place_pin -pin_name {{{pin}}} -layer {LAYER} -location {{{x:.3f} {PIN_DEPTH / 2:.3f}}} "
             f"-pin_size {{{PIN_WIDTH:.3f} {PIN_DEPTH:.3f}}} -force_to_die_boundary"
             for pin, x in zip(pins, centres)]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{len(pins)} pins at {pitch:.3f} um from x = {centres[0]:.3f} to {centres[-1]:.3f}")


if __name__ == "__main__":
    main()
