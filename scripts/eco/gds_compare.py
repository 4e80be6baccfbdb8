#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from collections import Counter

import pya

LABEL = "GDS comparison"
WINDOW_UM = 10.0
ROUTING_NAME = re.compile(r"[MV]\d+$")
VIA_NAME = re.compile(r"V\d+$")
LAYER_RANGE = re.compile(r"([A-Za-z]+)(\d+)\.\.([A-Za-z]+)?(\d+)$")
LAYER_NUMBERS = re.compile(r"(\d+)/(\d+)$")
EXAMPLES = 10                           # instances or shapes listed for each kind of difference


class CannotRun(Exception):
    pass


# LAYER MAP
# The kit's technology file names each layer and datatype as 'NAME : LAYER/DATATYPE'. The first name of a
# pair is taken, and a pair without a name is shown as LAYER/DATATYPE.
class LayerNames:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"no layer map at {path} ({error.strerror})")
        self.names = {}
        for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
            self.names.setdefault((int(layer), int(datatype)), name)
        if not self.names:
            raise CannotRun(f"no layer map entries in {path}")
        self.numbers = {}
        for pair, name in self.names.items():
            self.numbers.setdefault(name, pair)

    def name(self, pair):
        return self.names.get(pair, f"{pair[0]}/{pair[1]}")

    def label(self, pair):
        name = self.name(pair)
        numbers = f"{pair[0]}/{pair[1]}"
        return name if name == numbers else f"{name} ({numbers})"

    # M1..M5 stands for M1 M2 M3 M4 M5, and 31/0 for a pair that the map does not name.
    def expand(self, words):
        pairs = set()
        for word in (part for item in words for part in item.replace(",", " ").split()):
            span = LAYER_RANGE.match(word)
            numbers = LAYER_NUMBERS.match(word)
            if span and (span.group(3) in (None, span.group(1))):
                names = [f"{span.group(1)}{index}" for index in range(int(span.group(2)), int(span.group(4)) + 1)]
            elif numbers:
                pairs.add((int(numbers.group(1)), int(numbers.group(2))))
                continue
            else:
                names = [word]
            unknown = [name for name in names if name not in self.numbers]
            if unknown or not names:
                raise CannotRun(f"allowed layer {word} is not in the layer map")
            pairs.update(self.numbers[name] for name in names)
        return pairs


