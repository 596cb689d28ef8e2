#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 4
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LOCKUP = re.compile(r"sg13g2_dl[lh]\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")

# Cells that the Liberty functions leave out or get wrong here, modelled
# in scan_cells.v instead
OWN_MODELS = ["sg13g2_slgcp_1", "sg13g2_dllrq_1"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: net})."""
    text = open(path).read()
    top = re.search(r"^module\s+yaffle_roc\b.*?^endmodule", text, re.S | re.M)
    if not top:
        raise CheckError(f"no module yaffle_roc in {path}")
    instances = {}
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", top.group(0), re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[net_name(name)] = (cell, {p: net_name(n) for p, n in pin.findall(body) if n})
    headers = len(re.findall(r"^\s*(?:sg13g2|RM_IHPSG13)_\w+\s", top.group(0), re.M))
    parsed = sum(1 for cell, _ in instances.values() if re.match(r"sg13g2_|RM_IHPSG13_", cell))
    if headers == 0 or parsed != headers:
        raise CheckError(f"{parsed} of {headers} cell instances parsed in {path}")
    return instances


def load_map(instances):
    """Net -> list of (instance, pin) that read it, for the pins the trace follows."""
    loads = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.fullmatch(cell):
            wanted = ("SCD",)
        elif LOCKUP.fullmatch(cell):
            wanted = ("D",)
        elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            wanted = ("A",)
        else:
            continue
        for pin_name in wanted:
            if pin_name in pins:
                loads.setdefault(pins[pin_name], []).append((name, pin_name))
    return loads


def next_elements(net, instances, loads, inverted, depth=0):
    """Chain elements that a net reaches through buffers and inverters."""
    found = []
    if depth > 64:
        raise CheckError(f"buffer chain deeper than 64 cells behind {net}")
    for name, pin_name in loads.get(net, []):
        cell, pins = instances[name]
        if BUFFER.fullmatch(cell):
            found += next_elements(pins.get("X", ""), instances, loads, inverted, depth + 1)
        elif INVERTER.fullmatch(cell):
            found += next_elements(pins.get("Y", ""), instances, loads, not inverted, depth + 1)
        else:
            found.append((name, inverted))
    return found


def trace_chains(instances):
    loads = load_map(instances)
    chains = []
    for index in range(CHAINS):
        pad = f"u_pad_scan_in_{index}"
        if pad not in instances or "p2c" not in instances[pad][1]:
            raise CheckError(f"no pad {pad} with a p2c net")
        net = instances[pad][1]["p2c"]
        flops, lockups, inversions = 0, 0, 0
        seen = set()
        while True:
            following = next_elements(net, instances, loads, False)
            if not following:
                break
            if len(following) > 1:
                names = ", ".join(name for name, _ in following)
                raise CheckError(f"chain {index} branches behind {net}: {names}")
            name, inverted = following[0]
            if name in seen:
                raise CheckError(f"chain {index} loops at {name}")
            seen.add(name)
            inversions += inverted
            cell, pins = instances[name]
            if SCAN_FLOP.fullmatch(cell):
                flops += 1
            else:
                lockups += 1
            net = pins.get("Q", "")
        chains.append({"flops": flops, "lockups": lockups, "inversions": inversions})
    return chains


def read_report(path):
    """Flops of each chain in the stitch stage's report."""
    counts = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"] and len(words) == 2:
            if int(words[1]) != len(counts):
                raise CheckError(f"unparsed chain order in {path}: {line.strip()}")
            counts.append(0)
        elif words[:1] in (["rise"], ["fall"]) and len(words) == 2 and counts:
            counts[-1] += 1
        elif words[:1] == ["lockup"] and len(words) == 2 and counts:
            pass
        elif words:
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
    if len(counts) != CHAINS:
        raise CheckError(f"{path} lists {len(counts)} chains")
    return counts


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: see {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} ended with {result.returncode}: see {log}\n"
                         + "\n".join(tail))


