#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from top_pin_order import bits, ports_from_rtl  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# M5 TRACKS AND BANK SUPPLY STRAPS
PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.288
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
STRAP_SPACING = 0.096
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]

# Timing of the stand-in in ps: the bank's share of the period in the bank port budgets (section "Split"),
# taken as clock to output and as setup at SS from the mean clock arrival, and scaled for the faster corners.
# The bank covers the hold of its input registers itself.
BANK_SHARE = 347.0
CORNERS = {"slow": 1.0, "typ": 0.7, "fast": 0.5}


def ports_from_partition(path):
    text = path.read_text()
    rows = re.findall(r"^   \* - ``(\w+)``\n     - (in|out)\n     - (\d+)\n", text, re.MULTILINE)
    if not rows:
        sys.exit(f"no port table in {path}")
    return [(name, direction, int(width) - 1, 0, int(width) > 1) for name, direction, width in rows]


def south_edge_order(ports):
    lanes = {"ret_data", "fill_data", "ret_parity"}
    pins = [pin for port in ports if port[0] not in lanes for pin in bits(port)]
    for word in range(8):
        for lane in range(4 * word, 4 * word + 4):
            for bit in range(8 * lane, 8 * lane + 8):
                pins += [f"ret_data[{bit}]", f"fill_data[{bit}]"]
        pins.append(f"ret_parity[{word}]")
    declared = {pin for port in ports for pin in bits(port)}
    if set(pins) != declared or len(pins) != len(declared):
        sys.exit("the bank's lane ports are not ret_data[255:0], fill_data[255:0] and ret_parity[7:0]")
    return pins


def south_edge_shapes(width, pins):
    tracks = int((width - 2.0) / PIN_PITCH)
    step = tracks // len(pins)
    if step < 2:
        sys.exit(f"{len(pins)} pins do not fit the south edge of a bank {width} um wide")
    first = (tracks - step * (len(pins) - 1)) // 2
    shapes = {}
    for index, pin in enumerate(pins):
        centre = PIN_OFFSET + PIN_PITCH * (first + step * index)
        shapes[pin] = (PIN_LAYER, centre - PIN_WIDTH / 2, 0.0, centre + PIN_WIDTH / 2, PIN_DEPTH)
    return shapes


