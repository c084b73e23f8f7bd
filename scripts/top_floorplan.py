#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# PLAN
# In the strip floorplan the strip carries the fill broadcast and the probes to every column (about 460 nets
# across each cut) over 9,000 cells. At 44 rows (11.88 um) global routing did not converge in 30 rounds,
# twice, so it takes 63 rows (17.01 um), over the 12 um channel limit, which make check-channels reports.
# The north floorplan moves the fill broadcast to the north margin, and the strip keeps 44 rows.
STRIPS = {"strip": 63, "north": 44}     # rows of the south strip, port flops and west-end logic
SPINE = 44              # rows between the bank rows
CHANNEL = 8.0           # least width between columns
MARGIN = 6.0            # least space west and north of the banks
EAST_MARGIN = 1.0       # least space east of the banks, which holds no logic
ASPECT = 1.5            # die width over depth
CORE_INSET = 1.08       # four rows between die and core edges
ROW = 0.27
SITE = 0.054
COLUMNS = 4
PITCHES = {"M1": 0.036, "M3": 0.036, "M5": 0.048, "M7": 0.064}   # vertical layers, tracks from the die origin


def outline(lef):
    text = lef.read_text()
    match = re.search(r"MACRO\s+tic_bank\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.DOTALL)
    if not match:
        sys.exit(f"no SIZE of tic_bank in {lef}")
    layers = set()
    for pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.DOTALL | re.MULTILINE):
        if not re.search(r"USE\s+(POWER|GROUND)", pin[1]):
            layers.update(re.findall(r"LAYER\s+(\w+)", pin[1]))
    if not layers or not layers <= set(PITCHES):
        sys.exit(f"signal pins of tic_bank on {sorted(layers)}, not on vertical layers only")
    return float(match.group(1)), float(match.group(2)), layers


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def common_grid(pitches):
    nanometres = [round(pitch * 1000) for pitch in pitches]
    return math.lcm(*nanometres) / 1000


def derive(width, height, layers, strip):
    # Bank origins sit on sites and on the tracks of their pin layers, so mirrored pins stay on track.
    grid = common_grid([SITE] + [PITCHES[layer] for layer in layers])
    pitch = math.ceil((width + CHANNEL) / grid - 1e-9) * grid
    inner = (strip + SPINE) * ROW + 2 * height
    unit = 2 * ROW          # keeps the core depth in rows and 1.5 times the die depth in sites
    depth = math.ceil((inner + MARGIN + 2 * CORE_INSET) / unit - 1e-9) * unit
    row_width = (COLUMNS - 1) * pitch + width
    # The west margin holds the clock trunk and column 0's miss registers; the east margin takes the rest.
    first = math.ceil((CORE_INSET + MARGIN) / grid - 1e-9) * grid
    while ASPECT * depth - CORE_INSET - first - row_width < EAST_MARGIN:
        depth += unit
    die = (snap(ASPECT * depth, SITE), snap(depth, ROW))
    core = (CORE_INSET, CORE_INSET, snap(die[0] - CORE_INSET, SITE), snap(die[1] - CORE_INSET, ROW))
    columns = [round(first + column * pitch, 4) for column in range(COLUMNS)]
    west = first - core[0]
    # The south strip is a channel and keeps its least depth; the north margin takes what the aspect ratio
    # leaves.
    near = round(core[1] + strip * ROW, 4)
    far = round(near + height + SPINE * ROW, 4)
    return {
        "die": die, "core": core, "bank": (width, height), "columns": columns, "rows": (near, far),
        "west": west, "east": core[2] - columns[-1] - width, "channel": pitch - width, "grid": grid,
        "strip_rows": strip,
        "north": core[3] - far - height, "strip": (core[0], core[1], core[2], near),
        "spine": (core[0], near + height, core[2], far),
    }


def write_make(path, geometry):
    die, core = geometry["die"], geometry["core"]
    path.write_text(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
                    f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")


def write_tcl(path, geometry):
    lines = [f"set die_width {geometry['die'][0]:.3f}",
             f"set die_height {geometry['die'][1]:.3f}",
             f"set bank_width {geometry['bank'][0]:.3f}",
             f"set bank_height {geometry['bank'][1]:.3f}",
             f"set column_x {{{' '.join(f'{x:.3f}' for x in geometry['columns'])}}}",
             f"set row_y {{{' '.join(f'{y:.3f}' for y in geometry['rows'])}}}",
             f"set channel {geometry['channel']:.3f}",
             f"set strip_box {{{' '.join(f'{v:.3f}' for v in geometry['strip'])}}}",
             f"set spine_box {{{' '.join(f'{v:.3f}' for v in geometry['spine'])}}}"]
    path.write_text("\n".join(lines) + "\n")


def summary(geometry):
    die, core, bank = geometry["die"], geometry["core"], geometry["bank"]
    rows = [("bank outline", f"{bank[0]:.3f} x {bank[1]:.3f}"),
            ("die", f"{die[0]:.3f} x {die[1]:.3f}"),
            ("core", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"),
            ("strip and spine depth", f"{geometry['strip_rows'] * ROW:.3f} {SPINE * ROW:.3f}"),
            ("channels", f"{geometry['channel']:.3f}"),
            ("west and east margins", f"{geometry['west']:.3f} {geometry['east']:.3f}"),
            ("origin grid", f"{geometry['grid']:.3f}"),
            ("north margin", f"{geometry['north']:.3f}"),
            ("column origins x", " ".join(f"{x:.3f}" for x in geometry["columns"])),
            ("near and far row origins y", " ".join(f"{y:.3f}" for y in geometry["rows"]))]
    return "\n".join(f"{name:28s} {value}" for name, value in rows)


def main():
    parser = argparse.ArgumentParser(description="Derive the die, core and bank sites of tic_icache.")
    parser.add_argument("--lef", type=Path, required=True, help="abstract of tic_bank")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--floorplan", choices=sorted(STRIPS), default="strip")
    arguments = parser.parse_args()

    strip = STRIPS[arguments.floorplan]
    geometry = derive(*outline(arguments.lef), strip)
    # The north floorplan changes only the bands between and beside the rows, so it keeps the outline, the
    # core and the columns of the strip floorplan.
    reference = derive(*outline(arguments.lef), STRIPS["strip"])
    if any(geometry[key] != reference[key] for key in ("die", "core", "columns")):
        sys.exit(f"the {arguments.floorplan} floorplan's outline {geometry['die']} or columns differ from the strip "
                 f"floorplan's {reference['die']}")
    if geometry["channel"] > 12.0 or SPINE * ROW > 12.0:
        sys.exit("a channel is wider than 12 um")
    if arguments.floorplan == "north" and geometry["north"] > 12.0:
        sys.exit(f"the north margin is {geometry['north']:.2f} um, wider than 12 um")
    if strip * ROW > 12.0:
        print(f"the south strip is {strip * ROW:.2f} um, wider than 12 um", file=sys.stderr)
    arguments.output.mkdir(parents=True, exist_ok=True)
    write_make(arguments.output / "geometry.mk", geometry)
    write_tcl(arguments.output / "geometry.tcl", geometry)
    (arguments.output / "geometry.txt").write_text(summary(geometry) + "\n")
    print(summary(geometry))


if __name__ == "__main__":
    main()
