#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py  Standard-cell power of the idle and drain windows
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

WINDOWS = ("idle", "drain")
DUT_SCOPE = ("power_tb", "bench", "dut")


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: see {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} ended with {result.returncode}: see {log}\n"
                         + "\n".join(tail))
    return open(log).read()


# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

def macro_models():
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    return [
        f"{flow}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        f"{flow}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


def modules_of(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)


def build_bench(args, work, sources, options=()):
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    build = os.path.join(work, "obj")
    command = [
        "verilator", "--binary", "--timing", "--trace", "--trace-max-array", "65536",
        "--trace-max-width", "65536", "--output-split", "20000", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", *options,
        "--Mdir", build, "--top-module", "power_tb", "-o", "power_tb", "-j", str(args.threads),
        "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
        "-Itb", "-Imodel", "-Irtl", *sources,
    ]
    start = time.time()
    run(command, os.path.join(work, "build.log"), args.timeout)
    return os.path.join(build, "power_tb"), time.time() - start


def workload(binary, args, work, extra, name):
    plusargs = ["+verilator+seed+1", f"+test={args.test}", "+period_ns=10", *extra]
    return run([binary, *plusargs], os.path.join(work, f"{name}.log"), args.timeout)


def windows_of(log, what):
    if not re.search(r"^BENCH PASS$", log, re.M):
        errors = re.findall(r"^ *\d+\.\d ns  ERROR .*$", log, re.M)
        raise CheckError(f"the {what} workload run did not pass"
                         + (f", first error:\n{errors[0]}" if errors else ""))
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)", log, re.M))
    bounds = {}
    for window in WINDOWS:
        start, end = f"{window}_start_ns", f"{window}_end_ns"
        if start not in figures or end not in figures:
            raise CheckError(f"the {what} workload run printed no {start} or {end}")
        bounds[window] = (int(figures[start]), int(figures[end]))
        if bounds[window][1] <= bounds[window][0]:
            raise CheckError(f"empty {window} window {bounds[window]} in the {what} workload run")
    return bounds


# ----------------------------------------------------------------------------
# Activity from the dump
# ----------------------------------------------------------------------------

def bit_names(path, name, width, range_text):
    """Names of a variable's bits, least significant first."""
    if not range_text:
        if width != 1:
            raise CheckError(f"variable {name} of width {width} has no range")
        return [f"{path}.{name}"]
    match = re.fullmatch(r"\[(\d+):(\d+)\]", range_text)
    if not match:
        if re.fullmatch(r"\[(\d+)\]", range_text) and width == 1:
            return [f"{path}.{name}{range_text}"]
        raise CheckError(f"unparsed range {range_text} of {name}")
    msb, lsb = int(match[1]), int(match[2])
    step = 1 if msb >= lsb else -1
    return [f"{path}.{name}[{lsb + step * index}]" for index in range(width)]


def read_header(stream, path):
    """Bit names under the DUT of each code, and ns per tick."""
    variables = {}
    scope = []
    ticks = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit = " ".join(words[1:]).replace("$end", "").strip() or next(stream).strip()
            ticks = {"1ps": 1e-3, "1ns": 1.0, "10ps": 1e-2, "100ps": 1e-1, "1fs": 1e-6}.get(
                unit.replace(" ", ""))
            if ticks is None:
                raise CheckError(f"unparsed timescale {unit} in {path}")
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if tuple(scope[:3]) != DUT_SCOPE or words[1] == "real":
                continue
            width, code, name = int(words[2]), words[3], words[4]
            range_text = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            local = ".".join(scope[3:])
            names = bit_names(local, name, width, range_text) if local else \
                [n[1:] for n in bit_names("", name, width, range_text)]
            variables.setdefault(code, []).append(names)
        elif words[0] == "$enddefinitions":
            break
    if ticks is None or not variables:
        raise CheckError(f"no timescale or no signal under {'.'.join(DUT_SCOPE)} in {path}")
    return variables, ticks


