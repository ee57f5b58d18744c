#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import InputError, read_instances, read_lef, signal_pins

LIMIT = 0.25
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST",
                        help="a level and its latest netlist, Verilog or DEF")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    failed = False
    print(f"{'level':12s} {'cells':>7s} {'SLVT':>6s} {'share %':>8s} {'LVT':>7s} {'RVT':>7s} {'other':>6s} "
          f"{'no signal':>9s} {'SLVT of the rest %':>18s}  netlist")
    for level in args.level:
        name, _, path = level.partition("=")
        if not path:
            raise InputError(f"--level {level}: NAME=NETLIST expected")
        instances = read_instances(path)
        if not instances:
            raise InputError(f"{path}: no cell instances")

        # Every instance counts. Fill and tap cells have no signal pin and are
        # also counted apart, so that the share without them shows too.
        counts = {vt: 0 for vt in VT_NAMES.values()}
        other = 0
        physical = 0
        functional_slvt = 0
        for instance, cell in instances.items():
            if cell not in macros:
                raise InputError(f"{path}: {instance} is a {cell}, which no LEF defines")
            match = VT_SUFFIX.search(cell)
            if match:
                counts[VT_NAMES[match.group(1)]] += 1
            elif macros[cell]["class"] and macros[cell]["class"].startswith("BLOCK"):
                other += 1
            else:
                raise InputError(f"{path}: {cell} is neither a cell of a known threshold nor a macro")
            if not signal_pins(macros[cell]):
                physical += 1
            elif match and match.group(1) == "SL":
                functional_slvt += 1
        total = len(instances)
        share = counts["SLVT"] / total
        rest = functional_slvt / (total - physical)
        print(f"{name:12s} {total:7d} {counts['SLVT']:6d} {100 * share:8.2f} {counts['LVT']:7d} {counts['RVT']:7d} "
              f"{other + counts['SRAM']:6d} {physical:9d} {100 * rest:18.2f}  {path}")
        if share > LIMIT or rest > LIMIT:
            failed = True

    print("Every instance in the netlist is counted, with fill, taps, tie cells, SRAMs and tiles. "
          "The last share leaves out the cells without a signal pin (fill and taps).")
    if failed:
        print(f"FAIL SLVT share above {100 * LIMIT:.0f} %")
        return 1
    print(f"PASS SLVT share at most {100 * LIMIT:.0f} % at every level")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"FAIL SLVT share: {error}")
        sys.exit(1)
