#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import InputError, placed_box, read_def, read_lef, read_lef_sites, row_box, signal_pins

# Orientation of a macro in DEF, as the edges it swaps.
EDGE_FLIPS = {
    "N": {}, "FN": {"west": "east", "east": "west"},
    "FS": {"north": "south", "south": "north"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+top_(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_edge(macro):
    width, height = macro["size"]
    centres = [centre for name in signal_pins(macro) for centre in macro["pins"][name]["centres"]]
    if not centres:
        raise InputError("the SRAM LEF has no signal pin shapes")
    xs = [x for x, _ in centres]
    ys = [y for _, y in centres]
    for edge, held in (("west", max(xs) < width / 10), ("east", min(xs) > width * 9 / 10),
                       ("south", max(ys) < height / 10), ("north", min(ys) > height * 9 / 10)):
        if held:
            return edge
    raise InputError("the SRAM pins are not on one edge")


# Standard cells of a layout and their area, with every component placed and
# known. Fill cells are left out of the area.
def cell_area(design, macros, blocks):
    units = design["units"]
    area = 0.0
    cells = 0
    fill = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in macros:
            raise InputError(f"{design['path']}: {name} is a {master}, which no LEF defines")
        if component["place"] is None:
            raise InputError(f"{design['path']}: {name} is not placed")
        if master in blocks:
            continue
        if macros[master]["class"] == "CORE SPACER":
            fill += 1
            continue
        width, height = macros[master]["size"]
        area += width * height
        cells += 1
    return cells, fill, area


def outside(design, macros, boundary):
    return [name for name, component in design["components"].items()
            if not inside(placed_box(component, macros, design["units"]), boundary)]


def main():
    parser = argparse.ArgumentParser(description="Utilization of the tile and of the top.")
    parser.add_argument("--tile", required=True, metavar="DEF")
    parser.add_argument("--top", required=True, metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/top_settings.tcl")
    parser.add_argument("--tile-target", type=float, required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    sites = read_lef_sites(args.lef)
    settings = read_settings(args.settings)
    sram_cell = settings["sram_cell"]
    tile_cell = settings["tile_cell"]

    # TILE
    tile = read_def(args.tile, nets=False)
    units = tile["units"]
    core = row_box(tile, sites)
    strays = outside(tile, macros, core)
    if strays:
        raise InputError(f"{args.tile}: {len(strays)} cells lie outside the core, such as {strays[0]}")
    cells, fill, area = cell_area(tile, macros, set())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    tile_row = ("ssd_tile", args.tile, cells, fill, area, core_area, args.tile_target)

    # TOP
    # The top's floorplan makes its core the whole die.
    top = read_def(args.top, nets=False)
    units = top["units"]
    die = top["die"]
    strays = outside(top, macros, die)
    if strays:
        raise InputError(f"{args.top}: {len(strays)} cells lie outside the core, such as {strays[0]}")

    halo = round(float(settings["sram_halo"]) * units)
    native = pin_edge(macros[sram_cell])
    blocked = []
    srams = 0
    tiles = 0
    for component in top["components"].values():
        if component["master"] == tile_cell:
            tiles += 1
        if component["master"] != sram_cell:
            continue
        srams += 1
        box = placed_box(component, macros, units)
        edge = EDGE_FLIPS.get(component["place"][2])
        if edge is None:
            raise InputError(f"{args.top}: SRAM orientation {component['place'][2]} is not handled")
        edge = edge.get(native, native)
        left = 0 if edge == "west" else halo
        right = 0 if edge == "east" else halo
        bottom = 0 if edge == "south" else halo
        upper = 0 if edge == "north" else halo
        blocked.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + upper))
    size = round(float(settings["keepout_size"]) * units)
    centre = (die[0] + die[2]) // 2
    keepout = (centre - size // 2, die[3] - size, centre + size // 2, die[3])
    blocked.append(keepout)
    if srams != 12 or tiles != 8:
        raise InputError(f"{args.top}: {srams} SRAMs and {tiles} tiles, 12 and 8 expected")

    intruders = [name for name, component in top["components"].items()
                 if overlaps(placed_box(component, macros, units), keepout)]
    if intruders:
        raise InputError(f"{args.top}: {len(intruders)} cells in the keep-out, such as {intruders[0]}")

    cells, fill, area = cell_area(top, macros, {sram_cell})
    tile_area = macros[tile_cell]["size"][0] * macros[tile_cell]["size"][1]
    free = ((die[2] - die[0]) * (die[3] - die[1]) - union_area(blocked)) / units ** 2
    top_row = ("capella_ssd", args.top, cells - tiles, fill, area, free, float(settings["utilization"]))

    print(f"{'level':12s} {'cells':>7s} {'fill':>6s} {'area um2':>9s} {'free um2':>9s} {'util %':>7s} {'target %':>8s}  layout")
    for level, path, count, fill, used, free_area, target in (tile_row, top_row):
        print(f"{level:12s} {count:7d} {fill:6d} {used:9.0f} {free_area:9.0f} {100 * used / free_area:7.1f} "
              f"{100 * target:8.0f}  {path}")
    print(f"The tile counts its cells over its core. The top counts its cells and {tiles} tiles of "
          f"{tile_area:.1f} um2 over the die less the SRAMs, their halos and the keep-out. Fill is left out, "
          f"taps and tie cells are counted.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, KeyError, OSError) as error:
        print(f"FAIL utilization: {error}")
        sys.exit(1)