def read_dump(path, bounds):
    """Transitions and high time of each bit under the DUT, per window."""
    stream = open(path)
    variables, ticks = read_header(stream, path)

    spans = {window: (start / ticks, end / ticks) for window, (start, end) in bounds.items()}
    value = {code: 0 for code in variables}
    width = {code: len(names[0]) for code, names in variables.items()}
    toggles = {window: {} for window in spans}
    high = {window: {} for window in spans}
    since = {code: 0.0 for code in variables}
    now = 0.0

    def settle(code, new, at):
        old = value[code]
        for window, (start, end) in spans.items():
            if width[code] == 1 and old:
                overlap = min(at, end) - max(since[code], start)
                if overlap > 0:
                    high[window][code] = high[window].get(code, 0.0) + overlap
            if start < at <= end and new != old:
                changed = old ^ new
                counts = toggles[window].setdefault(code, {})
                while changed:
                    low = changed & -changed
                    index = low.bit_length() - 1
                    counts[index] = counts.get(index, 0) + 1
                    changed ^= low
        value[code] = new
        since[code] = at

    for line in stream:
        if not line or line[0] in "$\n":
            continue
        head = line[0]
        if head == "#":
            now = float(line[1:])
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in value:
                settle(code, 1 if head == "1" else 0, now)
        elif head == "b":
            bits, code = line[1:].split()
            if code in value:
                settle(code, int(re.sub(r"[xzXZ]", "0", bits), 2), now)
        elif head in "rR":
            continue
        else:
            raise CheckError(f"unparsed dump line: {line.strip()}")
    for code in value:
        settle(code, value[code], max(end for _, end in spans.values()))

    activity = {}
    for window, (start, end) in spans.items():
        length_ns = (end - start) * ticks
        rows = {}
        for code, names in variables.items():
            counts = toggles[window].get(code, {})
            duty = high[window].get(code, 0.0) / (end - start) if width[code] == 1 else 0.5
            for alias in names:
                for index, name in enumerate(alias):
                    rows[name] = (counts.get(index, 0) / length_ns, duty)
        activity[window] = rows
    return activity


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def window_power(args, work, window, activity, kind):
    activity_file = os.path.join(work, f"activity_{window}.txt")
    with open(activity_file, "w") as stream:
        for name, (density, duty) in sorted(activity.items()):
            stream.write(f"{{{name}}} {density:.6g} {duty:.4f}\n")
    stage = os.path.basename(os.path.dirname(os.path.abspath(args.odb)))
    env = dict(os.environ, LAYOUT_ODB=args.odb, POWER_SETUP=args.setup, POWER_CORNER=args.corner,
               POWER_WINDOW=window, POWER_SDC=args.sdc, POWER_WORK=work,
               POWER_ACTIVITY=activity_file, POWER_ACTIVITY_KIND=kind,
               POWER_PARASITICS="extract" if stage in ("route", "eco", "final") else "placement")
    log = run(shlex.split(args.pnr) + [args.script], os.path.join(work, f"power_{window}.log"),
              args.timeout, env)

    report = json.load(open(os.path.join(work, f"power_{window}.json")))
    groups = {}
    for key, value in report.items():
        if isinstance(value, dict) and "total" in value:
            groups[key.lower()] = float(value["total"])
    for needed in ("total", "macro", "pad"):
        if needed not in groups:
            raise CheckError(f"no {needed} group in the {window} power report: {sorted(groups)}")
    cells = groups["total"] - groups["macro"] - groups["pad"]
    return cells, groups, log


def figure(name, text):
    print(f"FIGURE {name:<30} {text}")


def print_power(prefix, window, cells, groups):
    figure(f"power_{prefix}{window}_cells_mw",
           f"{1e3 * cells:.3f}  (total {1e3 * groups['total']:.3f}, "
           f"macro {1e3 * groups['macro']:.3f}, pad {1e3 * groups['pad']:.3f})")


# ----------------------------------------------------------------------------
# RTL activity
# ----------------------------------------------------------------------------

def rtl_power(args, work):
    """Cell power per window from the RTL's registers, and the faults found."""
    os.makedirs(work, exist_ok=True)
    design = json.load(open("design.json"))
    sources = sorted(glob.glob("tb/models/*.v")) + macro_models() + design["files"] \
        + design["bench"]["files"] + [args.harness]
    binary, seconds = build_bench(args, work, sources)
    figure("power_rtl_build_s", f"{seconds:.0f}")
    bounds = windows_of(workload(binary, args, work, [], "workload"), "RTL")
    for window, (start, end) in bounds.items():
        figure(f"power_rtl_{window}_window_ns", f"{start} {end}")

    dump = os.path.join(work, "windows.vcd")
    first = min(start for start, _ in bounds.values())
    last = max(end for _, end in bounds.values())
    log = workload(binary, args, work,
                   [f"+dump={dump}", f"+dump_from_ns={first}", f"+dump_to_ns={last}"], "dump")
    if "POWER dump" not in log:
        raise CheckError("the RTL dump run did not reach the end of its window")
    activity = read_dump(dump, bounds)

    power, faults = {}, []
    for window in WINDOWS:
        cells, groups, log = window_power(args, work, window, activity[window], "registers")
        match = re.search(r"^POWER \w+ flops (\d+) mapped (\d+) tree_pins (\d+)", log, re.M)
        if not match:
            raise CheckError(f"no mapping line in the RTL {window} power log")
        flops, mapped, tree_pins = (int(value) for value in match.groups())
        share = 100.0 * mapped / flops if flops else 0.0
        power[window] = cells
        print_power("rtl_", window, cells, groups)
        figure(f"power_rtl_{window}_mapped",
               f"{mapped} of {flops} registers ({share:.1f}%), {tree_pins} clock tree pins")
        if share < args.min_mapped_pct:
            faults.append(f"RTL {window}: only {share:.1f}% of the registers took activity "
                          "from the dump")
    return power, faults


# ----------------------------------------------------------------------------
# Gate-level activity
# ----------------------------------------------------------------------------

