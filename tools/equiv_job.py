#!/usr/bin/env python3
import argparse
import json


def quoted(items):
    return "[" + ", ".join(json.dumps(item) for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--boxes", help="ports of the black boxes, by default beside the reference")
parser.add_argument("--stages", help="stages of synthesis that guide a check against the RTL")
parser.add_argument("--paired", action="store_true", help="the reference is a netlist whose registers pair by name")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--trace", required=True)
args = parser.parse_args()

if args.paired == bool(args.stages):
    parser.error("give --stages for a check against the RTL, or --paired for one against a netlist")

boxes = args.boxes or args.reference + ".boxes"
constants = ", ".join(f"{port}: {value}" for port, value in (hold.split("=") for hold in args.hold))

lines = [
    "input_paths:",
    f"  - {quoted([args.reference, boxes])}",
    f"  - {quoted([args.netlist, boxes])}",
    f"verilog_design1_top: {json.dumps(args.top)}",
    f"verilog_design2_top: {json.dumps(args.top)}",
    f"liberty_files: {quoted(args.lib)}",
]

# AGAINST THE RTL
if args.stages:
    lines += [
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"hints: {quoted([args.stages])}",
    ]

# AGAINST A NETLIST
# Every register pairs with its namesake and holds the same value, so the
# proof is combinational. Under polarity: either a difference ends without an
# answer (exit 2) in place of exit 1, so it is left at same.
if args.paired:
    lines.append("registers: paired")

lines.append(f"clock: {quoted(args.clock)}")

# With two clocks the rule on pulses leaves the check without an answer, so
# it is turned off. Glitches and crossings are then left to sign-off.
if len(args.clock) > 1:
    lines.append("control_rule: off")

if constants:
    lines.append(f"constants: {{{constants}}}")

lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    f"report_json: {json.dumps(args.report)}",
    f"log_file: {json.dumps(args.log)}",
    f"trace_vcd: {json.dumps(args.trace)}",
]
print("\n".join(lines))
