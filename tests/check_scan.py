import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
MARGIN = 64             # compared cycles after the longest chain
SIMULATION_SECONDS = 3600


class CannotRun(Exception):
    pass


@dataclass
class Chain:
    start: str
    end: str = ""
    flops: list = field(default_factory=list)
    latches: int = 0
    blocks: list = field(default_factory=list)
    inversions: int = 0
    problem: str = ""


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        self.summaries = {}

    def connectivity(self, name):
        if name in self.nets:
            return self.nets[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = defaultdict(list)
        pins = {}
        for instance in module.instances:
            bits = netlist.pin_bits(instance, self.modules)
            pins[instance.name] = bits
            for pin, net in bits.items():
                loads[find(net)].append((instance, pin))
        for bit in module.port_bits("output"):
            loads[find(bit)].append((None, bit))
        self.nets[name] = (find, loads, pins)
        return self.nets[name]

    def is_input(self, instance, pin):
        definition = self.modules.get(instance.master)
        match = PORT_BIT.match(pin)
        base = match.group(1) if match else pin
        return definition is not None and definition.directions.get(base) == "input"

    def reach(self, name, net, inversions=0, seen=None):
        """Scan inputs that a net reaches through buffers and inverters, with the inversions on the way."""
        find, loads, pins = self.connectivity(name)
        seen = set() if seen is None else seen
        if net in seen or net.startswith("'"):
            return []
        seen.add(net)
        found = []
        for instance, pin in loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None, inversions))
                continue
            master = instance.master
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins[instance.name].get("Y")
                if output is not None:
                    found += self.reach(name, find(output), inversions + bool(INVERTER.match(master)), seen)
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif master in self.modules and pin.startswith("scan_in") and self.is_input(instance, pin):
                found.append(("block", instance, pin, inversions))
        return found

    def walk(self, name, start):
        find, loads, pins = self.connectivity(name)
        chain = Chain(start)
        seen = set()
        net = find(start)
        for _ in range(len(self.modules[name].instances) + 2):
            targets = self.reach(name, net)
            if not targets:
                chain.problem = f"after {len(chain.flops)} flops it reaches no scan input"
                return chain
            if len(targets) > 1:
                names = ", ".join(t[1] if t[0] == "port" else f"{t[1].name}/{t[2]}" for t in targets[:3])
                chain.problem = f"after {len(chain.flops)} flops it branches to {len(targets)} scan inputs ({names})"
                return chain
            kind, target, pin, inversions = targets[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = target
                return chain
            if target.name in seen:
                chain.problem = f"it passes {target.name} twice"
                return chain
            seen.add(target.name)
            if kind in ("flop", "latch"):
                output = pins[target.name].get("QN" if kind == "flop" else "Q")
                if output is None:
                    chain.problem = f"the output of {target.name} is not connected"
                    return chain
                if kind == "flop":
                    chain.flops.append((target.name,))
                    chain.inversions += 1
                else:
                    chain.latches += 1
                net = find(output)
            else:
                inner = self.summary(target.master).get(pin)
                if inner is None or inner.problem:
                    chain.problem = f"{target.name} chain {pin} is broken"
                    return chain
                chain.blocks.append(target.name)
                chain.flops += [(target.name,) + flop for flop in inner.flops]
                chain.latches += inner.latches
                chain.inversions += inner.inversions
                output = pins[target.name].get(inner.end)
                if output is None:
                    chain.problem = f"{target.name}/{inner.end} is not connected"
                    return chain
                net = find(output)
        chain.problem = "it does not end"
        return chain

    def summary(self, name):
        if name not in self.summaries:
            module = self.modules[name]
            self.summaries[name] = {bit: self.walk(name, bit) for bit in module.bits("scan_in")}
        return self.summaries[name]

    def scan_flops(self, name):
        total = 0
        for instance in self.modules[name].instances:
            if SCAN_FLOP.match(instance.master):
                total += 1
            elif instance.master in self.modules:
                total += self.scan_flops(instance.master)
        return total


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise CannotRun(f"no module {requested} in the netlists")
        return requested
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"top module is not clear ({', '.join(tops)}): give --top")
    return tops[0]


