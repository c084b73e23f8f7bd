#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the MANIFEST of a hand-off folder: each file, its size and sha256.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+", help="every file that the folder must hold")
    args = parser.parse_args()

    present = {path.name for path in args.folder.iterdir() if path.name != "MANIFEST"}
    missing = [name for name in args.files if name not in present]
    empty = [name for name in args.files if name in present and (args.folder / name).stat().st_size == 0]
    extra = sorted(present - set(args.files))
    if missing or empty or extra:
        for label, names in (("missing", missing), ("empty", empty), ("not expected", extra)):
            if names:
                print(f"FAIL: {args.folder}: {label}: {' '.join(names)}")
        return 1

    lines = []
    for name in sorted(args.files):
        path = args.folder / name
        lines.append(f"{name} {path.stat().st_size} {digest(path)}")
    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"wrote {args.folder / 'MANIFEST'}: {len(lines)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
