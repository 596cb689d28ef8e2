#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# padlist.py  Pad list by group and pad side check
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

SIDES = ("north", "east", "south", "west")
SIDE_LETTER = {"N": "north", "E": "east", "S": "south", "W": "west"}

# Interface groups in datasheet order, matched on the port name
GROUPS = [
    ("clock and reset",    r"clk|rst_n"),
    ("train timing",       r"train_(pre|start|end)"),
    ("SPI",                r"spi_\w+"),
    ("test and BIST",      r"test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\]"),
    ("links 0 and 1",      r"link[01]_\w+(\[\d\])?"),
    ("links 2 and 3",      r"link[23]_\w+(\[\d\])?"),
    ("output link",        r"olink_\w+(\[\d\])?"),
    ("front-end controls", r"fe_\w+"),
]
SUPPLY_GROUPS = {
    "sg13g2_IOPadVdd":   "core supply",
    "sg13g2_IOPadVss":   "core supply",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O supply",
}
GROUP_ORDER = [name for name, _ in GROUPS] + ["core supply", "I/O supply"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_rtl_pads(path):
    """Pad instances of the top RTL: name -> (cell, port or None)."""
    text = open(path).read()
    pads = {}
    for match in re.finditer(r"(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(([^;]*)\)\s*;", text):
        cell, name, body = match.groups()
        port = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", body)
        pads[name] = (cell, port.group(1) if port else None)
    if not pads:
        raise CheckError(f"no pad instance found in {path}")
    return pads


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def_pads(path):
    """Placed pad cells of a DEF: name -> (cell, x, y, orient) in DEF units."""
    units = None
    die = None
    pads = {}
    in_components = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_IOPad\w+)\s+\+\s+(?:FIXED|PLACED)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"unparsed DIEAREA line in {path}: {line.strip()}")
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "sg13g2_IOPad" in line:
                match = place.match(line)
                if not match:
                    raise CheckError(f"unparsed pad line in {path}: {line.strip()}")
                name, cell, x, y, orient = match.groups()
                pads[name] = (cell, int(x), int(y), orient)
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    return units, die, pads


def read_interface_sides(path):
    """Port base name -> side letter, from the signal port table."""
    text = open(path).read()
    section = re.search(r"^1\.1 Signal ports\n-+\n(.*?)^1\.2 ", text, re.S | re.M)
    if not section:
        raise CheckError(f"no section 1.1 in {path}")
    body = section.group(1)
    sides = {}
    for line in body.splitlines():
        match = re.match(r"\s+``([^`]+)``\s+(in|out)\s+(\S+)\s", line)
        if match:
            port, _, side = match.groups()
            base = re.sub(r"\[.*\]$", "", port)
            sides[base] = side
    links = re.search(r"Links (\d) and (\d) are on the (\w+) side and links (\d) and (\d) "
                      r"on the (\w+) side", body)
    if not sides or not links:
        raise CheckError(f"unparsed signal port table or link sides in {path}")
    link_side = {}
    for first, second, side in (links.groups()[0:3], links.groups()[3:6]):
        link_side[first] = side
        link_side[second] = side
    return sides, link_side


def read_side_counts(path):
    """Side -> (signal, core supply, I/O supply, total) from the spec table."""
    text = open(path).read()
    table = re.search(r"\.\. table:: Pads per side\n(.*?)\n\n(?=\S)", text, re.S)
    if not table:
        raise CheckError(f"no 'Pads per side' table in {path}")
    counts = {}
    for line in table.group(1).splitlines():
        words = line.split()
        if len(words) == 5 and words[0] in SIDES + ("total",):
            counts[words[0]] = tuple(int(word) for word in words[1:])
    if set(counts) != set(SIDES) | {"total"}:
        raise CheckError(f"unparsed 'Pads per side' table in {path}")
    return counts


# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

def group_of(cell, port):
    if port is None:
        if cell not in SUPPLY_GROUPS:
            raise CheckError(f"pad cell {cell} has no port and is no supply pad")
        return SUPPLY_GROUPS[cell]
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise CheckError(f"port {port} belongs to no interface group")


def build_list(rtl_pads, units, die, def_pads, sizes):
    x0, y0, x1, y1 = die
    rows = []
    missing = sorted(set(rtl_pads) ^ set(def_pads))
    if missing:
        raise CheckError("pads not in both the RTL and the DEF: " + " ".join(missing))
    for name, (cell, x, y, orient) in def_pads.items():
        rtl_cell, port = rtl_pads[name]
        if rtl_cell != cell:
            raise CheckError(f"{name} is {rtl_cell} in the RTL and {cell} in the DEF")
        if cell not in sizes:
            raise CheckError(f"no LEF size of {cell}")
        width, height = (value * units for value in sizes[cell])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cx = x + width / 2
        cy = y + height / 2
        distance = {"north": y1 - cy, "south": cy - y0, "east": x1 - cx, "west": cx - x0}
        side = min(distance, key=distance.get)
        rows.append({"name": name, "cell": cell, "port": port, "group": group_of(cell, port),
                     "side": side, "x": cx / units, "y": cy / units})

    # North and south count from west to east, east and west from south to north
    for side in SIDES:
        along = "x" if side in ("north", "south") else "y"
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row[along])
        for index, row in enumerate(on_side, 1):
            row["index"] = index
    rows.sort(key=lambda row: (GROUP_ORDER.index(row["group"]), SIDES.index(row["side"]),
                               row["index"]))
    return rows


