#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Window power by group, unit and register bank
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from idle_power import CheckError, read_header, windows_of  # noqa: E402

# Units of the die, from the cells' module and first name below it
UNITS = [
    ("hit buffers, link receivers, hit reader", r"u_(hitbuf|link_rx|hit_reader)\.(?!u_collar)"),
    ("hit queue and occupancy builder", r"u_column\.(HIT_QUEUE|BUILDER)$"),
    ("calibration", r"u_(calib|classmem|table)\.(?!u_collar)"),
    ("column stage", r"u_column\."),
    ("accumulators and centroid divider", r"u_cluster_acc\.|u_packer\.u_divider$"),
    ("packer, output FIFO and link", r"u_(packer|outfifo|olink_tx)\.(?!u_collar)"),
    ("configuration, BIST and collars", r"u_(regs|spi_slave|mbist)\.|\.u_collar$"),
    ("clock, reset and pulse control", r"u_(clk_rst|pulse_ctrl)\."),
    ("pads and ports", r"^(pads|ports)$"),
    ("not attributed", r"^none$"),
]

# Sections of the column module that hold the hit queue and the builder
QUEUE_SECTIONS = ("Hit queue", "Occupancy builder")
QUEUE_REGISTERS = ("column_occupied", "column_number")


def column_sections(path):
    """Names declared in the hit queue and builder sections of the column RTL."""
    names, section = set(), None
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        if re.match(r"\s*// ={10,}", line) and number + 1 < len(lines):
            title = re.match(r"\s*// (.+)", lines[number + 1])
            if title and not title[1].startswith("="):
                section = title[1].strip()
        declared = re.match(r"\s*logic\b.*?(\w+)\s*(\[[^\]]*\]\s*)*;", line)
        if declared and section in QUEUE_SECTIONS:
            names.add(declared[1])
    if not names:
        raise CheckError(f"no hit queue or builder section found in {path}")
    return names | set(QUEUE_REGISTERS)


def unit_of(source, queue_names):
    match = re.fullmatch(r"u_column\.(\w+)", source)
    if match and match[1] in queue_names:
        source = "u_column.HIT_QUEUE"
    for unit, pattern in UNITS:
        if re.search(pattern, source):
            return unit
    raise CheckError(f"no unit for cells of {source}")


def read_cells(path):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                for key in ("internal", "switching", "leakage", "held_internal"):
                    row[key] = float(row[key])
            except (TypeError, ValueError):
                raise CheckError(f"unparsed cell line in {path}: {row}")
            rows.append(row)
    if not rows:
        raise CheckError(f"no cells in {path}")
    return rows


def word_of(register):
    """A register's word: its name without the suffix and the last index."""
    base = re.sub(r"\$_\w+$", "", register)
    return re.sub(r"\[\d+\]$", "", base)


def bank_of(register):
    return re.sub(r"\[\d+\]", "", word_of(register))


