# DEF to GDS for the top: cells and hardened blocks from their own layouts, memories without one left empty
import fnmatch
import re
import sys
import pya

def_file = globals()["def_file"]
out_file = globals()["out_file"]
lefs = globals()["lefs"].split()
cell_gds = globals()["cell_gds"].split()
block_gds = globals()["block_gds"].split()
allow_empty = globals()["allow_empty"].split()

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

# cell layouts first, then each block's, whose own copies of the cells are the same and are skipped
library = pya.Layout()
for path in cell_gds:
    library.read(path)
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_gds:
    library.read(path, skip)

missing = []
emptied = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        # a macro with no layout of its own stays in the top as an empty cell of its name
        cell.clear()
        emptied.append(cell.name)
    elif re.search(r"_ASAP7_75t_[A-Z]+$", cell.name) or cell.name.startswith("acq_"):
        missing.append(cell.name)

if missing:
    print("def2gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("def2gds: %s, %d cells, top %s, left empty: %s" % (out_file, layout.cells(), top.name,
                                                        " ".join(sorted(emptied)) or "none"))
