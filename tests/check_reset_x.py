import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x_tb.sv"
DESIGN = ROOT / "designs" / "tic_icache.json"
SIMULATION_SECONDS = 600
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Limits of Icarus that cost only speed
HARMLESS = re.compile(r"sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)")


class CannotRun(Exception):
    pass


def rtl_sources(work, folder, edit):
    files = [folder / Path(name).name for name in json.loads(DESIGN.read_text())["files"]]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        raise CannotRun(f"missing sources: {' '.join(missing)}")
    if edit is None:
        return files

    # Bad input: a run-time copy of the RTL with the edit applied to one file
    target, script = folder / Path(edit[0]).name, Path(edit[1])
    if target not in files or not script.exists():
        raise CannotRun(f"cannot edit {edit[0]} with {edit[1]}")
    copy = work / "rtl_edited"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for source in files:
        shutil.copy(source, copy / source.name)
    edited = copy / target.name
    subprocess.run(["sed", "-i", "-f", str(script), str(edited)], check=True)
    if edited.read_text() == target.read_text():
        raise CannotRun(f"{script} changed nothing in {target.name}")
    print(f"edit: {script.name} on a copy of {target.name}")
    return [copy / source.name for source in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of tic_icache through reset.")
    parser.add_argument("--netlist", action="append", default=[], type=Path,
                        help="run on netlists (the top's, then the bank's) instead of the RTL")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL, such as a patched copy")
    parser.add_argument("--edit", nargs=2, metavar=("FILE", "SED"),
                        help="apply a sed script to a run-time copy of one RTL file")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset_x")
    args = parser.parse_args()

    started = time.time()
    if "FLOW_HOME" not in os.environ:
        print("ERROR FLOW_HOME is not set")
        sys.exit(2)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        if args.netlist:
            models = netlist.kit_models(kit, args.work / "models")
            sources = [path.resolve() for path in args.netlist]
            missing = [str(path) for path in sources if not path.exists()]
            if missing:
                raise CannotRun(f"missing netlists: {' '.join(missing)}")
        else:
            # The RTL instantiates the clock gate and the lock-up latch only
            models = netlist.kit_models(kit, args.work / "models", cell_files=(SEQUENTIAL,))
            sources = rtl_sources(args.work, args.rtl.resolve(), args.edit)

        binary = args.work / "reset_x.vvp"
        command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(binary), str(BENCH)] + \
                  [str(path) for path in sources + models]
        compiled = subprocess.run(command, capture_output=True, text=True)
        (args.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                      if ("error" in line.lower() or "sorry" in line.lower()) and not HARMLESS.search(line)]
            raise CannotRun("iverilog failed: " + " | ".join(errors[:4]))
        try:
            run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                 timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation ran past {SIMULATION_SECONDS} s")
        (args.work / "simulation.log").write_text(run.stdout + run.stderr)
    except (CannotRun, netlist.NetlistError, OSError, subprocess.CalledProcessError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

    lines = [line for line in run.stdout.splitlines() if line.startswith("RESET_X")]
    for line in lines:
        print(line)
    verdict = lines[-1].split()[-1] if lines else ""
    incomplete = any(" ERROR " in line or "no snoop credit" in line for line in lines)
    seconds = time.time() - started
    if verdict == "FAIL":
        print(f"reset X FAIL: a control output is unknown after reset ({seconds:.0f} s)")
        sys.exit(1)
    if verdict != "PASS" or incomplete:
        print(f"ERROR the simulation did not run its traffic to the end ({seconds:.0f} s)")
        sys.exit(2)
    print(f"reset X PASS ({seconds:.0f} s)")
    sys.exit(0)


if __name__ == "__main__":
    main()
