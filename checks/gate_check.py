#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_check.py  Clock gate outputs in every testbench run
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from idle_power import CheckError, macro_models, run  # noqa: E402

# Kit clock gate cells of the design: 160 register gates and the drain,
# BIST and fe_clk gates
GATE_CELLS = 163


def build(args):
    design = json.load(open("design.json"))
    rtl = [args.replace.get(path, path) for path in design["files"]]
    sources = sorted(glob.glob("tb/models/*.v")) + macro_models() + rtl \
        + design["bench"]["files"] + ["checks/gate_tb.sv"]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    build_dir = os.path.join(args.work, "obj")
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--output-split", "20000",
        "--Mdir", build_dir, "--top-module", "gate_tb", "-o", "gate_tb", "-j", str(args.threads),
        "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
        "-Itb", "-Imodel", "-Irtl", *sources,
    ]
    run(command, os.path.join(args.work, "build.log"), args.timeout)
    return os.path.join(build_dir, "gate_tb"), design["bench"]["plusargs"]


def one_run(binary, plusargs, args):
    name = plusargs.split()[0].lstrip("+").replace("=", "_")
    log_path = os.path.join(args.work, f"{name}.log")
    try:
        log = run([binary, "+verilator+seed+1", *plusargs.split(), "+period_ns=10"], log_path,
                  args.timeout)
    except CheckError as error:
        return name, None, [str(error).splitlines()[0]]
    return name, log, judge(log, plusargs.split()[0] == "+test=workload")


def judge(log, workload):
    faults = []
    if not re.search(r"^BENCH PASS$", log, re.M):
        faults.append("the testbench run did not pass")
    count = re.search(r"^GATES cells (\d+) drain (\d+)$", log, re.M)
    edges = re.search(r"^GATES rises (\d+) faults (\d+) quiet_rises (\d+)$", log, re.M)
    if not count or not edges:
        return faults + ["no GATES count line"]
    cells, drain = int(count[1]), int(count[2])
    rises, gate_faults, quiet_rises = (int(value) for value in edges.groups())
    if cells != GATE_CELLS:
        faults.append(f"{cells} gate cells watched, the design has {GATE_CELLS}")
    if drain != 1:
        faults.append(f"{drain} drain gates found, expected 1")
    if rises == 0:
        faults.append("no gate output edge seen")
    if gate_faults != 0:
        first = re.search(r"^GATES FAULT .*$", log, re.M)
        faults.append(f"{gate_faults} gate output edges away from clk at the pad"
                      + (f", first: {first[0]}" if first else ""))
    if workload and quiet_rises != 0:
        faults.append(f"drain gate output rose {quiet_rises} times inside the trains")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=FILE: build with FILE in place of the RTL file")
    args = parser.parse_args()
    args.replace = dict(item.split("=", 1) for item in args.replace)
    os.makedirs(args.work, exist_ok=True)

    try:
        binary, runs = build(args)
    except CheckError as error:
        print(f"CHECK gates ERROR {error}")
        return 1

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        results = pool.map(lambda plusargs: one_run(binary, plusargs, args), runs)
        for name, log, faults in results:
            count = re.search(r"^GATES cells (\d+) drain (\d+)$", log or "", re.M)
            edges = re.search(r"^GATES rises (\d+) faults (\d+) quiet_rises (\d+)$", log or "", re.M)
            summary = (f"cells {count[1]}, drain gates {count[2]}" if count else "no count") + ", " \
                + (f"rises {edges[1]}, faults {edges[2]}, in trains {edges[3]}" if edges else "no edges")
            print(f"{'PASS' if not faults else 'FAIL'}  {name:16s} {summary}")
            for fault in faults:
                print(f"      {fault}")
            failed += bool(faults)

    if failed:
        print(f"CHECK gates FAIL: {failed} of {len(runs)} runs")
        return 1
    print(f"CHECK gates PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
