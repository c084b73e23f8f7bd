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
BANKS = 8

# Bank ports that the bench checks, with their widths
BANK_PORTS = (("ret_valid", 1), ("ret_status", 3), ("ret_way", 2), ("ret_parity", 8), ("ret_data", 256),
              ("miss_valid", 1), ("miss_entry", 2), ("probe_done", 1), ("probe_status", 2),
              ("rst_n", 1), ("req_valid", 1), ("fill_valid", 1), ("fill_entry", 2), ("fill_beat", 1),
              ("probe_valid", 1), ("probe_op", 3), ("perr_valid", 1), ("perr_set", 5), ("perr_way", 2),
              ("miss_ready", 1), ("cfg_tag_check", 1), ("cfg_data_check", 1))

# Limits of Icarus that cost only speed
HARMLESS = re.compile(r"sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)")


class CannotRun(Exception):
    pass


def modules(paths):
    found = set()
    for path in paths:
        found.update(re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", path.read_text(), flags=re.MULTILINE))
    return found


def rtl_sources(folder, dropped):
    files = [folder / Path(name).name for name in json.loads(DESIGN.read_text())["files"]]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        raise CannotRun(f"missing sources: {' '.join(missing)}")
    return [f for f in files if not modules([f]) & dropped]


def edited(sources, work, target, script):
    """Bad input: the sources with a sed script applied to a run-time copy of one of them."""
    script = Path(script)
    matches = [s for s in sources if s == Path(target).resolve()] or \
              [s for s in sources if s.name == Path(target).name]
    if len(matches) != 1 or not script.exists():
        raise CannotRun(f"cannot edit {target} with {script}")
    original = matches[0]
    copy = work / "edited" / original.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(original, copy)
    subprocess.run(["sed", "-i", "-f", str(script), str(copy)], check=True)
    if copy.read_text() == original.read_text():
        raise CannotRun(f"{script} changed nothing in {original.name}")
    print(f"edit: {script.name} on a copy of {original.name}")
    return [copy if s == original else s for s in sources]


def bank_references(work, top_netlist):
    """Include file of the bench that ties the bank ports to arrays."""
    lines = []
    for port, width in BANK_PORTS:
        lines.append(f"wire [{BANKS - 1}:0][{width - 1}:0] bank_{port};")
        for index in range(BANKS):
            # Yosys keeps the generate scope in the instance name of the top's netlist.
            scope = f"u_dut.\\g_bank[{index}].u_bank ." if top_netlist else f"u_dut.g_bank[{index}].u_bank."
            lines.append(f"assign bank_{port}[{index}] = {scope}{port};")
    (work / "reset_x_banks.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of tic_icache through reset.")
    parser.add_argument("--bank-netlist", type=Path, help="bank netlist, in all eight places")
    parser.add_argument("--top-netlist", type=Path, help="top netlist instead of the top's RTL (needs --bank-netlist)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL, such as a patched copy")
    parser.add_argument("--edit", nargs=2, metavar=("FILE", "SED"),
                        help="apply a sed script to a run-time copy of one source, an RTL file or a netlist")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset_x")
    args = parser.parse_args()

    started = time.time()
    if "FLOW_HOME" not in os.environ:
        print("ERROR FLOW_HOME is not set")
        sys.exit(2)
    if args.top_netlist and not args.bank_netlist:
        print("ERROR the top netlist needs the bank netlist")
        sys.exit(2)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        netlists = [path.resolve() for path in (args.top_netlist, args.bank_netlist) if path]
        missing = [str(path) for path in netlists if not path.exists()]
        if missing:
            raise CannotRun(f"missing netlists: {' '.join(missing)}")

        # Levels
        if args.top_netlist:
            sources = netlists
        else:
            dropped = modules(netlists)
            if args.bank_netlist and "tic_bank" not in dropped:
                raise CannotRun(f"{args.bank_netlist} does not define tic_bank")
            sources = rtl_sources(args.rtl.resolve(), dropped) + netlists
        print(f"top: {args.top_netlist or 'RTL'}, bank: {args.bank_netlist or 'RTL'}")
        if args.edit:
            sources = edited(sources, args.work, *args.edit)

        # The RTL instantiates the clock gate and the lock-up latch only
        cells = netlist.CELL_FILES if netlists else (SEQUENTIAL,)
        models = netlist.kit_models(kit, args.work / "models", cell_files=cells)
        bank_references(args.work, bool(args.top_netlist))

        binary = args.work / "reset_x.vvp"
        command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-I", str(args.work), "-o", str(binary), str(BENCH)] + \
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

    # The macro models corrupt their whole contents on an unknown address or write enable.
    corrupted = sum(1 for line in run.stdout.splitlines() if line.startswith("warning: ce_in=1"))
    if corrupted:
        print(f"RESET_X {corrupted} macro accesses with an unknown address or write enable")

    verdict = lines[-1].split()[-1] if lines else ""
    incomplete = any(" ERROR " in line or "no snoop credit" in line for line in lines)
    seconds = time.time() - started
    if verdict == "FAIL":
        print(f"reset X FAIL: a control output is unknown after reset ({seconds:.0f} s)")
        sys.exit(1)
    if verdict != "PASS" or incomplete or run.returncode != 0:
        print(f"ERROR the simulation did not run its traffic to the end ({seconds:.0f} s)")
        sys.exit(2)
    print(f"reset X PASS ({seconds:.0f} s)")
    sys.exit(0)


if __name__ == "__main__":
    main()
