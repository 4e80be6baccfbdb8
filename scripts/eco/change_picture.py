"""Pictures of the changed top for the documents: the whole die with the changed area framed, and that area
on M1 to M5, with the shapes that the change added in red and those that it removed in blue, each changed
window outlined and named by its column and row as in the mask list (make eco-gds-compare), the used
spares and the two edited clock leaves named, a legend and a scale bar. Run in KLayout:
klayout -zz -r change_picture.py with GDS (the change's), BASE_GDS (release 1.2's), WINDOWS (the windows
file of gds_compare.py), LYP, WHOLE and ZOOM (PNG paths), WIDTH and ZOOM_WIDTH (pixels), DEF (the changed
top's DEF), LEFS (the kit's LEFs), SPARES (the used spares) and CLOCK_NETS (the edited clock leaves) in the
environment. CHANGE_TOP_METAL (default 5) is the highest metal that the change may touch, and NET_LABELS
gives the legend's text for the two named nets, split by '|' (default: release 1.3's two clock leaves), so
that the same drawing serves a later change whose named nets are not clock leaves."""

import os
import sys

import pya


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"change picture: {name} is not set")
    return value


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_stub import CannotRun, def_nets  # noqa: E402

gds = setting("GDS")
windows_file = setting("WINDOWS")
width = int(setting("WIDTH"))
zoom_width = int(setting("ZOOM_WIDTH"))
base_gds = setting("BASE_GDS")
def_path = setting("DEF")
lefs = setting("LEFS").split()
spares = setting("SPARES").split()
clock_nets = setting("CLOCK_NETS").split()
top_metal = int(os.environ.get("CHANGE_TOP_METAL", "5"))
net_labels = os.environ.get("NET_LABELS", "APB leaf, stub to spare_59_flop1 added|pixel leaf, spare_59_flop1 cut off").split("|")
if top_metal not in (5, 6) or len(net_labels) != 2:
    sys.exit("change picture: CHANGE_TOP_METAL must be 5 or 6, and NET_LABELS must hold two labels")
for path in [gds, base_gds, windows_file, setting("LYP"), def_path] + lefs:
    if not os.path.isfile(path):
        sys.exit(f"change picture: missing input {path}")

# WINDOWS
windows = []
names = []
for line in open(windows_file):
    fields = line.split()
    if not fields or line.startswith("#"):
        continue
    if len(fields) != 6:
        sys.exit(f"change picture: cannot read '{line.strip()}' in {windows_file}")
    windows.append(pya.DBox(*[float(value) for value in fields[2:]]))
    names.append(f"{fields[0]} {fields[1]}")
if not windows:
    sys.exit(f"change picture: no changed window in {windows_file}")
area = windows[0]
for window in windows[1:]:
    area = area + window
area = area.enlarged(pya.DVector(5.0, 5.0))

