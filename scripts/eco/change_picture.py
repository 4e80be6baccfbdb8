"""Pictures of the changed top for the documents: the whole die with the changed area framed, and that area
on M1 to M5, with the shapes that the change added in red and those that it removed in blue, and each
changed window outlined. Run in KLayout: klayout -zz -r change_picture.py with GDS (the change's), BASE_GDS
(release 1.2's), WINDOWS (the windows file of gds_compare.py), LYP, WHOLE and ZOOM (PNG paths) and WIDTH in
the environment."""

import os
import sys

import pya


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"change picture: {name} is not set")
    return value


gds = setting("GDS")
windows_file = setting("WINDOWS")
width = int(setting("WIDTH"))
base_gds = setting("BASE_GDS")
for path in (gds, base_gds, windows_file, setting("LYP")):
    if not os.path.isfile(path):
        sys.exit(f"change picture: missing input {path}")

# WINDOWS
windows = []
for line in open(windows_file):
    fields = line.split()
    if not fields or line.startswith("#"):
        continue
    if len(fields) != 6:
        sys.exit(f"change picture: cannot read '{line.strip()}' in {windows_file}")
    windows.append(pya.DBox(*[float(value) for value in fields[2:]]))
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
# M1 to M5 and V1 to V4 of both streams within the area, compared flat; what the change added goes on a
# layer of its own drawn in red, what it removed on one in blue, and the upper layers are hidden.
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 21: "V1", 25: "V2", 35: "V3", 45: "V4"}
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

view.zoom_box(area)
keep = framed(windows, 0x000000)
view.save_image(setting("ZOOM"), width, int(width * area.height() / area.width()))
print(f"change picture: {len(windows)} changed windows in {area}, {added_count} shapes added and "
      f"{removed_count} removed on M1 to M5 and V1 to V4")
