import fnmatch
import os
import sys

import pya


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"stream: {name} is not set")
    return value


def_file = setting("DEF")
cell_gds = setting("CELL_GDS").split()
out_file = setting("GDS_OUT")
for path in [def_file, *cell_gds]:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing input {path}")

# READ THE DEF
# The kit's layer map lists its LEF relative to the DEF's folder, and a DEF read from elsewhere would
# lose its vias with only a warning, so every LEF is named here by its full path. The cell LEFs give
# each cell's size for the flipped placements, and their FOREIGN names leave the cells to the GDS.
technology = pya.Technology()
technology.load(setting("KIT_LAYERS"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in setting("KIT_LEFS").split()]
options.lefdef_config.macro_resolution_mode = 0
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# MERGE THE CELLS
# A hardened block's GDS carries its own copies of the kit's cells: the first copy of a cell is kept, so
# that no shape is drawn twice.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    layout.read(path, merge_options)
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()
top = layout.cell(design)

# A macro that ships without layout, such as the kit's abstract SRAMs, may stay empty where GDS_ALLOW_EMPTY
# names it (name patterns).
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if (cell.is_ghost_cell() or cell.is_empty()) and not any(fnmatch.fnmatch(cell.name, p) for p in allowed_empty):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# VIAS
# The router's vias come from the technology LEF; a stream without them would pass no check.
counts = {}
layers = {info.name: index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
for name in ["V1", "V2", "V3", "V4"]:
    if name not in layers:
        sys.exit(f"stream: no layer {name} in the layout")
    counts[name] = sum(1 for _ in top.begin_shapes_rec(layers[name]).each())
    if counts[name] == 0:
        sys.exit(f"stream: no {name} vias in {design}")

layout.write(out_file)
cells = sum(1 for _ in top.each_inst())
print(f"stream: {design} with {cells} instances of {len(list(top.called_cells()))} cells, "
      + ", ".join(f"{counts[name]} {name}" for name in counts) + f", to {out_file}")