# STREAMS
class Stream:
    def __init__(self, path, top_name, names):
        self.path = path
        if not os.path.isfile(path):
            raise CannotRun(f"no GDS at {path}")
        self.layout = pya.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotRun(f"{path} is unreadable ({str(error).splitlines()[0]})")
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise CannotRun(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                listed = " ".join(sorted(cell.name for cell in tops)) or "none"
                raise CannotRun(f"{path} has the top cells {listed}, so --top must name one")
            self.top = tops[0]
        if self.top.is_empty():
            raise CannotRun(f"the top cell {self.top.name} of {path} is empty")
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.vias = {index for index in range(self.layout.cells()) if self.is_via(self.layout.cell(index), names)}
        self.check_shape_kinds()
        self.split_top()

    # The streamer writes each via of the routing as a cell of its own, placed in the top. A cell without
    # instances whose shapes lie on metal and via layers alone, one of them a via layer, is taken as such
    # a via, and its placements are compared as the top's own shapes.
    def is_via(self, cell, names):
        if cell.is_ghost_cell() or cell.child_instances():
            return False
        used = [names.name(pair) for pair, index in self.layers.items() if not cell.shapes(index).is_empty()]
        return (bool(used) and all(ROUTING_NAME.match(name) for name in used)
                and any(VIA_NAME.match(name) for name in used))

    def check_shape_kinds(self):
        other = pya.Shapes.SAll & ~(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths | pya.Shapes.STexts)
        for index in self.layers.values():
            for cell_index in range(self.layout.cells()):
                for shape in self.layout.cell(cell_index).shapes(index).each(other):
                    raise CannotRun(f"{self.path}: cell {self.layout.cell(cell_index).name} holds a shape that "
                                    f"is no box, polygon, path or text ({shape})")

    # The top's placements of other cells are kept as (cell name, transformation), and so are its vias,
    # each with its own instance.
    def split_top(self):
        self.top_placements = Counter()
        self.via_instances = {}
        for instance in self.top.each_inst():
            if instance.cell_index in self.vias:
                for key, trans in placements_of(instance):
                    self.via_instances.setdefault(key, []).append(pya.CellInstArray(instance.cell_index, trans))
            else:
                for key, _ in placements_of(instance):
                    self.top_placements[key] += 1
        self.via_placements = sum(len(arrays) for arrays in self.via_instances.values())
        self.flat_vias = None

    # Vias that the other stream places alike are equal, so only the others are flattened, into a cell of
    # their own, and compared as shapes with the top's own shapes. This way a via that the other stream
    # draws as plain shapes still compares equal, and the large via layers need not be flattened whole.
    def flatten_vias(self, other):
        self.flat_vias = self.layout.create_cell("$unmatched_vias")
        self.unmatched_vias = 0
        for key, arrays in self.via_instances.items():
            for array in arrays[len(other.via_instances.get(key, ())):]:
                self.flat_vias.insert(array)
                self.unmatched_vias += 1
        self.flat_vias.flatten(False)

    def cell_names(self):
        return {self.layout.cell(index).name: index for index in range(self.layout.cells())
                if self.flat_vias is None or index != self.flat_vias.cell_index()}

    # Shapes carry the net name as a property, which is left out of the comparison.
    def cell_region(self, cell, pair):
        region = pya.Region()
        if self.holds(cell, pair):
            region = pya.Region(cell.shapes(self.layers[pair]))
            region.remove_properties()
        region.merged_semantics = False
        return region

    def top_region(self, pair):
        region = self.cell_region(self.top, pair)
        region += self.cell_region(self.flat_vias, pair)
        region.merged_semantics = False
        return region

    def holds(self, cell, pair):
        return pair in self.layers and not cell.shapes(self.layers[pair]).is_empty()

    def texts(self, cell, pair):
        found = Counter()
        if self.holds(cell, pair):
            for shape in cell.shapes(self.layers[pair]).each(pya.Shapes.STexts):
                text = shape.text
                found[(text.string, str(text.trans))] += 1
        return found

    def placements(self, cell):
        found = Counter()
        for instance in cell.each_inst():
            for key, _ in placements_of(instance):
                found[key] += 1
        return found


# Each placement of an instance as ((cell name, transformation), transformation), arrays taken apart.
def placements_of(instance):
    name = instance.cell.name
    array = instance.cell_inst
    if array.is_regular_array():
        transforms = list(array.each_cplx_trans() if array.is_complex() else array.each_trans())
    else:
        transforms = [array.cplx_trans if array.is_complex() else array.trans]
    return [((name, str(trans)), trans) for trans in transforms]


# SHAPE COMPARISON
# Polygons are compared as exact shapes, so a box, a path and a polygon of the same outline are equal.
# The fast comparison finds members and not multiplicity, so where the number of shared shapes differs
# between the two sides the layer is counted again shape by shape.
def compare_regions(first, second):
    if first.is_empty() or second.is_empty():
        return first, second
    only_first = first.not_in(second)
    only_second = second.not_in(first)
    if first.count() - only_first.count() == second.count() - only_second.count():
        return only_first, only_second
    counts = Counter(str(polygon) for polygon in first.each())
    counts.subtract(str(polygon) for polygon in second.each())
    only_first, only_second = pya.Region(), pya.Region()
    for polygon in first.each():
        if counts[str(polygon)] > 0:
            counts[str(polygon)] -= 1
            only_first.insert(polygon)
    for polygon in second.each():
        if counts[str(polygon)] < 0:
            counts[str(polygon)] += 1
            only_second.insert(polygon)
    return only_first, only_second


def counter_difference(first, second):
    return first - second, second - first


# WINDOWS
# The die is split into squares of WINDOW_UM from its lower-left corner, and the last column and row end
# at the die's edge. With fit, each side is split into as many windows as squares would need and the
# windows are stretched to end at the die's edge.
class Grid:
    def __init__(self, die, fit):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns = max(1, math.ceil((self.x1 - self.x0) / WINDOW_UM - 1e-9))
        self.rows = max(1, math.ceil((self.y1 - self.y0) / WINDOW_UM - 1e-9))
        self.pitch_x = (self.x1 - self.x0) / self.columns if fit else WINDOW_UM
        self.pitch_y = (self.y1 - self.y0) / self.rows if fit else WINDOW_UM

    def box(self, column, row):
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                min(self.x0 + (column + 1) * self.pitch_x, self.x1), min(self.y0 + (row + 1) * self.pitch_y, self.y1))

    def inside(self, column, row):
        return 0 <= column < self.columns and 0 <= row < self.rows

    def span(self, low, high, origin, pitch):
        return range(math.floor((low - origin) / pitch), math.ceil((high - origin) / pitch))

    # Windows that a polygon overlaps with some area. Beyond the die the squares go on, so that a shape
    # there still names a window.
    def of_polygon(self, polygon, dbu):
        box = polygon.bbox()
        columns = self.span(box.left * dbu, box.right * dbu, self.x0, self.pitch_x)
        rows = self.span(box.bottom * dbu, box.top * dbu, self.y0, self.pitch_y)
        if len(columns) * len(rows) == 1:
            return [(columns[0], rows[0])]
        shape = pya.Region(polygon)
        found = []
        for column in columns:
            for row in rows:
                x0 = self.x0 + column * self.pitch_x
                y0 = self.y0 + row * self.pitch_y
                window = pya.DBox(x0, y0, x0 + self.pitch_x, y0 + self.pitch_y).to_itype(dbu)
                if not (shape & pya.Region(window)).is_empty():
                    found.append((column, row))
        return found

    def of_point(self, x, y):
        return (math.floor((x - self.x0) / self.pitch_x), math.floor((y - self.y0) / self.pitch_y))