def write_lef(path, width, height, ports, shapes):
    direction = {pin: port[1] for port in ports for pin in bits(port)}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO tic_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]
    for pin, (layer, left, bottom, right, top) in shapes.items():
        usage = "    USE CLOCK ;" if pin == "clk" else "    USE SIGNAL ;"
        lines += [f"  PIN {pin}", f"    DIRECTION {'INPUT' if direction[pin] == 'in' else 'OUTPUT'} ;", usage,
                  "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;",
                  "    END", f"  END {pin}"]
    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", STRAP_WIDTH + STRAP_SPACING)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        bottom = STRAP_OFFSET + shift
        while bottom + STRAP_WIDTH < height - 0.5:
            lines.append(f"        RECT 0.000 {bottom:.3f} {width:.3f} {bottom + STRAP_WIDTH:.3f} ;")
            bottom += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    depth = max(shape[4] for shape in shapes.values())
    pin_layers = {shape[0] for shape in shapes.values()}
    for layer in OBSTRUCTED:
        # Pins stay reachable from the south on their own layers.
        low = depth + 0.1 if layer in pin_layers else 0.0
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 {low:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END tic_bank", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, corner, width, height, ports):
    output_delay = setup = BANK_SHARE * CORNERS[corner]
    hold = 0.0
    lines = [f"library (tic_bank_{corner}) {{",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;', "  capacitive_load_unit (1, ff) ;",
             '  leakage_power_unit : "1nW" ;',
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_lower_threshold_pct_fall : 10 ;",
             "  slew_upper_threshold_pct_rise : 90 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  lu_table_template (load) {", "    variable_1 : total_output_net_capacitance ;",
             '    index_1 ("1, 20") ;', "  }"]
    for port in ports:
        if port[4]:
            high = max(port[2], port[3])
            low = min(port[2], port[3])
            lines += [f"  type (bus_{port[0]}) {{", "    base_type : array ;", "    data_type : bit ;",
                      f"    bit_width : {high - low + 1} ;", f"    bit_from : {high} ;", f"    bit_to : {low} ;",
                      "    downto : true ;", "  }"]
    lines += ["  cell (tic_bank) {", f"    area : {width * height:.3f} ;", "    is_macro_cell : true ;",
              "    dont_touch : true ;", "    dont_use : true ;"]
    for name, direction, _, _, ranged in ports:
        group = f"bus ({name})" if ranged else f"pin ({name})"
        lines.append(f"    {group} {{")
        if ranged:
            lines.append(f"      bus_type : bus_{name} ;")
        if direction == "in":
            lines += ["      direction : input ;", "      capacitance : 1.0 ;"]
            if name == "clk":
                lines.append("      clock : true ;")
            else:
                for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                    lines += ["      timing () {", "        related_pin : \"clk\" ;", f"        timing_type : {kind} ;",
                              f'        rise_constraint (scalar) {{ values ("{value:.1f}") ; }}',
                              f'        fall_constraint (scalar) {{ values ("{value:.1f}") ; }}', "      }"]
        else:
            lines += ["      direction : output ;", "      max_capacitance : 40.0 ;",
                      "      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;"]
            # the share holds at the budgets' load of 6 fF, with 2 ps more for each further fF
            for table in ("cell_rise", "cell_fall"):
                lines.append(f'        {table} (load) {{ values ("{output_delay - 10.0:.1f}, {output_delay + 28.0:.1f}") ; }}')
            for table in ("rise_transition", "fall_transition"):
                lines.append(f'        {table} (load) {{ values ("12.0, 60.0") ; }}')
            lines += ["      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def read_floorplan(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    box = block.getDieArea()
    placed = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            if pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
                shape = pin.getBoxes()[0]
                placed[term.getName()] = (shape.getTechLayer().getName(), shape.xMin() / unit, shape.yMin() / unit,
                                          shape.xMax() / unit, shape.yMax() / unit)
    return (box.xMax() - box.xMin()) / unit, (box.yMax() - box.yMin()) / unit, placed


def main():
    parser = argparse.ArgumentParser(description="Write a stand-in abstract (LEF and Liberty) of tic_bank.")
    parser.add_argument("--partition", type=Path, default=ROOT / "doc/partition.rst")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/tic_bank.sv")
    parser.add_argument("--odb", type=Path, help="the bank's floorplan, for its outline")
    parser.add_argument("--width", type=float, default=92.016)
    parser.add_argument("--height", type=float, default=119.88)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    documented = ports_from_partition(arguments.partition)
    ports, source = documented, "doc/partition.rst"
    if arguments.rtl.exists():
        ports, source = ports_from_rtl(arguments.rtl, "tic_bank"), str(arguments.rtl.resolve().relative_to(ROOT))
        declared = {port[0]: (port[1], len(bits(port))) for port in ports}
        for name, direction, msb, _, _ in documented:
            if declared.get(name) != (direction, msb + 1):
                sys.exit(f"{name}: {declared.get(name)} in the RTL, {(direction, msb + 1)} in the document")

    width, height, placed, outline = arguments.width, arguments.height, {}, "the planned outline"
    if arguments.odb and arguments.odb.exists():
        width, height, placed = read_floorplan(arguments.odb)
        outline = str(arguments.odb)
    pins = south_edge_order(ports)
    shapes = south_edge_shapes(width, pins)
    pin_source = "placed by this script"
    if placed and set(placed) == set(pins):
        shapes, pin_source = {pin: placed[pin] for pin in pins}, f"as placed in {outline}"
        if any(shape[2] > 0.5 for shape in shapes.values()):
            sys.exit(f"signal pins of {outline} are not all on the south edge")

    arguments.output.mkdir(parents=True, exist_ok=True)
    write_lef(arguments.output / "tic_bank.lef", width, height, ports, shapes)
    for corner in CORNERS:
        write_liberty(arguments.output / f"tic_bank_{corner}.lib", corner, width, height, ports)
    (arguments.output / "SOURCE").write_text(
        f"stand-in abstract of tic_bank: ports from {source}, outline {width:.3f} x {height:.3f} um from {outline}, "
        f"pins {pin_source}\n")
    print((arguments.output / "SOURCE").read_text(), end="")


if __name__ == "__main__":
    main()