# VIEW
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(setting("LYP"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def framed(boxes, color):
    markers = []
    for box in boxes:
        marker = pya.Marker(view)
        marker.set(box)
        marker.color = color
        marker.frame_color = color
        marker.line_width = 3
        marker.dither_pattern = -1
        markers.append(marker)
    return markers


die = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(die)
keep = framed([area], 0xff0000)
view.save_image(setting("WHOLE"), width, int(width * die.height() / die.width()))
del keep

# CHANGED SHAPES
# M1 to the top metal and the vias below it of both streams within the area, compared flat; what the change
# added goes on a layer of its own drawn in red, what it removed on one in blue, and the upper layers are
# hidden.
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 21: "V1", 25: "V2", 35: "V3", 45: "V4"}
if top_metal == 6:
    ROUTING.update({60: "M6", 55: "V5"})
layer_span = f"M1 to M{top_metal}, V1 to V{top_metal - 1}"
layout = view.cellview(0).layout()
base = pya.Layout()
base.read(base_gds)
dbu_area = area.to_itype(layout.dbu)
added_layer = layout.layer(pya.LayerInfo(250, 0, "change added"))
removed_layer = layout.layer(pya.LayerInfo(251, 0, "change removed"))
added_count = removed_count = 0
for number in ROUTING:
    new_index = layout.find_layer(pya.LayerInfo(number, 0))
    old_index = base.find_layer(pya.LayerInfo(number, 0))
    if new_index is None or old_index is None:
        sys.exit(f"change picture: no layer {number}/0 in both streams")
    new_region = pya.Region(layout.top_cell().begin_shapes_rec_touching(new_index, dbu_area))
    old_region = pya.Region(base.top_cell().begin_shapes_rec_touching(old_index, dbu_area))
    added = new_region - old_region
    removed = old_region - new_region
    added_count += added.count()
    removed_count += removed.count()
    layout.top_cell().shapes(added_layer).insert(added)
    layout.top_cell().shapes(removed_layer).insert(removed)
for source, color in (((250, 0), 0xff0000), ((251, 0), 0x0000ff)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source[0]}/{source[1]}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer not in ROUTING and node.source_layer not in (250, 251):
        node.visible = False
    elif node.source_layer in ROUTING:
        node.dither_pattern = 1
    iterator.next()

# PLACES OF THE USED SPARES AND ROUTES OF THE EDITED CLOCK LEAVES, from the changed DEF
sizes = {}
macro = None
for lef in lefs:
    for line in open(lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
            sizes[macro] = (float(fields[1]), float(fields[3]))
places = {}
units = None
with open(def_path) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(fields[3])
        elif len(fields) >= 8 and fields[0] == "-" and fields[1] in spares and ("FIXED" in fields or "PLACED" in fields):
            at = fields.index("(")
            places[fields[1]] = (fields[2], int(fields[at + 1]), int(fields[at + 2]), fields[at + 4])
        elif line.startswith("NETS"):
            break
missing = [name for name in spares if name not in places]
if units is None or missing:
    sys.exit(f"change picture: {def_path} has no units or no place for {' '.join(missing)}")
try:
    _, _, routes, _ = def_nets(def_path, set(clock_nets))
except CannotRun as error:
    sys.exit(f"change picture: {error}")
cells = {}
for name, (master, x, y, orient) in places.items():
    if master not in sizes:
        sys.exit(f"change picture: no size of {master} in the LEFs")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    cells[name] = pya.DBox(x / units, y / units, x / units + w, y / units + h)

# DRAWING
# Labels, leaders, clock routes, the legend and the scale bar are drawn as shapes on layers of their own in
# the changed layout, so that the view draws them at the area's scale; texts in the view's scalable font,
# in each layer's colour. The legend sits in a band below the die, where the area has no layout.
dbu = layout.dbu
TEXT_UM = 0.75
CHARACTER_RATIO = 0.86         # advance of the scalable font over its size, measured on its output
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-visible", "true")
own_layers = {}


def own_layer(number, name, fill, frame, dither, width=1):
    index = layout.layer(pya.LayerInfo(number, 0, name))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    own_layers[name] = index
    return index


# the order of insertion is the order of drawing: later layers on top
clock_colors = [0x00a000, 0xff8c00]
if len(clock_nets) != 2:
    sys.exit("change picture: CLOCK_NETS must name two nets")
layer_windows = own_layer(252, "windows", 0x000000, 0x000000, 1, 3)
layer_clocks = [own_layer(253 + index, net, color, color, 0) for index, (net, color) in enumerate(zip(clock_nets, clock_colors))]
layer_spares = own_layer(255, "spares", 0xc000c0, 0xc000c0, 1, 3)
layer_leaders = own_layer(256, "leaders", 0xc000c0, 0xc000c0, 0)
layer_back = own_layer(257, "label backgrounds", 0xffffff, 0xffffff, 0)
layer_text = own_layer(258, "text", 0x000000, 0x000000, 0, 2)
layer_spare_text = own_layer(259, "spare text", 0x800080, 0x800080, 0, 2)
shapes = layout.top_cell().shapes


def to_dbu(value):
    return int(round(value / dbu))


def text(x, y, words, layer=layer_text, size=TEXT_UM, back=True):
    """Text with its lower left corner at x, y (um), on a white box; returns the box in um."""
    shapes(layer).insert(pya.DText(words, pya.DTrans(pya.DVector(x, y)), size, -1).to_itype(dbu))
    frame = pya.DBox(x - 0.15, y - 0.25, x + len(words) * CHARACTER_RATIO * size + 0.15, y + size * 1.05 + 0.1)
    if back:
        shapes(layer_back).insert(frame.to_itype(dbu))
    return frame


def line(layer, x0, y0, x1, y1, width_um):
    shapes(layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width_um).to_itype(dbu))


def outline(layer, box_um):
    shapes(layer).insert(box_um.to_itype(dbu))


# changed windows, named as in the mask list at their upper left corners
for window, name in zip(windows, names):
    outline(layer_windows, window)
    text(window.left + 0.25, window.top - 0.25 - TEXT_UM * 0.75, name)

# the edited clock leaves' routes, as centre lines
for net, layer in zip(clock_nets, layer_clocks):
    for element in routes[net]:
        if element[0] == "wire":
            line(layer, element[2] / units, element[3] / units, element[4] / units, element[5] / units, 0.12)

# used spares: outlined, each with a leader to its name in two staggered rows above the changed band
ordered = sorted(cells, key=lambda name: (cells[name].left, name))
band_top = max(window.top for window in windows if window.bottom < 10.0)
label_left = min(window.left for window in windows) + 0.5
label_right = max(window.right for window in windows) - 8.0
step = (label_right - label_left) / max(1, len(ordered) - 1)
for index, name in enumerate(ordered):
    cell = cells[name]
    outline(layer_spares, cell)
    frame = text(label_left + index * step, band_top + 2.2 + (index % 2) * 1.6, name, layer_spare_text)
    line(layer_leaders, frame.center().x, frame.bottom, cell.center().x, cell.top, 0.05)

# the clock leaves' names, each beside the east end of its route
for offset, (net, layer) in enumerate(zip(clock_nets, layer_clocks)):
    wires = [element for element in routes[net] if element[0] == "wire"]
    x = max(max(element[2], element[4]) for element in wires) / units
    y = max(max(element[3], element[5]) for element in wires) / units
    frame = text(x - 24.0, 6.0 - 1.6 * offset, net)
    line(layer, frame.right, frame.center().y, x, y, 0.08)

# legend and scale bar in the band below the die
area = pya.DBox(area.left, area.bottom - 9.0, area.right, area.top)
legend_top = -5.6
items = [(250, f"shapes added by the change ({layer_span})"),
         (251, "shapes removed by the change"),
         (layer_windows, "changed window, named by column and row as in the mask list"),
         (layer_spares, f"used spare cell ({len(cells)})"),
         (layer_clocks[0], f"{clock_nets[0]}: {net_labels[0]}"),
         (layer_clocks[1], f"{clock_nets[1]}: {net_labels[1]}")]
column_width = area.width() / 2
for index, (layer, words) in enumerate(items):
    x = area.left + 1.5 + (index // 3) * column_width
    y = legend_top - (index % 3) * 1.3
    swatch = pya.DBox(x, y - 0.45, x + 1.8, y + 0.25)
    if layer in (250, 251):
        shapes(layout.find_layer(pya.LayerInfo(layer, 0))).insert(swatch.to_itype(dbu))
    elif layer in layer_clocks:
        line(layer, x, y - 0.1, x + 1.8, y - 0.1, 0.12)
    else:
        outline(layer, swatch)
    text(x + 2.4, y - 0.45, words, size=0.65, back=False)
bar_x = area.left + 1.5
bar_y = area.bottom + 1.2
shapes(layer_text).insert(pya.DBox(bar_x, bar_y, bar_x + 10.0, bar_y + 0.25).to_itype(dbu))
text(bar_x, bar_y + 0.5, "10 um", back=False)

zoom_height = int(round(zoom_width * area.height() / area.width()))
view.save_image_with_options(setting("ZOOM"), zoom_width, zoom_height, 0, 1, 0.0, area, False)
print(f"change picture: {len(windows)} changed windows, {added_count} shapes added and {removed_count} removed "
      f"on {layer_span}; {len(cells)} spares and {len(clock_nets)} nets named; "
      f"{zoom_width} x {zoom_height} pixels")