def in_um(trans, dbu):
    match = re.search(r"(-?\d+),(-?\d+)$", trans)
    return f"{trans[:match.start()]}{int(match.group(1)) * dbu:.4f},{int(match.group(2)) * dbu:.4f}"


def text_point(key):
    match = re.search(r"(-?\d+),(-?\d+)$", key[1])
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the release")
    parser.add_argument("second", help="GDS of the change")
    parser.add_argument("--layer-map", default=os.environ.get("KIT_LAYERS"), help="the kit's KLayout technology file")
    parser.add_argument("--top", help="top cell, where a stream has more than one")
    parser.add_argument("--allowed", nargs="+", help="layers that may differ, for example M1..M5 V1..V4")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="die in um")
    parser.add_argument("--fit-windows", action="store_true",
                        help="stretch the windows to fit the die, as the sign-off DRC samples it")
    parser.add_argument("--report")
    parser.add_argument("--windows")
    args = parser.parse_args()
    start = time.time()

    try:
        if not args.layer_map:
            raise CannotRun("no layer map given (--layer-map or KIT_LAYERS)")
        names = LayerNames(args.layer_map)
        allowed = names.expand(args.allowed) if args.allowed else None
        first = Stream(args.first, args.top, names)
        second = Stream(args.second, args.top or first.top.name, names)
        first.flatten_vias(second)
        second.flatten_vias(first)
    except CannotRun as error:
        print(f"FAIL {LABEL}: cannot run: {error}")
        return 2
    if first.dbu != second.dbu:
        print(f"FAIL {LABEL}: cannot run: database units differ ({first.dbu} and {second.dbu} um)")
        return 2
    dbu = first.dbu
    lines = []
    failures = []

    # INPUTS
    for role, stream in (("first", first), ("second", second)):
        lines.append(f"{role} {stream.path}: top {stream.top.name}, {stream.top.child_instances()} instances, "
                     f"{stream.via_placements} of them vias of {len(stream.vias)} via cells, "
                     f"{stream.unmatched_vias} placed where the other stream places no like via")
    if first.top.dbbox() != second.top.dbbox():
        failures.append(f"the top's bounding box differs: {first.top.dbbox()} and {second.top.dbbox()} um")
    if args.die:
        die = tuple(args.die)
        lines.append(f"die {' '.join(f'{value:.4f}' for value in die)} um (--die)")
    else:
        box = first.top.dbbox()
        die = (box.left, box.bottom, box.right, box.top)
        lines.append(f"die {' '.join(f'{value:.4f}' for value in die)} um (the first top's bounding box)")
    if die[2] <= die[0] or die[3] <= die[1]:
        print(f"FAIL {LABEL}: cannot run: the die {die} has no area")
        return 2
    grid = Grid(die, args.fit_windows)
    lines.append(f"windows {grid.columns} columns of {grid.pitch_x:.4f} um and {grid.rows} rows of "
                 f"{grid.pitch_y:.4f} um" + (", stretched to the die" if args.fit_windows else ""))

    # LAYERS
    changed = {}                        # window -> layer names
    outside = Counter()
    differing_layers = []
    for pair in sorted(set(first.layers) | set(second.layers)):
        only_first, only_second = compare_regions(first.top_region(pair), second.top_region(pair))
        texts_first, texts_second = counter_difference(first.texts(first.top, pair), second.texts(second.top, pair))
        count_first = only_first.count() + sum(texts_first.values())
        count_second = only_second.count() + sum(texts_second.values())
        if not count_first and not count_second:
            continue
        name = names.name(pair)
        differing_layers.append(pair)
        lines.append(f"layer {names.label(pair)}: {count_first} only in the first, {count_second} only in the second")
        windows = set()
        for region in (only_first, only_second):
            for polygon in region.each():
                windows.update(grid.of_polygon(polygon, dbu))
        for key in list(texts_first) + list(texts_second):
            x, y = text_point(key)
            windows.add(grid.of_point(x * dbu, y * dbu))
        for window in windows:
            if grid.inside(*window):
                changed.setdefault(window, set()).add(name)
            else:
                outside[name] += 1
        if allowed is not None and pair not in allowed:
            failures.append(f"layer {names.label(pair)} differs ({count_first} only in the first, "
                            f"{count_second} only in the second) and is not an allowed layer")
    if not differing_layers:
        lines.append("layers: no shape differs")
    for name, count in sorted(outside.items()):
        failures.append(f"layer {name} differs in {count} windows outside the die")

    # INSTANCES
    only_first, only_second = counter_difference(first.top_placements, second.top_placements)
    lines.append(f"instances: {sum(only_first.values())} only in the first, {sum(only_second.values())} only in the second")
    for role, differing in (("first", only_first), ("second", only_second)):
        if differing:
            examples = ", ".join(f"{name} {in_um(trans, dbu)}" for name, trans in sorted(differing)[:EXAMPLES])
            failures.append(f"{sum(differing.values())} instances only in the {role}: {examples}")

    # CELL LIBRARY
    # Via cells are compared through their placements, so one that only one stream defines is listed and
    # not failed. Every other cell must be defined in both, with the same shapes and placements.
    first_cells, second_cells = first.cell_names(), second.cell_names()
    cell_failures = []
    for role, stream, own, other in (("first", first, first_cells, second_cells),
                                     ("second", second, second_cells, first_cells)):
        for name in sorted(set(own) - set(other)):
            if own[name] in stream.vias:
                lines.append(f"via cell {name} only in the {role}")
            else:
                cell_failures.append(f"cell {name} only in the {role}")
    for name in sorted(set(first_cells) & set(second_cells)):
        if name == first.top.name:
            continue
        cell_first, cell_second = first.layout.cell(first_cells[name]), second.layout.cell(second_cells[name])
        if cell_first.is_ghost_cell() != cell_second.is_ghost_cell():
            cell_failures.append(f"cell {name} has no layout in one stream")
            continue
        details = []
        for pair in sorted(set(first.layers) | set(second.layers)):
            if not (first.holds(cell_first, pair) or second.holds(cell_second, pair)):
                continue
            shapes = compare_regions(first.cell_region(cell_first, pair), second.cell_region(cell_second, pair))
            texts = counter_difference(first.texts(cell_first, pair), second.texts(cell_second, pair))
            count_first = shapes[0].count() + sum(texts[0].values())
            count_second = shapes[1].count() + sum(texts[1].values())
            if count_first or count_second:
                details.append(f"{names.name(pair)} {count_first} only in the first and {count_second} in the second")
        placed = counter_difference(first.placements(cell_first), second.placements(cell_second))
        if placed[0] or placed[1]:
            details.append(f"instances {sum(placed[0].values())} only in the first and {sum(placed[1].values())} "
                           f"in the second")
        if details:
            cell_failures.append(f"cell {name} differs: {', '.join(details)}")
    lines.append(f"cells: {len(first_cells)} in the first, {len(second_cells)} in the second, "
                 f"{len(cell_failures)} differ")
    failures += cell_failures

    # CHANGED WINDOWS
    lines.append(f"changed windows: {len(changed)}")
    window_lines = []
    for column, row in sorted(changed):
        box = " ".join(f"{value:.4f}" for value in grid.box(column, row))
        window_lines.append(f"{column} {row} {box}")
        lines.append(f"window {column} {row} {box}: {' '.join(sorted(changed[(column, row)]))}")
    lines.append(f"seconds {time.time() - start:.0f}")

    if args.windows:
        with open(args.windows + ".tmp", "w") as out:
            out.write(f"# die {' '.join(f'{value:.4f}' for value in die)}\n")
            out.write("".join(line + "\n" for line in window_lines))
        os.replace(args.windows + ".tmp", args.windows)
    if args.report:
        with open(args.report + ".tmp", "w") as out:
            out.write("\n".join(lines + [f"FAIL {text}" for text in failures]) + "\n")
        os.replace(args.report + ".tmp", args.report)

    for line in lines:
        print(line)
    for text in failures:
        print(f"FAIL {LABEL}: {text}")
    if failures:
        return 1
    print(f"PASS {LABEL}: {len(differing_layers)} layers differ, all allowed, in {len(changed)} windows"
          if allowed is not None else f"PASS {LABEL}: {len(differing_layers)} layers differ, in {len(changed)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
