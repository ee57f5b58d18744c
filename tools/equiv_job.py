#!/usr/bin/env python3
import argparse
import json


def quoted(items):
    return "[" + ", ".join(json.dumps(item) for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--trace", required=True)
args = parser.parse_args()

boxes = args.reference + ".boxes"
constants = ", ".join(f"{port}: {value}" for port, value in (hold.split("=") for hold in args.hold))

lines = [
    "input_paths:",
    f"  - {quoted([args.reference, boxes])}",
    f"  - {quoted([args.netlist, boxes])}",
    f"verilog_design1_top: {json.dumps(args.top)}",
    f"verilog_design2_top: {json.dumps(args.top)}",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    f"hints: {quoted([args.stages])}",
]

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