def check_list(rows, port_sides, link_side, counts):
    faults = []
    for row in rows:
        if row["port"] is None:
            continue
        base = re.sub(r"\[.*\]$", "", row["port"])
        key = re.sub(r"^link(\d)_", "link<f>_", base)
        if key not in port_sides:
            faults.append(f"port {row['port']} is not in the signal port table")
            continue
        expected = port_sides[key]
        if expected == "W/S":
            expected = link_side.get(re.match(r"link(\d)", base).group(1), "?")
        else:
            expected = SIDE_LETTER.get(expected, "?")
        if row["side"] != expected:
            faults.append(f"{row['port']} ({row['name']}) is on the {row['side']} side, "
                          f"the interface table puts it {expected}")

    kinds = {"signal": 0, "core supply": 1, "I/O supply": 2}
    found = {side: [0, 0, 0] for side in SIDES}
    for row in rows:
        kind = row["group"] if row["group"] in kinds else "signal"
        found[row["side"]][kinds[kind]] += 1
    for side in SIDES:
        total = sum(found[side])
        print(f"FIGURE padlist_{side:<6} signal {found[side][0]:>3}  core {found[side][1]:>3}  "
              f"io {found[side][2]:>3}  total {total:>3}  expected {counts[side][3]}")
        if tuple(found[side]) + (total,) != counts[side]:
            faults.append(f"{side} side has {found[side]} (signal, core, I/O) and {total} pads, "
                          f"the specification {list(counts[side])}")
    totals = [sum(found[side][k] for side in SIDES) for k in range(3)]
    print(f"FIGURE padlist_total  signal {totals[0]:>3}  core {totals[1]:>3}  io {totals[2]:>3}  "
          f"total {sum(totals):>3}  expected {counts['total'][3]}")
    if tuple(totals) + (sum(totals),) != counts["total"]:
        faults.append(f"totals {totals} differ from the specification {list(counts['total'])}")
    return faults


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def write_rst(rows, path):
    columns = ("Group", "Port", "Side", "Index", "Cell", "X (um)", "Y (um)")
    table = []
    for row in rows:
        port = f"``{row['port']}``" if row["port"] else row["name"].removeprefix("u_pad_")
        table.append((row["group"], port, row["side"], str(row["index"]), f"``{row['cell']}``",
                      f"{row['x']:.1f}", f"{row['y']:.1f}"))
    widths = [max(len(columns[i]), *(len(line[i]) for line in table)) for i in range(len(columns))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    title = "Yaffle-ROC pad list"
    out = [
        "=" * len(title), title, "=" * len(title), "",
        "This list is generated by ``checks/padlist.py`` from the top-level RTL and",
        "the placed pad ring of the layout, and is not edited by hand.",
        "", "1 Pads by group", "===============", "",
        "Each pad of the die is listed below by interface group. The index counts",
        "along its side, from west to east on the north and south sides and from",
        "south to north on the east and west sides. Coordinates are those of the",
        "pad cell's centre, with the die's lower left corner at the origin.",
        "", ".. table:: Pads by group", "",
        rule, line(columns), rule, *(line(cells) for cells in table), rule, "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(out))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rtl", default="rtl/yaffle_roc.sv")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--compare", help="committed list that must equal the generated one")
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.rtl, args.lef, args.interface, args.specification):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        units, die, def_pads = read_def_pads(args.def_file)
        rows = build_list(read_rtl_pads(args.rtl), units, die, def_pads, read_lef_sizes(args.lef))
        port_sides, link_side = read_interface_sides(args.interface)
        faults = check_list(rows, port_sides, link_side, read_side_counts(args.specification))
        write_rst(rows, args.rst)
        if args.compare:
            if not os.path.isfile(args.compare):
                faults.append(f"{args.compare} is missing")
            elif open(args.compare).read() != open(args.rst).read():
                faults.append(f"{args.compare} differs from the pad ring: run make padlist")
    except (CheckError, OSError, ValueError) as error:
        print(f"CHECK padlist ERROR {error}")
        return 1

    print(f"FIGURE padlist_pads     {len(rows)}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"CHECK padlist {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