def check_structure(design, top, chains):
    failures = []
    if "scan_in" not in design.modules[top].widths or "scan_out" not in design.modules[top].widths:
        raise CannotRun(f"{top} has no scan_in and scan_out buses")
    for name in sorted({top} | {i.master for m in design.modules.values() for i in m.instances
                                if i.master in design.modules}):
        if name not in design.modules or "scan_in" not in design.modules[name].widths:
            continue
        for start, chain in design.summary(name).items():
            index = PORT_BIT.match(start).group(2)
            if chain.problem:
                failures.append(f"{name} chain {index}: broken, {chain.problem}")
            elif chain.end != f"scan_out[{index}]":
                failures.append(f"{name} chain {index}: crossed, ends at {chain.end}")
    found = design.summary(top)
    if len(found) != chains:
        failures.append(f"{top} has {len(found)} chains, not {chains}")

    # Each chain passes one chain of every block; chains of flops alone are cut in equal strips
    blocks = sorted(i.name for i in design.modules[top].instances if i.master in design.modules)
    lengths = [len(chain.flops) for chain in found.values() if not chain.problem]
    for start, chain in found.items():
        if not chain.problem and sorted(chain.blocks) != blocks:
            failures.append(f"{top} chain {PORT_BIT.match(start).group(2)}: passes {len(chain.blocks)} blocks, "
                            f"not each of the {len(blocks)} once")
    if not blocks and lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"{top} chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    visited = [flop for chain in found.values() for flop in chain.flops]
    total = design.scan_flops(top)
    if len(visited) != len(set(visited)):
        failures.append(f"{len(visited) - len(set(visited))} flops are in two chains")
    if len(set(visited)) != total:
        failures.append(f"{len(set(visited))} of {total} scan flops are in a chain")
    return found, total, failures


def write_verilog(database, output):
    script = output.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {output}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        raise CannotRun(f"write_verilog from {database} failed: {result.stderr.strip()[-300:]}")


def cut_chain(paths, design, top, chain, work):
    """Tie the scan input of the middle flop of one chain in the top module to 0."""
    flops = [f[0] for f in design.summary(top)[f"scan_in[{chain}]"].flops if len(f) == 1]
    if not flops:
        raise CannotRun(f"chain {chain} has no flop in {top} to cut")
    victim = flops[len(flops) // 2]
    for path in paths:
        text = path.read_text()
        match = re.search(r"(?<=\s)" + re.escape(victim) + r"\s*\([^;]*?\.SI\((?P<net>[^)]*)\)", text)
        if match:
            text = text[:match.start("net")] + "1'b0" + text[match.end("net"):]
            cut = work / f"cut_{path.name}"
            cut.write_text(text)
            print(f"cut: SI of {victim} (flop {len(flops) // 2 + 1} of chain {chain} in {top}) tied to 0")
            return [cut if p == path else p for p in paths]
    raise CannotRun(f"SI of {victim} not found in the netlist text")


def simulate(paths, modules, top, found, work, kit, seed):
    models = netlist.kit_models(kit, work / "models", quiet=True)
    needed = {i.master for m in modules.values() for i in m.instances}
    missing = needed - netlist.defined_modules(paths + models)
    if missing:
        raise CannotRun(f"no model for {', '.join(sorted(missing)[:8])}")

    longest = max(len(chain.flops) for chain in found.values())
    cycles = longest + MARGIN
    generator = random.Random(seed)
    pattern = [generator.getrandbits(16) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))

    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", f"-DSCAN_TOP={top}", "-s", "scan_shift_tb", "-o", str(binary),
               str(BENCH)] + [str(p) for p in paths + models]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        raise CannotRun(f"iverilog failed: {' | '.join(errors[:3])}")
    try:
        run = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+patterns={work / 'pattern.hex'}"],
                             capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {SIMULATION_SECONDS} s")
    (work / "simulation.log").write_text(run.stdout + run.stderr)

    outputs = {}
    done = False
    for line in run.stdout.splitlines():
        if line.startswith("SHIFT "):
            _, cycle, bits = line.split()
            outputs[int(cycle)] = bits
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN ERROR"):
            raise CannotRun(line)
    if not done or len(outputs) != cycles:
        raise CannotRun(f"simulation ended after {len(outputs)} of {cycles} cycles")
    return pattern, [outputs[c] for c in range(cycles)]


