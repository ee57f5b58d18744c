import mmap
import re
import sys
import pya

failures = []


def check(passed, message):
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


# DEF AND LEF
with open(globals()["def"]) as source:
    text = source.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
def_units = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M).group(1))
die = [int(value) for value in re.search(
    r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
del text

placed_masters = set(macros.split())
placements = {}
unplaced = []
for statement in components.split(";"):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-" or fields[2] not in placed_masters:
        continue
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if place is None:
        unplaced.append(fields[1])
        continue
    placements[fields[1].replace("\\", "")] = (fields[2], int(place.group(1)), int(place.group(2)), place.group(3))
check(not unplaced, f"{len(placements)} macros placed in the DEF: {' '.join(unplaced[:10])}")

sizes = {}
for name in lefs.split():
    with open(name) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro in placed_masters and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro in placed_masters and words[:1] == ["ORIGIN"]:
                check(float(words[1]) == 0 and float(words[2]) == 0, f"{macro} has its LEF origin at 0 0")
check(placed_masters <= set(sizes), f"every placed master has a LEF size: {' '.join(sorted(placed_masters - set(sizes)))}")

# CELL NAMES
# Read from the stream's own records, since a reader merges cells of one name.
names = []
references = set()
ended = False
with open(gds, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4:
            break
        if record == 0x06:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode())
        if record == 0x12:
            references.add(data[position + 4:position + length].rstrip(b"\0").decode())
        if record == 0x04:
            ended = True
            break
        position += length
check(ended, f"the stream ends with its library end record ({len(names)} cells)")
counts = {}
for name in names:
    counts[name] = counts.get(name, 0) + 1
repeated = sorted(name for name, count in counts.items() if count > 1)
check(not repeated, f"cell names are unique: {' '.join(repeated[:10])}")

# A black box is referenced by name and has no structure in the stream.
undefined = references - set(names)
stray = sorted(undefined - set(blackboxes.split()))
check(not stray, f"every referenced cell but the black boxes ({' '.join(sorted(undefined))}) is defined: {' '.join(stray[:10])}")

# TOP CELL
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
check(len(tops) == 1 and tops[0].name == design, f"the only top cell is {design}: {' '.join(cell.name for cell in tops)}")
top = layout.cell(design)
if top is None:
    print(f"{len(failures)} failed, and {gds} has no cell {design}")
    sys.exit(1)
shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
check(shapes > 0 and top.child_instances() > 0, f"{design} holds {shapes} shapes and {top.child_instances()} instances")

scale = 1.0 / (def_units * layout.dbu)
die_box = pya.Box(*[round(value * scale) for value in die])
outline = layout.find_layer(235, 0)
outlines = [shape.bbox() for shape in top.shapes(outline).each()] if outline is not None else []
check(outlines == [die_box], f"{design} has the die outline {die_box} on 235/0: {' '.join(str(box) for box in outlines)}")
print(f"      {design} extends over {top.bbox()}")

# MACRO PLACES
# DEF places a macro by the lower left corner of its outline after the
# orientation. The LEF size gives the outline, since an SRAM cell is empty.
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
found = {}
unnamed = 0
for instance in top.each_inst():
    master = layout.cell(instance.cell_index).name
    if master not in placed_masters:
        continue
    name = instance.property(1)
    if name is None or name in found or instance.is_regular_array():
        unnamed += 1
        continue
    found[name] = (master, instance.trans)
check(unnamed == 0, f"every macro instance is single and has a name of its own ({unnamed} not)")
check(set(found) == set(placements), f"{len(found)} macro instances in the GDS, {len(placements)} in the DEF")

for name, (master, x, y, orientation) in sorted(placements.items()):
    width, height = (round(value * def_units * scale) for value in sizes[master])
    rotation, mirror = orientations[orientation]
    turned = pya.Trans(rotation, mirror, 0, 0) * pya.Box(0, 0, width, height)
    expected = pya.Trans(rotation, mirror, round(x * scale) - turned.left, round(y * scale) - turned.bottom)
    actual = found.get(name, (None, None))
    check(actual == (master, expected), f"{name} {master} {orientation} at ({x} {y}): {actual[1]}")

# BLOCK LAYOUTS
# The comparison counts a layer that only one of the two layouts has as a
# difference, so both get every layer first.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for source, target in ((layout, block), (block, layout)):
        for index in source.layer_indexes():
            info = source.get_info(index)
            if target.find_layer(info.layer, info.datatype) is None:
                target.layer(info.layer, info.datatype)
    inside = layout.cell(block_top.name)
    same = inside is not None and pya.LayoutDiff().compare(
        inside, block_top, pya.LayoutDiff.Silent | pya.LayoutDiff.SmartCellMapping)
    check(same, f"{block_top.name} equals its own GDS {path}")
    width, height = sizes.get(block_top.name, (0, 0))
    block_outline = pya.Box(0, 0, round(width * def_units * scale), round(height * def_units * scale))
    check(block_outline.contains(block_top.bbox().p1) and block_outline.contains(block_top.bbox().p2),
          f"{block_top.name} layout {block_top.bbox()} lies within its LEF outline {block_outline}")

# KLayout ends a script that raises SystemExit with a message as a success,
# so the status is given to sys.exit.
print(f"{len(failures)} failed")
if failures:
    sys.exit(1)
