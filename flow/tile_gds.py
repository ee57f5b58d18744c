import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF PATHS
# The technology names its LEF relative to the DEF's folder, and a DEF
# streamed from elsewhere would then lose its vias, so every LEF is named in
# full here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that a LEF names as a macro takes its drawn layout; via cells
# made from the DEF stay as they are.
macros = set()
for name in lefs.split():
    with open(name) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

library = pya.Layout()
for name in cells.split():
    library.read(name)

missing = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# PIN METAL
# Pins are written on their own datatype only. The same shapes go on the
# drawn metal too, so that the top's wires meet metal at every pin.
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
print(f"wrote {out}: {layout.cells()} cells, {len(missing)} without a layout: {' '.join(sorted(missing)[:20])}")
if missing:
    raise SystemExit(1)
