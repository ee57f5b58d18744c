#!/usr/bin/env python3
"""Writes runs/signoff.csv from the report.json of each level's last whole
sign-off run: the verdict, then every figure, one row each."""
import argparse
import csv
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="report.json of each level, in order")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

rows = []
for path in arguments.reports:
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_record: {path}: {error}")
    for key in ("name", "verdict", "figures", "not_run"):
        if key not in report:
            sys.exit(f"signoff_record: {path} has no {key}")
    if report["not_run"]:
        sys.exit(f"signoff_record: {path} is not a whole run; not run: {', '.join(report['not_run'])}")
    rows.append((report["name"], "verdict", report["verdict"]))
    for figure, value in sorted(report["figures"].items()):
        rows.append((report["name"], figure, f"{value:.6g}" if isinstance(value, float) else value))

with open(arguments.out, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(("name", "figure", "value"))
    writer.writerows(rows)
print(f"{len(rows)} rows written to {arguments.out}")