def setup_libraries(setup, corner):
    """Cell and macro Liberty files of a corner, from the flow's setup."""
    script = (f"source {setup}\n"
              f"puts [join $lib_files({corner}) \\n]\nputs ---\nputs [join $sram_masters \\n]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or "---" not in result.stdout:
        raise CheckError(f"no libraries of corner {corner} in {setup}: {result.stderr.strip()}")
    libraries, masters = result.stdout.split("---")
    cells, macros = [], []
    for path in libraries.split():
        if not os.path.isfile(path):
            raise CheckError(f"missing library {path}")
        is_macro = any(os.path.basename(path).startswith(master) for master in masters.split())
        (macros if is_macro else cells).append(path)
    if not cells:
        raise CheckError(f"no cell library of corner {corner} in {setup}")
    return cells, macros


def make_cells(args, work):
    """Cell models from the kit's Liberty, less those modelled by hand."""
    cells = os.path.join(work, "cells.v")
    macros = os.path.join(work, "macros.v")
    cell_libraries, macro_libraries = setup_libraries(args.setup, args.corner)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in cell_libraries]
    script += [f"read_liberty -lib {lib}" for lib in macro_libraries]
    script += [f"delete {name}" for name in OWN_MODELS]
    script += [f"write_verilog -noattr {cells}", f"write_verilog -noattr -blackboxes {macros}"]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(work, "cells.log"), 600)
    return [cells, macros]


def simulation_netlist(path, work):
    """Copy of the netlist whose instance names carry a prefix, because
    Verilator refuses an instance named as a net, which the layout writes."""
    copy = os.path.join(work, "netlist.v")
    header = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)(\s+)(\\?)(\S+)(\s*\()", re.M)
    text = header.sub(lambda m: f"{m[1]}{m[2]}{m[3]}{m[4]}cell__{m[5]}{m[6]}", open(path).read())
    open(copy, "w").write(text)
    return copy


def simulate(args, work, chains, lengths, model_files):
    build = os.path.join(work, "obj")
    cycles = 2 * max(lengths) + 64
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "-Wno-PINMISSING", "-Wno-IMPLICIT", "--timescale", "1ns/1ps",
        "--top-module", "scan_tb", "--Mdir", build, "-o", "scan_tb",
        "-CFLAGS", "-O1", *model_files, args.own_models, simulation_netlist(args.netlist, work),
        args.harness,
    ]
    start = time.time()
    run(command, os.path.join(work, "build.log"), args.timeout)
    print(f"FIGURE scan_build_s          {time.time() - start:.0f}")

    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    plusargs += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    plusargs += [f"+invert{index}={chain['inversions'] % 2}" for index, chain in enumerate(chains)]
    start = time.time()
    log = os.path.join(work, "run.log")
    run([os.path.join(build, "scan_tb"), *plusargs], log, args.timeout)
    print(f"FIGURE scan_run_s            {time.time() - start:.0f}")

    results = {}
    for line in open(log):
        match = re.match(r"SCAN chain (\d) expected (\d+) measured (-?\d+) mismatches (\d+)", line)
        if match:
            index, expected, measured, mismatches = (int(value) for value in match.groups())
            results[index] = (expected, measured, mismatches)
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the harness reported chains {sorted(results)}: see {log}")
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch stage")
    parser.add_argument("--setup", default="flow/yaffle_roc/setup.tcl")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--own-models", default="checks/scan_cells.v")
    parser.add_argument("--harness", default="checks/scan_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    faults = []
    try:
        for path in [args.netlist, args.report, args.own_models, args.harness, args.setup]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(args.work, exist_ok=True)
        print(f"FIGURE scan_netlist          {args.netlist}")
        chains = trace_chains(read_netlist(args.netlist))
        lengths = read_report(args.report)
        for index, chain in enumerate(chains):
            print(f"FIGURE scan_chain{index}_flops      {chain['flops']}  report {lengths[index]}  "
                  f"lockups {chain['lockups']}  inversions {chain['inversions']}")
            if chain["flops"] != lengths[index]:
                faults.append(f"chain {index} has {chain['flops']} flops in the netlist and "
                              f"{lengths[index]} in the stitch report")
        print(f"FIGURE scan_flops            {sum(chain['flops'] for chain in chains)}  "
              f"report {sum(lengths)}")

        results = simulate(args, args.work, chains, lengths, make_cells(args, args.work))
        for index in range(CHAINS):
            expected, measured, mismatches = results[index]
            verdict = "PASS" if measured == expected and mismatches == 0 else "FAIL"
            print(f"FIGURE scan_chain{index}_shift      expected {expected}  measured {measured}  "
                  f"mismatches {mismatches}  {verdict}")
            if verdict == "FAIL":
                faults.append(f"chain {index}: pattern arrives after {measured} cycles "
                              f"({mismatches} bits differ at {expected}), not after {expected}")
    except (CheckError, OSError) as error:
        print(f"CHECK scan ERROR {error}")
        return 1

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"CHECK scan {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