def changed_cycles(path, start_ns, end_ns, period_ns, words_of_net):
    """Cycles of the window in which each word changes."""
    stream = open(path)
    variables, ticks = read_header(stream, path)
    codes = {}
    for code, aliases in variables.items():
        for alias in aliases:
            for name in alias:
                if name in words_of_net:
                    codes.setdefault(code, set()).add(words_of_net[name])
    dumped = {name for aliases in variables.values() for alias in aliases for name in alias}
    missing = set(words_of_net) - dumped
    if missing:
        raise CheckError(f"{len(missing)} register outputs not in the dump, "
                         f"such as {sorted(missing)[:3]}")

    start, end = start_ns / ticks, end_ns / ticks
    period = period_ns / ticks
    counts, last = {}, {}
    now = 0.0
    for line in stream:
        if not line or line[0] in "$\n":
            continue
        head = line[0]
        if head == "#":
            now = float(line[1:])
            if now > end:
                break
            continue
        if head in "01xzXZ":
            code = line[1:].strip()
        elif head == "b":
            code = line.split()[1]
        elif head in "rR":
            continue
        else:
            raise CheckError(f"unparsed dump line: {line.strip()}")
        if code not in codes or not start < now <= end:
            continue
        cycle = int((now - start) // period)
        for word in codes[code]:
            if last.get(word) != cycle:
                last[word] = cycle
                counts[word] = counts.get(word, 0) + 1
    cycles = int(round((end - start) / period))
    return counts, cycles


def mw(value):
    return f"{1e3 * value:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cells_WINDOW.tsv of power_breakdown.tcl")
    parser.add_argument("--dump", required=True, help="the window's dump of the netlist")
    parser.add_argument("--workload-log", required=True,
                        help="log of the gate-level workload run, with the window bounds")
    parser.add_argument("--window", default="drain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--column-rtl", default="rtl/roc_column.sv")
    parser.add_argument("--banks", type=int, default=25, help="banks listed")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        window_ns = windows_of(open(args.workload_log).read(), "gate-level")[args.window]
        rows = read_cells(args.cells)
        queue_names = column_sections(args.column_rtl)

        # Groups
        groups = dict.fromkeys(["clock tree buffers and wires", "clock gates",
                                "register clock pins", "register data and outputs",
                                "combinational logic", "macros", "pads"], 0.0)
        for row in rows:
            total = row["internal"] + row["switching"] + row["leakage"]
            kind = row["kind"]
            if kind == "clock":
                key = "clock gates" if "lgcp" in row["master"] else "clock tree buffers and wires"
                groups[key] += total
            elif kind == "register":
                groups["register clock pins"] += row["held_internal"]
                groups["register data and outputs"] += total - row["held_internal"]
            elif kind == "logic":
                groups["combinational logic"] += total
            elif kind == "macro":
                groups["macros"] += total
            elif kind == "pad":
                groups["pads"] += total
            else:
                raise CheckError(f"unknown kind {kind} of {row['cell']}")
        cells = sum(value for key, value in groups.items() if key not in ("macros", "pads"))

        # Units
        units = {unit: dict.fromkeys(["registers", "clock_pins", "register_rest", "logic",
                                      "clock", "macro"], 0.0) for unit, _ in UNITS}
        for row in rows:
            if row["kind"] == "pad":
                continue
            unit = unit_of(row["unit"], queue_names)
            total = row["internal"] + row["switching"] + row["leakage"]
            entry = units[unit]
            if row["kind"] == "register":
                entry["registers"] += 1
                entry["clock_pins"] += row["held_internal"]
                entry["register_rest"] += total - row["held_internal"]
            elif row["kind"] == "clock":
                entry["clock"] += total
            elif row["kind"] == "macro":
                entry["macro"] += total
            else:
                entry["logic"] += total

        # Banks and the cycles in which their words change
        registers = [row for row in rows if row["kind"] == "register"]
        words_of_net = {}
        for row in registers:
            if not row["output_net"]:
                raise CheckError(f"register {row['cell']} has no output net")
            words_of_net[row["output_net"]] = word_of(row["cell"])
        counts, cycles = changed_cycles(args.dump, *window_ns, args.period_ns, words_of_net)
        banks = {}
        for row in registers:
            bank = banks.setdefault(bank_of(row["cell"]), {"flops": 0, "words": set(),
                                                           "clock_pins": 0.0})
            bank["flops"] += 1
            bank["words"].add(word_of(row["cell"]))
            bank["clock_pins"] += row["held_internal"]
        for name, bank in banks.items():
            shares = [counts.get(word, 0) / cycles for word in bank["words"]]
            bank["mean"] = sum(shares) / len(shares)
            bank["max"] = max(shares)
            bank["idle_clock"] = bank["clock_pins"] * (1.0 - bank["mean"])
    except CheckError as error:
        print(f"BREAKDOWN ERROR {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    lines = [f"Window {args.window} {window_ns[0]} to {window_ns[1]} ns, {cycles} cycles", "",
             "Group                                mW   share of cells"]
    for key, value in groups.items():
        share = f"{100 * value / cells:6.1f}%" if key not in ("macros", "pads") else ""
        lines.append(f"{key:<30} {mw(value)}   {share}")
    lines.append(f"{'standard cells':<30} {mw(cells)}")
    lines += ["", f"{'Unit':<36} {'regs':>6} {'clk pins':>8} {'reg rest':>8} {'logic':>8} "
              f"{'clk tree':>8} {'cells':>8} {'macros':>8}"]
    for unit, entry in units.items():
        cell_total = entry["clock_pins"] + entry["register_rest"] + entry["logic"] + entry["clock"]
        lines.append(f"{unit:<36} {int(entry['registers']):>6} {mw(entry['clock_pins'])} "
                     f"{mw(entry['register_rest'])} {mw(entry['logic'])} {mw(entry['clock'])} "
                     f"{mw(cell_total)} {mw(entry['macro'])}")
    lines += ["", f"{'Bank':<44} {'flops':>6} {'words':>6} {'changed':>8} {'max':>7} "
              f"{'clk pins':>8} {'unused':>8}"]
    ranked = sorted(banks.items(), key=lambda item: -item[1]["idle_clock"])
    for name, bank in ranked[:args.banks]:
        lines.append(f"{name:<44} {bank['flops']:>6} {len(bank['words']):>6} "
                     f"{100 * bank['mean']:7.2f}% {100 * bank['max']:6.2f}% "
                     f"{mw(bank['clock_pins'])} {mw(bank['idle_clock'])}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "breakdown.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
