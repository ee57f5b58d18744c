#!/usr/bin/env python3
"""Fail on negative slack, router violations or unrouted nets in a stage report unless signoff/pending lists them."""

import argparse
import pathlib
import re
import sys


def pending_keys(level, check):
    keys = []
    path = pathlib.Path("signoff/pending")
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.append(fields[0])
    return [key for key in keys if key.split(":")[0] in (level, "*") and key.split(":")[1:2] == [check]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("level")
    parser.add_argument("--route", help="route.rpt of the routed stage")
    args = parser.parse_args()
    report, level = args.report, args.level
    text = pathlib.Path(report).read_text()
    setup = re.search(r"worst slack max\s+(-?[\d.]+)", text)
    hold = re.search(r"worst slack min\s+(-?[\d.]+)", text)
    if not setup or not hold:
        print(f"{report}: no worst slack lines")
        return 1
    figures = {"setup": float(setup.group(1)), "hold": float(hold.group(1))}
    waived = pending_keys(level, "slack")
    status = 0
    for kind, slack in figures.items():
        if slack >= 0:
            print(f"{level} {kind} slack {slack:.1f} ps")
        elif waived:
            print(f"{level} {kind} slack {slack:.1f} ps, pending as {', '.join(waived)}")
        else:
            print(f"{level} {kind} slack {slack:.1f} ps is negative and not pending")
            status = 1

    if args.route:
        route = pathlib.Path(args.route).read_text()
        waived = pending_keys(level, "routing")
        for label in ("router violations", "unrouted nets"):
            found = re.search(rf"^{label}\s+(\d+)\s*$", route, re.MULTILINE)
            if not found:
                print(f"{args.route}: no '{label}' line")
                status = 1
            elif int(found.group(1)) == 0:
                print(f"{level} {label} 0")
            elif waived:
                print(f"{level} {label} {found.group(1)}, pending as {', '.join(waived)}")
            else:
                print(f"{level} {label} {found.group(1)} and not pending")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
