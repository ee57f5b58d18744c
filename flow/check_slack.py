#!/usr/bin/env python3
"""Fail on negative setup or hold slack in a stage report unless signoff/pending lists it."""

import pathlib
import re
import sys


def pending_keys(level):
    keys = []
    path = pathlib.Path("signoff/pending")
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.append(fields[0])
    return [key for key in keys if key.split(":")[0] in (level, "*") and ":slack" in key]


def main():
    report, level = sys.argv[1], sys.argv[2]
    text = pathlib.Path(report).read_text()
    setup = re.search(r"worst slack max\s+(-?[\d.]+)", text)
    hold = re.search(r"worst slack min\s+(-?[\d.]+)", text)
    if not setup or not hold:
        print(f"{report}: no worst slack lines")
        return 1
    figures = {"setup": float(setup.group(1)), "hold": float(hold.group(1))}
    waived = pending_keys(level)
    status = 0
    for kind, slack in figures.items():
        if slack >= 0:
            print(f"{level} {kind} slack {slack:.1f} ps")
        elif waived:
            print(f"{level} {kind} slack {slack:.1f} ps, pending as {', '.join(waived)}")
        else:
            print(f"{level} {kind} slack {slack:.1f} ps is negative and not pending")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
