#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into plain wires.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

text = open(args.netlist).read()

# PORT LIST
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    raise SystemExit(f"{args.netlist}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.ports if port not in names]
if missing:
    raise SystemExit(f"{args.netlist}: no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in args.ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
# A port that is also declared as a wire keeps only that declaration.
for port in args.ports:
    width = r"(\s+(?:\[[^\]]*\]\s*)?)"
    output = re.compile(r"^(\s*)output" + width + re.escape(port) + r"\s*;\n", re.M)
    wire = re.compile(r"^\s*wire" + width + re.escape(port) + r"\s*;", re.M)
    replacement = "" if wire.search(text) else r"\1wire\2" + port + ";\n"
    text, count = output.subn(replacement, text, count=1)
    if count != 1:
        raise SystemExit(f"{args.netlist}: {port} is not declared as an output")

open(args.copy, "w").write(text)
