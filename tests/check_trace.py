#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from tic_model import FIELDS, Event, IcacheModel, Violation  # noqa: E402

HEX = re.compile(r"[0-9a-fA-F]+")
UNKNOWN = re.compile(r"[0-9a-fA-FxXzZ]+")


def parse_field(kind, name, width, text, number):
    if width is None:
        if text not in ("F", "S"):
            raise Violation(f"line {number}: CREDIT channel {text!r} is not F or S")
        return text
    if not HEX.fullmatch(text):
        # Response data may be unknown on anything but a hit; the model rejects it on a hit.
        if kind == "FRSP" and name == "data" and UNKNOWN.fullmatch(text):
            return None
        if UNKNOWN.fullmatch(text):
            raise Violation(f"line {number}: {kind} field {name} {text!r} is unknown (x or z)")
        raise Violation(f"line {number}: {kind} field {name} {text!r} is not a hexadecimal number")
    value = int(text, 16)
    if value >> width:
        raise Violation(f"line {number}: {kind} field {name} {text} is wider than {width} bits")
    return value


def parse(lines):
    events = []
    for number, text in enumerate(lines, 1):
        words = text.split()
        if not words or words[0] != "TRACE":
            continue
        if len(words) < 3:
            raise Violation(f"line {number}: TRACE line without a cycle and kind: {text.strip()!r}")
        cycle, kind, values = words[1], words[2], words[3:]
        if not cycle.isdigit():
            raise Violation(f"line {number}: cycle {cycle!r} is not a decimal number")
        if kind not in FIELDS:
            raise Violation(f"line {number}: unknown kind {kind!r}")
        names = FIELDS[kind]
        if len(values) != len(names):
            raise Violation(f"line {number}: {kind} takes {len(names)} fields, found {len(values)}")
        fields = tuple(parse_field(kind, name, width, value, number) for (name, width), value in zip(names, values))
        events.append(Event(int(cycle), kind, fields, number))
    return events


def check(lines, fill_entries=3):
    events = parse(lines)
    credits = any(event.kind == "CREDIT" for event in events)
    model = IcacheModel(fill_entries, credits_traced=credits)
    try:
        model.run(events)
    except Violation as violation:
        if violation.event is not None:
            raise Violation(f"line {violation.event.number} (cycle {violation.event.cycle}): {violation}") from None
        raise
    return model


def main():
    parser = argparse.ArgumentParser(description="Check a Ticking-IC port trace against the reference model.")
    parser.add_argument("trace", nargs="?", default="-", help="trace file, or - for standard input")
    parser.add_argument("--fill-entries", type=int, default=2, choices=(1, 2, 3), help="FILL_ENTRIES of the build")
    arguments = parser.parse_args()
    name = "standard input" if arguments.trace == "-" else arguments.trace
    try:
        if arguments.trace == "-":
            lines = sys.stdin.read().splitlines()
        else:
            lines = Path(arguments.trace).read_text().splitlines()
        model = check(lines, arguments.fill_entries)
    except OSError as error:
        print(f"check_trace: FAIL {name}: {error}", file=sys.stderr)
        return 1
    except Violation as violation:
        print(f"check_trace: FAIL {name}: {violation}", file=sys.stderr)
        return 1
    print(f"check_trace: PASS {name}: {model.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
