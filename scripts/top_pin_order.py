#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# NARROW GROUPS, WEST TO EAST
# Ports of one group keep the order of the port table.
NARROW_GROUPS = [
    ["clk", "rst_n"],
    ["scan_en", "scan_in", "scan_out"],
    ["fetch_req_"],
    ["fetch_rsp_valid", "fetch_rsp_status"],
    ["miss_req_"],
    ["fill_"],
    ["snoop_"],
    ["snoop_ack_"],
]
LANE_PORTS = ["fetch_rsp_data", "fill_data"]
LANES = 32


def ports_from_doc(path):
    text = path.read_text()
    rows = re.findall(r"^   \* - ``(\w+)``\n     - (in|out)\n     - (\d+)\n", text, re.MULTILINE)
    if not rows:
        sys.exit(f"no port table in {path}")
    return [(name, direction, int(width) - 1, 0, int(width) > 1) for name, direction, width in rows]


def package_constants(path=ROOT / "rtl/tic_pkg.sv"):
    if not path.exists():
        return {}
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", path.read_text())}


def bound(text, path):
    for name, value in package_constants().items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[0-9+\-* ()]+", text):
        sys.exit(f"can't evaluate the range bound '{text}' in {path}")
    return int(eval(text))


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    return -1


def ports_from_rtl(path, name="tic_icache"):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    header = re.search(r"\bmodule\s+" + name + r"\b(\s*import\s+[\w:*]+\s*;)*\s*", text)
    if not header:
        sys.exit(f"no module {name} in {path}")
    start = header.end()
    if text.startswith("#", start):
        start = balanced(text, text.index("(", start)) + 1
        start += len(text[start:]) - len(text[start:].lstrip())
    end = balanced(text, start) if text.startswith("(", start) else -1
    if end < 0:
        sys.exit(f"no ANSI port list of {name} in {path}")
    body = text[start + 1:end]
    ports = []
    direction, msb, lsb, ranged = None, 0, 0, False
    for item in body.split(","):
        item = " ".join(item.split())
        match = re.fullmatch(
            r"(?:(input|output)\s+)?(?:(?:wire|logic|reg|var)\s+)*(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", item)
        if not match:
            sys.exit(f"can't read the port declaration '{item}' in {path}")
        if match.group(1):
            direction = "in" if match.group(1) == "input" else "out"
            msb, lsb, ranged = 0, 0, False
        if match.group(2):
            msb, lsb, ranged = bound(match.group(2), path), bound(match.group(3), path), True
        if direction is None:
            sys.exit(f"port '{item}' has no direction in {path}")
        ports.append((match.group(4), direction, msb, lsb, ranged))
    return ports


def bits(port):
    name, _, msb, lsb, ranged = port
    if not ranged:
        return [name]
    low, high = sorted((msb, lsb))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def in_group(name, prefix):
    if name in LANE_PORTS:
        return False
    if prefix == "snoop_" and name.startswith("snoop_ack_"):
        return False
    return name.startswith(prefix) if prefix.endswith("_") else name == prefix


def order(ports):
    by_name = {port[0]: port for port in ports}
    placed = []
    for group in NARROW_GROUPS:
        for prefix in group:
            names = [port[0] for port in ports if in_group(port[0], prefix) and port[0] not in placed]
            if not names:
                sys.exit(f"no port for {prefix}")
            placed.extend(names)
    left = [port[0] for port in ports if port[0] not in placed and port[0] not in LANE_PORTS]
    if left:
        sys.exit(f"ports outside the frozen order: {' '.join(left)}")

    pins = [pin for name in placed for pin in bits(by_name[name])]
    for name in LANE_PORTS:
        if name not in by_name or len(bits(by_name[name])) != 8 * LANES:
            sys.exit(f"{name} must have {8 * LANES} bits")
    for lane in range(LANES):
        for bit in range(8 * lane, 8 * lane + 8):
            pins.extend(f"{name}[{bit}]" for name in LANE_PORTS)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write the south-edge pin order of tic_icache.")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc/interface.rst")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/tic_icache.sv")
    parser.add_argument("--output", type=Path, default=ROOT / "flow/tic_icache/pin_order.txt")
    arguments = parser.parse_args()

    documented = ports_from_doc(arguments.doc)
    sources = [arguments.doc]
    ports = documented
    if arguments.rtl.exists():
        ports = ports_from_rtl(arguments.rtl)
        sources.append(arguments.rtl)
        declared = {port[0]: (port[1], len(bits(port))) for port in ports}
        for name, direction, msb, _, _ in documented:
            if declared.get(name) != (direction, msb + 1):
                sys.exit(f"{name}: {declared.get(name)} in the RTL, {(direction, msb + 1)} in the document")
        extra = sorted(set(declared) - {port[0] for port in documented})
        if extra:
            sys.exit(f"ports in the RTL and not in the document: {' '.join(extra)}")

    pins = order(ports)
    names = " and ".join(str(path.resolve().relative_to(ROOT)) for path in sources)
    header = [f"# Generated by scripts/top_pin_order.py from {names}; do not edit.",
              "# South edge of tic_icache, west to east."]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(header + pins) + "\n")
    print(f"{len(pins)} pins in {arguments.output.resolve().relative_to(ROOT)}")


if __name__ == "__main__":
    main()