def cell_models(args, work):
    """Standard cells from Liberty, the latches from the project's own
    models, and the pads from the bench's."""
    cells = os.path.join(work, "cells.v")
    own = modules_of(args.own_models)
    script = [f"read_liberty -ignore_miss_func {args.cell_lib}"]
    script += [f"delete {name}" for name in own]
    script += [f"write_verilog -noattr {cells}"]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(work, "cells.log"), args.timeout)
    known = set(modules_of(cells)) | set(own)
    pads = [path for path in sorted(glob.glob("tb/models/*.v"))
            if not set(modules_of(path)) & known]
    return [cells, args.own_models, *pads]


def timed_lines(log):
    return re.findall(r"^ *\d+\.\d ns .*$", log, re.M)


def dump_window(binary, args, work, window, bounds, reference):
    """Activity of one window, from a run that stops at its end."""
    start, end = bounds
    dump = os.path.join(work, f"{window}.vcd")
    log = workload(binary, args, work,
                   [f"+dump={dump}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"],
                   f"dump_{window}")
    if "POWER dump" not in log:
        raise CheckError(f"the {window} dump run did not reach the end of its window")
    # The dump run must be the workload run cut short, line for line
    lines = timed_lines(log)
    if lines != reference[:len(lines)]:
        raise CheckError(f"the {window} dump run departs from the workload run: "
                         f"see {work}/dump_{window}.log")
    return read_dump(dump, {window: bounds})[window]


def gate_power(args, work):
    """Cell power per window from the final netlist's nets, and the faults found."""
    os.makedirs(work, exist_ok=True)
    design = json.load(open("design.json"))
    models = [os.path.abspath(path) for path in cell_models(args, work) + macro_models()]
    sources = models + [args.netlist] + design["bench"]["files"] + [args.harness]

    # Tracing is turned off in the model files alone, so that the dump holds
    # the netlist's nets and not every cell's ports. Turned off in the bench,
    # it would leave out the netlist below it too.
    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as stream:
        stream.write("`verilator_config\n")
        for path in models:
            stream.write(f'tracing_off -file "{path}"\n')
    binary, seconds = build_bench(args, work, sources, ["--trace-underscore", config])
    figure("power_gates_build_s", f"{seconds:.0f}")

    start = time.time()
    log = workload(binary, args, work, [], "workload")
    bounds = windows_of(log, "gate-level")
    for window, (begin, end) in bounds.items():
        figure(f"power_{window}_window_ns", f"{begin} {end}")
    # One run per window, side by side
    with concurrent.futures.ThreadPoolExecutor(len(WINDOWS)) as pool:
        jobs = {window: pool.submit(dump_window, binary, args, work, window, bounds[window],
                                    timed_lines(log))
                for window in WINDOWS}
        activity = {window: job.result() for window, job in jobs.items()}
    figure("power_gates_sim_s", f"{time.time() - start:.0f}")

    power, faults = {}, []
    for window in WINDOWS:
        cells, groups, log = window_power(args, work, window, activity[window], "nets")
        match = re.search(r"^POWER \w+ drivers (\d+) annotated (\d+)", log, re.M)
        if not match:
            raise CheckError(f"no annotation line in the gate-level {window} power log")
        drivers, annotated = (int(value) for value in match.groups())
        share = 100.0 * annotated / drivers if drivers else 0.0
        power[window] = cells
        print_power("", window, cells, groups)
        figure(f"power_{window}_annotated", f"{annotated} of {drivers} driven nets ({share:.1f}%)")
        if share < args.min_annotated_pct:
            faults.append(f"{window}: only {share:.1f}% of the driven nets took activity "
                          "from the dump")
    return power, faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def ratio_of(power, what):
    if power["drain"] <= 0:
        raise CheckError(f"no {what} drain power")
    return 100.0 * power["idle"] / power["drain"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell-lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--own-models", default="checks/scan_cells.v")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--script", default="checks/idle_power.tcl")
    parser.add_argument("--harness", default="checks/power_tb.sv")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-mapped-pct", type=float, default=90.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for path in (args.odb, args.netlist, args.setup, args.sdc, args.cell_lib,
                     args.own_models, args.script, args.harness):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        rtl, faults = rtl_power(args, os.path.join(args.work, "rtl"))
        gates, gate_faults = gate_power(args, os.path.join(args.work, "gates"))
        faults += gate_faults
        rtl_ratio = ratio_of(rtl, "RTL")
        ratio = ratio_of(gates, "gate-level")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"CHECK idle-power ERROR {error}")
        return 1

    figure("power_rtl_idle_ratio_pct", f"{rtl_ratio:.2f}  (RTL activity, not judged)")
    figure("power_idle_ratio_pct", f"{ratio:.2f}  limit {args.limit_pct:.2f}")
    if ratio > args.limit_pct:
        faults.append(f"idle power is {ratio:.2f}% of the drain power, above {args.limit_pct}%")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"CHECK idle-power {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
