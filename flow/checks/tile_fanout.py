#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_files import InputError, read_def, read_lef, read_liberty_kinds, signal_pins

LIMIT = 2


def main():
    parser = argparse.ArgumentParser(description="Tiles reached by each register of the top.")
    parser.add_argument("def_file", metavar="DEF", help="the top's latest layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tile-cell", default="ssd_tile")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    kinds = read_liberty_kinds(args.liberty)
    design = read_def(args.def_file)
    components = design["components"]

    tiles = {}
    for name, component in components.items():
        if component["master"] == args.tile_cell:
            match = re.fullmatch(r"u_tile(\d+)", name)
            if not match:
                raise InputError(f"tile instance {name} is not named u_tileN")
            tiles[name] = int(match.group(1))
    if sorted(tiles.values()) != list(range(8)):
        raise InputError(f"tiles found: {sorted(tiles)}; u_tile0 to u_tile7 expected")

    # CONNECTIVITY
    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        master = components[instance]["master"]
        if master not in macros:
            raise InputError(f"{instance} is a {master}, which no LEF defines")
        if pin not in macros[master]["pins"]:
            raise InputError(f"{instance} has no pin {pin} in its LEF")
        return macros[master]["pins"][pin]["direction"]

    # Taps and fill have no Liberty view and no signal pin.
    for name, component in components.items():
        master = component["master"]
        if master not in macros:
            raise InputError(f"{name} is a {master}, which no LEF defines")
        if master in kinds or macros[master]["class"].startswith("BLOCK") or not signal_pins(macros[master]):
            continue
        raise InputError(f"{name} is a {master}, which no Liberty file defines")

    net_of = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in components:
                raise InputError(f"net {net} names the unknown instance {instance}")
            if (instance, pin) in net_of:
                raise InputError(f"{instance}/{pin} is on two nets")
            net_of[(instance, pin)] = net
            if direction(instance, pin) == "INPUT":
                loads[net].append((instance, pin))

    def outputs(instance):
        master = macros[components[instance]["master"]]
        return [pin for pin, shape in master["pins"].items()
                if shape["direction"] == "OUTPUT" and (instance, pin) in net_of]

    # Tiles and tile pins reached from one net through buffers and inverters.
    def reach(net):
        found = set()
        pins = set()
        pending = [net]
        seen = {net}
        while pending:
            for instance, pin in loads[pending.pop()]:
                if instance in tiles:
                    found.add(tiles[instance])
                    pins.add((instance, pin))
                elif kinds.get(components[instance]["master"]) in ("buffer", "inverter"):
                    for output in outputs(instance):
                        following = net_of[(instance, output)]
                        if following not in seen:
                            seen.add(following)
                            pending.append(following)
        return found, pins

    # REGISTERS
    reached = {}
    driven = set()
    registers = 0
    for name, component in components.items():
        if kinds.get(component["master"]) != "register":
            continue
        registers += 1
        found = set()
        for output in outputs(name):
            tiles_found, pins = reach(net_of[(name, output)])
            found |= tiles_found
            driven |= pins
        if found:
            reached[name] = found
    if not registers:
        raise InputError("no registers in the layout")

    tile_inputs = [(instance, pin) for instance in tiles
                   for pin, shape in macros[args.tile_cell]["pins"].items()
                   if shape["direction"] == "INPUT" and shape["use"] not in ("POWER", "GROUND")]
    others = Counter(re.sub(r"\[\d+\]$", "", pin) for instance, pin in tile_inputs
                     if (instance, pin) not in driven)
    if not reached or any(not any(instance == tile for instance, _ in driven) for tile in tiles):
        raise InputError("some tile has no input pin driven by a register of the top")

    spread = Counter(len(found) for found in reached.values())
    worst = max(reached, key=lambda name: (len(reached[name]), name))
    print(f"layout       {args.def_file}")
    print(f"registers    {registers}, of which {len(reached)} drive tile pins")
    print("tiles each   " + ", ".join(f"{count} tiles: {spread[count]}" for count in sorted(spread)))
    print(f"tile inputs  {len(driven)} of {len(tile_inputs)} driven by registers; the rest: "
          + ", ".join(f"{pin} {count}" for pin, count in sorted(others.items())))
    print(f"worst        {worst} drives pins in {len(reached[worst])} tiles "
          f"({', '.join(f'u_tile{tile}' for tile in sorted(reached[worst]))})")
    over = sorted(name for name, found in reached.items() if len(found) > LIMIT)
    if over:
        for name in over[:20]:
            print(f"over         {name}: {len(reached[name])} tiles")
        print(f"FAIL {len(over)} registers drive pins in more than {LIMIT} tiles")
        return 1
    print(f"PASS every register drives pins in at most {LIMIT} tiles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"FAIL tile fanout: {error}")
        sys.exit(1)
