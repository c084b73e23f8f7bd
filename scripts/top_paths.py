#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

REPEATERS = ("BUF", "INV", "HB")


def summarise(path):
    points = path["source_path"]
    if not points:
        sys.exit(f"a path to {path['endpoint']} without points")
    start = 0
    while start + 1 < len(points) and points[start + 1]["instance"] == points[0]["instance"]:
        start += 1
    figures = {"launch": points[start]["arrival"], "logic": 0.0, "gates": 0, "repeat": 0.0, "repeaters": 0,
               "wires": 0.0}
    for before, after in zip(points[start:], points[start + 1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] and before["instance"] == after["instance"]:
            if after["cell"].startswith(REPEATERS):
                figures["repeat"] += step
                figures["repeaters"] += 1
            else:
                figures["logic"] += step
                figures["gates"] += 1
        else:
            figures["wires"] += step
    figures["setup"] = path["margin"]
    return figures


def unit(pin):
    name = pin.split("/")[0]
    if name.startswith("g_bank") and ".u_lockup" in name:
        return "g_bank[*].g_chain[*].u_lockup"
    if name.startswith("g_bank"):
        return "g_bank[*].u_bank"
    if name.startswith("g_column"):
        return "g_column[*]." + name.split(".", 1)[1]
    return name if "/" in pin else "port"


def by_units(paths):
    groups = {}
    for path in paths:
        if path["slack"] >= 0:
            continue
        key = (unit(path["startpoint"]), unit(path["endpoint"]))
        count, worst = groups.get(key, (0, 0.0))
        groups[key] = (count + 1, min(worst, path["slack"]))
    return sorted(groups.items(), key=lambda item: item[1][1])


def main():
    parser = argparse.ArgumentParser(description="Say where the delay of the worst paths goes.")
    parser.add_argument("report", type=Path, help="report_checks -format json")
    parser.add_argument("--endpoints", type=Path, help="the same for many endpoints, to group by unit")
    arguments = parser.parse_args()
    paths = sorted(json.loads(arguments.report.read_text())["checks"], key=lambda path: path["slack"])[:10]
    if not paths:
        sys.exit(f"no paths in {arguments.report}")
    if arguments.endpoints:
        print("failing endpoints by start and end unit")
        print(f"{'count':>6} {'worst':>7}  start unit -> end unit")
        for (start, end), (count, worst) in by_units(json.loads(arguments.endpoints.read_text())["checks"]):
            print(f"{count:6d} {worst * 1e12:7.1f}  {start} -> {end}")
        print()
    print("times in ps: launch at the start pin, gates and repeaters with their count, wires, setup or port budget")
    print(f"{'slack':>7} {'launch':>6} {'gates':>10} {'repeaters':>10} {'wires':>6} {'setup':>6}  start -> end")
    for path in paths:
        f = {key: value * 1e12 if isinstance(value, float) else value for key, value in summarise(path).items()}
        print(f"{path['slack'] * 1e12:7.1f} {f['launch']:6.1f} {f['logic']:6.1f} ({f['gates']:2d}) "
              f"{f['repeat']:6.1f} ({f['repeaters']:2d}) {f['wires']:6.1f} {f['setup']:6.1f}  "
              f"{path['startpoint']} -> {path['endpoint']}")


if __name__ == "__main__":
    main()