def check_shift(found, pattern, outputs):
    failures = []
    cycles = len(pattern)

    def follows(out_index, in_index, lag, polarity):
        return all(outputs[j][15 - out_index] == str(((pattern[j - lag] >> in_index) & 1) ^ polarity)
                   for j in range(lag, cycles))

    for start, chain in sorted(found.items(), key=lambda item: int(PORT_BIT.match(item[0]).group(2))):
        index = int(PORT_BIT.match(start).group(2))
        length = len(chain.flops)
        polarity = chain.inversions % 2
        out_index = int(PORT_BIT.match(chain.end).group(2)) if chain.end else index
        if not chain.problem and follows(out_index, index, length, polarity):
            print(f"chain {index:2d}: {length} flops, {chain.latches} lock-up latches, "
                  f"{'inverted' if polarity else 'true'} at scan_out[{out_index}], shifts")
            continue

        # Which input and length the output follows, if any
        seen = [(source, lag) for source in range(16) for lag in range(cycles - MARGIN // 2)
                for sense in (0, 1) if follows(out_index, source, lag, sense)]
        last = cycles - cycles // 2
        unknown = sum(outputs[j][15 - out_index] not in "01" for j in range(cycles - last, cycles))
        detail = (f"scan_out[{out_index}] follows scan_in[{seen[0][0]}] after {seen[0][1]} cycles" if seen
                  else f"scan_out[{out_index}] follows no input ({unknown} unknown in the last {last} cycles)")
        expected = "no chain traced" if chain.problem else f"expected scan_in[{index}] after {length} cycles"
        failures.append(f"chain {index}: {expected}, {detail}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    parser.add_argument("--odb", action="append", default=[], type=Path,
                        help="database to write a netlist from (the top first, then the bank)")
    parser.add_argument("--netlist", action="append", default=[], type=Path, help="Verilog netlist")
    parser.add_argument("--top", help="module to shift (default: the one that no other instantiates)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie one flop's scan input of CHAIN to 0 first")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    if "FLOW_HOME" not in os.environ:
        print("ERROR FLOW_HOME is not set")
        sys.exit(2)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        paths = [p.resolve() for p in args.netlist]
        for position, database in enumerate(args.odb, 1):
            if not database.exists():
                raise CannotRun(f"{database} does not exist")
            output = args.work / f"database{position}_{database.stem}.v"
            write_verilog(database.resolve(), output)
            paths.append(output)
        if not paths:
            raise CannotRun("no netlist or database given")
        for path in paths:
            if not path.exists():
                raise CannotRun(f"{path} does not exist")

        design = Design(netlist.read(paths))
        top = top_module(design.modules, args.top)
        if args.cut is not None:
            paths = cut_chain(paths, design, top, args.cut, args.work)
            design = Design(netlist.read(paths))
        found, total, failures = check_structure(design, top, args.chains)
        lengths = [len(c.flops) for c in found.values() if not c.problem]
        print(f"{top}: {total} scan flops, {len(found)} chains"
              + (f" of {min(lengths)} to {max(lengths)} flops" if lengths else ""))
        for line in failures:
            print(f"FAIL {line}")
        if not lengths:
            raise CannotRun("no chain to shift")
        pattern, outputs = simulate(paths, design.modules, top, found, args.work, kit, args.seed)
        shifted = check_shift(found, pattern, outputs)
    except (CannotRun, netlist.NetlistError, OSError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

    for line in shifted:
        print(f"FAIL {line}")
    failures += shifted
    verdict = "FAIL" if failures else "PASS"
    print(f"scan shift {verdict}: {len(failures)} failures, {len(pattern)} cycles, {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
