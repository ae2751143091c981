# DEF to GDS with the platform's layer map, each cell's LEF view replaced by its own layout
import re
import sys
import pya

def_file = globals()["def_file"]
out_file = globals()["out_file"]
lefs = globals()["lefs"].split()
cell_gds = globals()["cell_gds"].split()

# reader options of the platform's technology; its LEF paths count from the DEF's folder, so ours are absolute
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.paths_relative_to_cwd = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
library = pya.Layout()
for path in cell_gds:
    library.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        # vias stay as the DEF reader made them
        if re.search(r"_ASAP7_75t_[A-Z]+$", cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("def2gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("def2gds: %s, %d cells, top %s" % (out_file, layout.cells(), top.name))
