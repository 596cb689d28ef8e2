#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Proves a layout netlist equal to the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
here=$(dirname "$(realpath "$0")")

# eqcheck refuses inputs in its own folder and paths through links, so
# everything is copied one folder below a real working folder
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$work/ref.v.boxes" "$work/in/"
cp -r "$stages" "$work/in/st"

# Scan outputs left the reference; they and their pads also leave a copy of
# the netlist, and the pads, which the RTL keeps, leave the reference. The
# scan enable pad becomes a wire in both, so that the held port reaches the
# scan flops and the clock gates' test enable rather than the free output
# of a box.
python3 - "$netlist" "$work/in/net.v" "$work/ref.v" "$work/in/ref.v" <<'PYTHON'
import re
import sys

def cell(name):
    return re.compile(r"^[ \t]*\w+[ \t]+" + name + r"[ \t]*\(([^;]*)\);\n", re.M)

scan_out_pads = cell(r"u_pad_scan_out_\d+")
enable_pad = cell(r"u_pad_scan_en")

def enable_wire(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    return "  assign " + pins["p2c"] + " = " + pins["pad"] + ";\n"

text = open(sys.argv[1]).read()
header, rest = text.split(");", 1)
ports = [port for port in header.split("(", 1)[1].split(",") if port.strip() != "scan_out"]
header = header.split("(", 1)[0] + "(" + ",".join(ports)
rest = re.sub(r"\boutput\s+\[3:0\]\s+scan_out;", "wire [3:0] scan_out;", rest, count=1)
rest = enable_pad.sub(enable_wire, scan_out_pads.sub("", rest), count=1)
open(sys.argv[2], "w").write(header + ");" + rest)

reference = open(sys.argv[3]).read()
open(sys.argv[4], "w").write(enable_pad.sub(enable_wire, scan_out_pads.sub("", reference), count=1))
PYTHON

libs=$(sed "s/.*/'&'/" "$work/libs.txt" | paste -sd, -)
sed -e "s|@TOP@|$BLOCK|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" \
  "$here/eqcheck.job" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
