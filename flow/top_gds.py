import os
import sys
import pya


# KLayout ends a script that raises SystemExit with a message as a success,
# so every stop exits with a status of its own.
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF PATHS
# The reader takes a relative LEF path from the DEF's folder and skips a LEF
# that it does not find there with a bare warning, which leaves the block's
# cell without a size. Every LEF is therefore given by its absolute path.
lef_paths = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions steer only the placer, so they stay out of
# the stream.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

macros = set()
for name in lef_paths:
    with open(name) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

# Macro cells hold the LEF's pins after the DEF is read. They are cleared,
# and each takes the layout of the kit's cell or of the hardened block.
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

library = pya.Layout()
for name in cells.split():
    library.read(name)
kit_cells = {cell.name for cell in library.each_cell()}

# HARDENED BLOCKS
# A block's GDS is read into the top as it stands. Its via cells are made
# from its own DEF, so one whose name the top already uses for a different
# layout is renamed after the block first, and neither is changed.
comparison = (pya.LayoutDiff.Silent | pya.LayoutDiff.NoLayerNames
              | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons)
renamed = []
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    if len(block.top_cells()) != 1 or block.top_cell().name not in macros:
        stop(f"{path}: top cells {' '.join(cell.name for cell in block.top_cells())}, not one LEF macro")
    block_top = block.top_cell()

    # The comparison below counts a layer that only one of the two layouts
    # has as a difference, so both get every layer.
    for source, target in ((layout, block), (block, layout)):
        for index in source.layer_indexes():
            info = source.get_info(index)
            if target.find_layer(info.layer, info.datatype) is None:
                target.layer(info.layer, info.datatype)

    for cell in list(block.each_cell()):
        if cell.cell_index() == block_top.cell_index() or cell.name in kit_cells:
            continue
        if layout.has_cell(cell.name):
            same = pya.LayoutDiff().compare(layout.cell(cell.name), cell, comparison)
            if not same:
                new_name = f"{block_top.name}_{cell.name}"
                if layout.has_cell(new_name) or block.has_cell(new_name):
                    stop(f"{path}: cannot rename {cell.name}, {new_name} is taken")
                renamed.append(f"{cell.name} -> {new_name}")
                cell.name = new_name

    staged = f"{out}.{block_top.name}.gds"
    block.write(staged)
    merging = pya.LoadLayoutOptions()
    merging.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(staged, merging)
    os.remove(staged)

# CELL LAYOUTS
# Every standard cell, those inside the blocks too, takes the kit's layout,
# so that each name has exactly one layout.
for cell in layout.each_cell():
    if cell.name not in kit_cells:
        continue
    source = library.cell(cell.name)
    if source.child_cells():
        stop(f"kit cell {cell.name} has child cells")
    cell.clear()
    cell.copy_tree(source)

# SRAM MACROS
# The kit ships fakeram7_256x256 as a LEF and a Liberty view, with no layout.
# As in the stock flow, the stream holds only its placed references, and no
# structure of that name, so that the file carries no metal that the kit does
# not define and the macro's layout is resolved by name where it exists.
# Sign-off takes such a macro as a black box and checks the top's wires
# against the pins and obstructions of its LEF.
black_boxes = set(blackboxes.split())
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in macros and cell.is_empty() and cell.name not in black_boxes)

# PIN METAL
# Pins are written on their own datatype only. The same shapes go on the
# drawn metal too, so that a wire above meets metal at every pin.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(index))

# No timestamps, so that a rebuild gives the same file.
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(out, saving)
print(f"wrote {out}: {len(top.called_cells()) + 1} cells, {len(renamed)} block cells renamed {' '.join(renamed)}")
placed = {layout.cell(index).name for index in top.each_child_cell()}
print(f"black boxes placed: {' '.join(sorted(black_boxes & placed))}")
print(f"{len(missing)} without a layout: {' '.join(missing[:20])}")
if missing:
    sys.exit(1)
