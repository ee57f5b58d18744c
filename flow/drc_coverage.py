#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
GATE = (7, 0)


# A window's file keeps every shape near it whole, and rails and straps run
# across the die, so the window is placed by its gate shapes, which belong to
# the cells inside it.
def window_index(path, columns, lines, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    gates = db.Region(top.begin_shapes_rec(layout.layer(*GATE)))
    if gates.is_empty():
        raise SystemExit(f"{path}: no gate shape, so the window cannot be placed")
    center = gates.bbox().to_dtype(layout.dbu).center()
    column = min(columns - 1, int(center.x / (width / columns)))
    line = min(lines - 1, int(center.y / (height / lines)))
    return column, line


def drc_verdict(folder):
    log = folder.with_suffix(".log")
    if not log.exists():
        raise SystemExit(f"{log}: no log of the run")
    found = re.search(r"^(PASS|FAIL)\s+drc\s+(.*)$", log.read_text(), re.M)
    if not found:
        raise SystemExit(f"{log}: no drc line")
    return found.group(1), found.group(2)


def main():
    parser = argparse.ArgumentParser(description="10 um windows of a die checked by drc runs")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="--out folders of drc runs")
    options = parser.parse_args()

    columns = math.ceil(options.width / WINDOW_UM)
    lines = math.ceil(options.height / WINDOW_UM)
    covered = {}
    failed = False
    for folder in options.runs:
        files = sorted((folder / "drc").glob("window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no window was written")
        verdict, text = drc_verdict(folder)
        failed |= verdict != "PASS"
        markers = folder / "drc" / "violations.txt"
        stock = sum(1 for _ in markers.open()) if markers.exists() else 0
        # Over the SRAMs or the keep-out few cells lie inside a window, and
        # two windows can then be placed on one square: only the squares
        # found are counted as covered.
        indices = {window_index(path, columns, lines, options.width, options.height) for path in files}
        for index in indices:
            covered.setdefault(index, []).append(folder.name)
        print(f"{folder.name}: {verdict} {text}; {len(files)} windows placed on {len(indices)} squares;"
              f" {stock} markers of the stock rules")

    total = columns * lines
    print(f"covered {len(covered)} of {total} windows ({columns} x {lines}) in {len(options.runs)} runs")
    for line in reversed(range(lines)):
        print("".join("#" if (column, line) in covered else "." for column in range(columns)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
