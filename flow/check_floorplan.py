#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

EDGE_FLIPS = {
    "N": {},
    "FN": {"west": "east", "east": "west"},
    "FS": {"north": "south", "south": "north"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


# SETTINGS AND SOURCES

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+top_(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value.split() if " " in value else value
    return settings


def scan_chains(package):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(package).read()):
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, TypeError):
            continue
    return values["SCAN_CHAINS"]


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = pin = None
        use_signal = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use_signal = True
            elif words[0] == "USE" and pin:
                use_signal = words[1] == "SIGNAL"
            elif words[0] == "RECT" and pin and use_signal:
                x1, y1, x2, y2 = map(float, words[-4:])
                macros[name]["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def pin_edge(macro):
    width, height = macro["size"]
    xs = [x for x, _ in macro["pins"]]
    ys = [y for _, y in macro["pins"]]
    if max(xs) < width / 10:
        return "west"
    if min(xs) > width * 9 / 10:
        return "east"
    if max(ys) < height / 10:
        return "south"
    if min(ys) > height * 9 / 10:
        return "north"
    return "several"


# DEF

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": [], "special": [], "vias": {},
              "blockages": []}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for body in section("VIAS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if match:
            design["vias"][match.group(1)] = set(re.findall(r"\b(M\d+)\b", match.group(2)))

    for body in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    for body in section("PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        rest = match.group(2)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        box = None
        if place and layer:
            x, y = int(place.group(2)), int(place.group(3))
            x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
            box = (x + x1, y + y1, x + x2, y + y2)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        net = re.search(r"\+\s+NET\s+(\S+)", rest)
        design["pins"][match.group(1).replace("\\", "")] = {
            "box": box,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1).replace("\\", "") if net else None,
        }

    for body in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        rest = match.group(2)
        routing = rest.find("+ ROUTED")
        connections = rest if routing < 0 else rest[:routing]
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        if routing >= 0:
            design["wires"] += wire_boxes(rest[routing:], design["vias"], name)

    for body in section("SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if match:
            design["special"] += wire_boxes(match.group(2), design["vias"], match.group(1))

    for body in section("BLOCKAGES").split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if rect:
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in body else None)
            design["blockages"].append((kind, tuple(int(v) for v in rect.groups())))
    return design


# Boxes of the wires and vias of one net, as (net, layer, box); a via counts
# on each metal it joins.
def wire_boxes(routing, vias, net):
    boxes = []
    for statement in re.split(r"\+\s+ROUTED|\bNEW\b|\+\s+FIXED|\+\s+COVER", routing):
        words = re.findall(r"\(|\)|[^\s()]+", statement)
        if not words or not re.fullmatch(r"M\d+|Pad", words[0]):
            continue
        layer = words[0]
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        points = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
            elif points and words[index] in vias:
                x, y = points[-1]
                for via_layer in vias[words[index]]:
                    boxes.append((net, via_layer, (x, y, x, y)))
                index += 1
            elif points and re.match(r"(?i)via(\d)_?(\d)", words[index]):
                x, y = points[-1]
                for number in re.match(r"(?i)via(\d)_?(\d)", words[index]).groups():
                    boxes.append((net, f"M{number}", (x, y, x, y)))
                index += 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            boxes.append((net, layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        if len(points) == 1:
            x, y = points[0]
            boxes.append((net, layer, (x, y, x, y)))
    return boxes


# GEOMETRY

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x1 and box[2] >= x2)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (x2 - x1)
    return area


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} {detail}")
        if not ok:
            self.failed += 1


def placed_box(component, macros, units):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed top to its floorplan targets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", default="flow/top_settings.tcl")
    parser.add_argument("--limits", default="signoff/capella_ssd.limits.toml")
    parser.add_argument("--package", default="rtl/capella_pkg.sv")
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and tile LEF files")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    macros = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    report = Report()

    sram_cell = settings["sram_cell"]
    tile_cell = settings["tile_cell"]
    srams = {name: c for name, c in design["components"].items() if c["master"] == sram_cell}
    tiles = {name: c for name, c in design["components"].items() if c["master"] == tile_cell}
    unplaced = [name for name, c in design["components"].items() if c["place"] is None]
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    report.result("components", not unplaced and not unknown and len(srams) == 12 and len(tiles) == 8,
                  f"{len(design['components'])} components with {len(srams)} SRAMs and {len(tiles)} tiles, "
                  f"{len(unplaced)} unplaced, masters without LEF: {unknown[:3]}")
    if unknown or unplaced:
        return 1

    # OUTLINE
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result("aspect", abs(aspect / settings["aspect"] - 1) <= settings["aspect_tolerance"],
                  f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, {aspect:.3f}:1, "
                  f"target {settings['aspect']:.2f}:1 +- {100 * settings['aspect_tolerance']:.0f} %")

    # KEEP-OUT
    size = round(settings["keepout_size"] * units)
    centre = (die[0] + die[2]) // 2
    keepout = (centre - size // 2, die[3] - size, centre + size // 2, die[3])
    intruders = [name for name, c in design["components"].items()
                 if overlaps(placed_box(c, macros, units), keepout)]
    low_layers = {f"M{n}" for n in range(1, 8)}

    signal_wires = [net for net, layer, box in design["wires"] if layer in low_layers and overlaps(box, keepout)]
    straps = [net for net, layer, box in design["special"] if layer in low_layers and overlaps(box, keepout)]
    pins = [name for name, p in design["pins"].items() if p["box"] and overlaps(p["box"], keepout)]
    blocked_layers = {kind for kind, box in design["blockages"]
                      if kind and box[0] <= keepout[0] and box[1] <= keepout[1]
                      and box[2] >= keepout[2] and box[3] >= keepout[3]}
    missing = sorted((set(settings["keepout_layers"]) | {"PLACEMENT"}) - blocked_layers)
    report.result("keep-out", not (intruders or signal_wires or straps or pins or missing),
                  f"{len(intruders)} cells {intruders[:3]}, {len(signal_wires)} signal wires, "
                  f"{len(straps)} straps on M1 to M7, {len(pins)} pins, blockages missing: {missing}")

    # UTILIZATION
    halo = round(settings["sram_halo"] * units)
    blocked = []
    for name, component in srams.items():
        box = placed_box(component, macros, units)
        edge = pin_edge(macros[sram_cell])
        edge = EDGE_FLIPS[component["place"][2]].get(edge, edge)
        left = 0 if edge == "west" else halo
        right = 0 if edge == "east" else halo
        blocked.append((box[0] - left, box[1] - halo, box[2] + right, box[3] + halo))
    blocked.append(keepout)
    placed_area = 0.0
    for component in design["components"].values():
        if component["master"] == sram_cell:
            continue
        width, height = macros[component["master"]]["size"]
        placed_area += width * height
    free = ((die[2] - die[0]) * (die[3] - die[1]) - union_area(blocked)) / units / units
    utilization = placed_area / free
    target = settings["utilization"]
    tolerance = settings["utilization_tolerance"]
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{100 * utilization:.1f} % ({placed_area:.0f} of {free:.0f} um2), "
                  f"target {100 * target:.0f} +- {100 * tolerance:.0f} %")

    # PIN SIDES
    def side_of(box):
        sides = [side for side, hit in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                         ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if hit]
        return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"

    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
        wanted = "south" if any(fnmatch.fnmatch(base, p) for p in settings["south_ports"]) else \
                 "east" if chain and chain.group(1) in settings["east_chains"] else \
                 "west" if any(fnmatch.fnmatch(base, p) for p in settings["west_ports"]) else None
        side = side_of(pin["box"]) if pin["box"] else "unplaced"
        if wanted is None or side != wanted:
            wrong.append(f"{name} {side}")
    report.result("pin sides", not wrong,
                  f"{len(design['pins'])} pins, {len(wrong)} off their side {wrong[:4]}")

    # MACRO ORIENTATION
    faults = []
    ordered = sorted(srams.items(), key=lambda item: item[1]["place"][0])
    channel = round(settings["pin_channel"] * units)
    for (west_name, west), (east_name, east) in zip(ordered[0::2], ordered[1::2]):
        native = pin_edge(macros[sram_cell])
        west_edge = EDGE_FLIPS[west["place"][2]].get(native, native)
        east_edge = EDGE_FLIPS[east["place"][2]].get(native, native)
        gap = placed_box(east, macros, units)[0] - placed_box(west, macros, units)[2]
        if west_edge != "east" or east_edge != "west" or abs(gap - channel) > units // 10:
            faults.append(f"{west_name}/{east_name} {west_edge}/{east_edge} gap {gap / units:.2f}")
    band_centre = sum(placed_box(c, macros, units)[1] + placed_box(c, macros, units)[3]
                      for c in srams.values()) / 2 / len(srams)
    native = pin_edge(macros[tile_cell])
    for name, tile in tiles.items():
        box = placed_box(tile, macros, units)
        edge = EDGE_FLIPS[tile["place"][2]].get(native, native)
        wanted = "south" if box[1] > band_centre else "north"
        if edge != wanted:
            faults.append(f"{name} pins {edge}")
    report.result("orientation", not faults,
                  f"{len(ordered) // 2} SRAM pairs and {len(tiles)} tiles, faults: {faults[:4]}")

    # PLAIN CHANNELS
    rows = {}
    for name, tile in tiles.items():
        box = placed_box(tile, macros, units)
        rows.setdefault(box[1], []).append(box)
    widths = []
    for boxes in rows.values():
        boxes.sort()
        widths += [(right[0] - left[2]) / units for left, right in zip(boxes, boxes[1:])
                   if right[0] - left[2] < settings["central_gap"] * units]
    report.result("tile channels", bool(widths) and max(widths) <= settings["tile_channel"] + 1e-6,
                  f"plain channels between tiles {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um, "
                  f"at most {settings['tile_channel']:.0f}")

    # ROUTING LAYERS
    top_layer = layer_number(limits["routing"]["top_layer"])
    flow_top = layer_number(settings["signal_layers"].split("-")[1])
    supply = {layer_number(layer) for layer in settings["supply_layers"]}
    above = sorted({layer for net, layer, box in design["wires"]
                    if layer_number(layer) is not None and layer_number(layer) > top_layer})
    pin_layers = sorted({p["layer"] for p in design["pins"].values()
                         if p["use"] not in ("POWER", "GROUND") and p["layer"]
                         and layer_number(p["layer"]) > top_layer})
    ok = flow_top <= top_layer and min(supply) > top_layer and not above and not pin_layers
    report.result("layers", ok,
                  f"flow signals to M{flow_top}, limit M{top_layer}, supply only on "
                  f"{settings['supply_layers']}, signal wires above the limit {above}, pins {pin_layers}")

    # SCAN CHAINS
    expected = scan_chains(args.package)
    ports_in = sum(1 for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    ports_out = sum(1 for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name))
    complete = trace_chains(design, expected)
    report.result("scan chains", ports_in == ports_out == expected and complete == expected,
                  f"{expected} expected, {ports_in} in and {ports_out} out ports, {complete} traced from "
                  f"scan_in to scan_out")
    return 1 if report.failed else 0


# Chains that run from scan_in[k] through tiles, scan flops, and the buffers
# and inverters between them, to scan_out[k]. A flop's output may also feed
# logic through buffers, so each link is searched breadth first through
# buffers and inverters alone.
def trace_chains(design, count):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    masters = {name: c["master"] for name, c in design["components"].items()}

    def next_link(net, chain):
        queue, seen = [net], {net}
        while queue:
            current = queue.pop(0)
            connections = design["nets"].get(current, [])
            if ("PIN", f"scan_out[{chain}]") in connections:
                return "end"
            for inst, pin in connections:
                if pin == "SI":
                    return pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
                if pin.startswith("scan_in[") and inst != "PIN":
                    return pin_net.get((inst, pin.replace("scan_in", "scan_out")))
            for inst, pin in connections:
                following = pin_net.get((inst, "Y"))
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", masters.get(inst, "")) and following not in seen:
                    seen.add(following)
                    queue.append(following)
        return None

    complete = 0
    for chain in range(count):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        for _ in range(100000):
            if net is None:
                break
            net = next_link(net, chain)
            if net == "end":
                complete += 1
                break
    return complete


if __name__ == "__main__":
    sys.exit(main())
