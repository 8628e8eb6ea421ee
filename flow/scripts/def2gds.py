import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells that the lef files only outline
outlined = set()
for path in lef_files:
    with open(path) as lef:
        outlined.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# cells that the kit draws
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# drawn cells take the place of their lef views
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).name in outlined and layout.cell(index).name not in drawn
)
if missing:
    print("gds: no drawn view for " + ", ".join(missing[:20]))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: {out} with top cell {top.name} and {len(top.called_cells())} cells below it")
