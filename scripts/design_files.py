#!/usr/bin/env python3
import copy
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BANK_MODULES = [
    "tic_pkg", "tic_bank_pkg",
    "tic_sram_tag", "tic_sram_data", "tic_clock_gate",
    "tic_bank_state", "tic_bank_evict", "tic_bank_lookup", "tic_bank_miss", "tic_bank_probe",
    "tic_fill_entry", "tic_fill_match", "tic_fill_buffer", "tic_fill_write",
    "tic_bank",
]

BENCH_FILES = ["tb/tic_icache_tb_pkg.sv", "tb/tic_icache_tb.sv"]

PLUSARGS = [
    "+test=workload", "+test=basic", "+test=snoop", "+test=sweep", "+test=flush", "+test=synonym",
    "+test=parity", "+test=reset_idle", "+test=reset_traffic", "+test=random +seed=1",
    "+test=random +seed=2", "+test=models",
]


# The ECO design reads the patched copy that make eco-sources writes.
ECO_SOURCE = "build/eco/src"
ECO_TREES = ("rtl/", "tb/", "model/")


def rtl(name):
    return f"rtl/{name}.sv"


def patched(path):
    return f"{ECO_SOURCE}/{path}" if path.startswith(ECO_TREES) else path


def eco(body):
    design = copy.deepcopy(body)
    design["files"] = [patched(f) for f in design["files"]]
    design["bench"]["files"] = [patched(f) for f in design["bench"]["files"]]
    design["model"] = patched(design["model"])
    return design


def main():
    every = sorted(p.stem for p in (ROOT / "rtl").glob("*.sv"))
    bank = [rtl(m) for m in BANK_MODULES]
    missing = [f for f in bank if not (ROOT / f).exists()]
    if missing:
        sys.exit(f"missing bank sources: {missing}")
    top_only = [rtl(m) for m in every if m not in BANK_MODULES]
    top_files = bank + [f for f in top_only if f != "rtl/tic_icache.sv"] + ["rtl/tic_icache.sv"]

    clocks = [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}]
    lineage = {"kind": "own", "documents": []}

    icache = {
        "top": "tic_icache",
        "files": top_files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": {"top": "tic_icache_tb", "files": BENCH_FILES, "inc": [], "data": [],
                  "seconds": 40, "plusargs": PLUSARGS},
        "spec": "doc/interface.rst",
        "model": "model/tic_model.py",
        "macros": ["fakeram_32x46", "fakeram7_256x34", "tic_bank"],
        "platform": "asap7",
        "flow": {"config": "flow/tic_icache/config.mk",
                 "sdc": ["constraints/tic_icache_func.sdc"]},
        "goal": {"figure": "bench_hit_gbps", "claimed": None},
        "lineage": lineage,
    }
    bank_design = {
        "top": "tic_bank",
        "files": bank,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {"top": "tic_icache_tb",
                  "files": [f for f in top_files if f not in bank] + BENCH_FILES,
                  "inc": [], "data": [], "seconds": 40,
                  "instance": "dut.g_bank[0].u_bank", "plusargs": PLUSARGS},
        "spec": "doc/partition.rst",
        "model": "model/tic_model.py",
        "macros": ["fakeram_32x46", "fakeram7_256x34"],
        "platform": "asap7",
        "flow": {"config": "flow/tic_bank/config.mk", "sdc": ["constraints/tic_bank.sdc"]},
        "goal": {"figure": "bench_hit_gbps", "claimed": None},
        "lineage": lineage,
    }
    designs = (("tic_icache", icache), ("tic_bank", bank_design),
               ("tic_icache_eco", eco(icache)), ("tic_bank_eco", eco(bank_design)))
    for name, body in designs:
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(body, indent=2) + "\n")
        print(f"wrote {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
