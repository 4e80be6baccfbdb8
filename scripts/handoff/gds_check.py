import argparse
import fnmatch
import os
import re
import sys

import pya


def fail(text):
    print(f"FAIL GDS read-back {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
parser.add_argument("--require", nargs="+", required=True, help="layer names that must hold shapes")
parser.add_argument("--abstract", nargs="*", default=[], help="cells that may stay empty, by name pattern")
parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a block merged into this stream")
parser.add_argument("--report", required=True)
args = parser.parse_args()
name = os.path.basename(args.gds)

# LAYER NAMES
# The kit's technology file maps each name to its layer and datatype.
try:
    technology = open(args.layer_map).read()
except OSError:
    fail(f"{name}: no layer map at {args.layer_map}")
names = {}
for entry in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", technology):
    names.setdefault((int(entry[1]), int(entry[2])), entry[0])
if not names:
    fail(f"{name}: no layer map entries in {args.layer_map}")
unknown = [layer for layer in args.require if layer not in names.values()]
if unknown:
    fail(f"{name}: layers {' '.join(unknown)} are not in the layer map")


def read(path):
    if not os.path.isfile(path):
        fail(f"{name}: missing {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{os.path.basename(path)}: unreadable ({str(error).splitlines()[0]})")
    return layout


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            counts[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = count
    return counts


layout = read(args.gds)
lines = []

# TOP CELL
tops = sorted(cell.name for cell in layout.top_cells())
if tops != [args.top]:
    fail(f"{name}: top cells {' '.join(tops) or 'none'}, expected {args.top} alone")
top = layout.cell(args.top)
box = top.dbbox()
lines.append(f"top {args.top} {box.width():.3f} x {box.height():.3f} um, {len(list(top.called_cells()))} cells below it")

# LAYERS
# Each required layer must hold shapes somewhere under the top cell.
present = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.begin_shapes_rec(index).at_end():
        present.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
missing = [layer for layer in args.require if layer not in present]
if missing:
    fail(f"{name}: no shapes on {' '.join(missing)}")
lines.append(f"layers {' '.join(sorted(present))}")

# CELLS
# A cell that is referenced and has no content is missing from the stream, unless it is a listed abstract.
instances = {}
iterator = pya.RecursiveInstanceIterator(layout, top)
while not iterator.at_end():
    cell_name = layout.cell(iterator.inst_cell().cell_index()).name
    instances[cell_name] = instances.get(cell_name, 0) + 1
    iterator.next()
empty = []
abstract = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.abstract):
        abstract.append(f"{cell.name} ({instances.get(cell.name, 0)} placed, no layout)")
    else:
        empty.append(f"{cell.name} ({instances.get(cell.name, 0)} placed)")
if empty:
    fail(f"{name}: {len(empty)} referenced cells are missing or empty: {' '.join(sorted(empty)[:10])}")
for pattern in args.abstract:
    if not any(fnmatch.fnmatch(entry.split()[0], pattern) for entry in abstract):
        fail(f"{name}: no empty cell {pattern}, which the stream leaves as an abstract")
lines.append(f"abstract {' '.join(abstract) if abstract else 'none'}")

# MERGED BLOCKS
# A block's cell in this stream must carry the block's own GDS: the same outline and shapes on every layer.
for entry in args.block:
    block, _, path = entry.partition("=")
    cell = layout.cell(block)
    if cell is None:
        fail(f"{name}: no cell {block}")
    own = read(path)
    own_cell = own.cell(block)
    if own_cell is None:
        fail(f"{name}: {path} has no cell {block}")
    ours, theirs = shape_counts(layout, cell), shape_counts(own, own_cell)
    if cell.dbbox() != own_cell.dbbox() or ours != theirs:
        fail(f"{name}: cell {block} differs from {path} (outline {cell.dbbox()} against {own_cell.dbbox()}, "
             f"shapes {sum(ours.values())} against {sum(theirs.values())})")
    lines.append(f"block {block} {instances.get(block, 0)} placed, same outline and {sum(ours.values())} shapes as {path}")

lines.append("done")
with open(args.report + ".tmp", "w") as out:
    out.write("\n".join(lines) + "\n")
os.replace(args.report + ".tmp", args.report)
print(f"PASS GDS read-back {name}: " + "; ".join(lines[:-1]))
