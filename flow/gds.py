import sys

import pya

# inputs from the command line (-rd name=value)
top_name = globals().get("top", "ptw")
definition = globals()["def_file"]
output = globals()["out"]
technology_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
black_box_prefix = globals().get("black_boxes", "fakeram")

# layout from the DEF, cells as LEF views at first
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {definition}")

# cell layouts from the kit replace the LEF views, layer by layer number
used = {layout.cell(index).name: index for index in top.called_cells()}
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in used and cell.name not in replaced:
            target = layout.cell(used[cell.name])
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

# the macros have no layout and stay black boxes with their pins; a kit cell without one is a fault
missing = sorted(name for name in used if "_ASAP7_" in name and name not in replaced)
if missing:
    sys.exit("gds: no layout for " + " ".join(missing))
black_boxes = sorted(name for name in used if name.startswith(black_box_prefix))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"gds: {len(replaced)} cells from the kit, black boxes {' '.join(black_boxes)}, written {output}")
