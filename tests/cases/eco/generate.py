import argparse
import hashlib
import json
import os

import pya

DBU = 0.00025
DIE = (0.0, 0.0, 25.0, 20.0)
TOP = "cassiopeia_me"
MARGIN_UM = 0.6
LAYERS = {"M1": (19, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "M4": (40, 0), "M4.LABEL": (40, 2),
          "M5": (50, 0), "M6": (60, 0), "BOUNDARY": (100, 0), "DIEAREA": (235, 0)}


def um(*values):
    return [round(value / DBU) for value in values]


def box(x0, y0, x1, y1):
    return pya.Box(*um(x0, y0, x1, y1))


# LAYOUTS
# A top of 25 x 20 um with its die area, wires on M2 to M4 (one M3 wire as a path), a label, vias placed
# as cells of their own and four placements of one standard cell.
def cell_library(layout):
    layers = {name: layout.layer(*pair) for name, pair in LAYERS.items()}
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")
    inverter.shapes(layers["BOUNDARY"]).insert(box(0, 0, 0.216, 0.270))
    inverter.shapes(layers["M1"]).insert(box(0.060, 0.030, 0.078, 0.240))
    via = layout.create_cell("VIA_VIA23")
    via.shapes(layers["M2"]).insert(box(-0.014, -0.009, 0.014, 0.009))
    via.shapes(layers["V2"]).insert(box(-0.009, -0.009, 0.009, 0.009))
    via.shapes(layers["M3"]).insert(box(-0.009, -0.014, 0.009, 0.014))
    return layers, inverter, via


VIA_PLACES = [(2.0, 2.0), (6.0, 11.0), (14.0, 15.0)]
INVERTER_PLACES = [(1.0, 1.08), (5.0, 1.08), (9.0, 12.15), (20.0, 17.01)]


def design(change=None):
    layout = pya.Layout()
    layout.dbu = DBU
    layers, inverter, via = cell_library(layout)
    top = layout.create_cell(TOP)
    top.shapes(layers["DIEAREA"]).insert(box(*DIE))
    top.shapes(layers["M2"]).insert(box(1.0, 1.991, 12.0, 2.009))
    top.shapes(layers["M2"]).insert(box(10.0, 5.0, 14.0, 5.018))
    top.shapes(layers["M2"]).insert(box(3.0, 10.991, 18.0, 11.009))
    top.shapes(layers["M3"]).insert(pya.Path([pya.Point(*um(14.0, 3.0)), pya.Point(*um(14.0, 18.0))], um(0.018)[0]))
    top.shapes(layers["M4"]).insert(pya.Polygon([pya.Point(*um(*point)) for point in
                                                 ((16.0, 8.0), (16.0, 9.0), (17.0, 9.0), (17.0, 8.024), (22.0, 8.024), (22.0, 8.0))]))
    top.shapes(layers["M4.LABEL"]).insert(pya.Text("pix_clk", pya.Trans(*um(0.1, 10.0))))
    for x, y in VIA_PLACES:
        top.insert(pya.CellInstArray(via.cell_index(), pya.Trans(*um(x, y))))
    for x, y in INVERTER_PLACES:
        top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(*um(x, y))))
    if change:
        change(layout, top, layers, inverter, via)
    return layout


def allowed_change(layout, top, layers, inverter, via):
    top.shapes(layers["M3"]).insert(box(3.0, 4.0, 3.018, 6.0))
    top.insert(pya.CellInstArray(via.cell_index(), pya.Trans(*um(3.009, 5.0))))
    shapes = top.shapes(layers["M2"])
    shapes.erase(next(shape for shape in shapes.each() if shape.bbox().left == um(10.0)[0]))


def change_on_m6(layout, top, layers, inverter, via):
    allowed_change(layout, top, layers, inverter, via)
    top.shapes(layers["M6"]).insert(box(20.0, 15.0, 22.0, 15.032))


def moved_instance(layout, top, layers, inverter, via):
    moved = [instance for instance in top.each_inst()
             if instance.cell_index == inverter.cell_index() and instance.trans.disp.x == um(5.0)[0]]
    moved[0].transform(pya.Trans(um(0.054)[0], 0))


def changed_cell(layout, top, layers, inverter, via):
    inverter.shapes(layers["M1"]).insert(box(0.140, 0.030, 0.158, 0.240))


def added_cell(layout, top, layers, inverter, via):
    spare = layout.create_cell("BUFx2_ASAP7_75t_L")
    spare.shapes(layers["BOUNDARY"]).insert(box(0, 0, 0.324, 0.270))


def moved_label(layout, top, layers, inverter, via):
    shapes = top.shapes(layers["M4.LABEL"])
    label = next(shapes.each())
    shapes.insert(pya.Text("pix_clk", pya.Trans(*um(0.1, 10.5))))
    shapes.erase(label)


def doubled_shape(layout, top, layers, inverter, via):
    top.shapes(layers["M2"]).insert(box(1.0, 1.991, 12.0, 2.009))


# The same shapes, drawn otherwise: the M3 path as a polygon, an M2 box as a polygon and one via placement
# as plain shapes in the top.
def redrawn(layout, top, layers, inverter, via):
    for name in ("M3", "M2"):
        shapes = top.shapes(layers[name])
        first = next(shapes.each())
        polygon = first.polygon
        shapes.erase(first)
        shapes.insert(polygon)
    placed = [instance for instance in top.each_inst()
              if instance.cell_index == via.cell_index() and instance.trans.disp.x == um(6.0)[0]]
    for name in ("M2", "V2", "M3"):
        for shape in via.shapes(layers[name]).each():
            top.shapes(layers[name]).insert(shape.polygon.transformed(placed[0].trans))
    placed[0].delete()


def empty_top(layout, top, layers, inverter, via):
    top.clear()


def write_layout(folder, name, layout):
    path = os.path.join(folder, name)
    layout.write(path)
    return path


def write_streams(folder):
    write_layout(folder, "release.gds", design())
    for name, change in (("change_allowed.gds", allowed_change), ("change_m6.gds", change_on_m6),
                         ("moved_instance.gds", moved_instance), ("changed_cell.gds", changed_cell),
                         ("added_cell.gds", added_cell), ("moved_label.gds", moved_label), ("doubled_shape.gds", doubled_shape),
                         ("redrawn.gds", redrawn), ("empty_top.gds", empty_top)):
        write_layout(folder, name, design(change))
    data = open(os.path.join(folder, "release.gds"), "rb").read()
    with open(os.path.join(folder, "cut.gds"), "wb") as handle:
        handle.write(data[:len(data) // 2])
    with open(os.path.join(folder, "not_a_stream.gds"), "w") as handle:
        handle.write("LAYER M1 ;\n")


# SIGN-OFF DRC RUNS
# The die of 25 x 20 um is sampled as 3 x 2 windows of 8.333 x 10 um. A window's stream holds every shape
# that touches the window grown by 0.6 um, unclipped: a mesh of M1 boxes up to the grown edge, an M5 wire
# across the die, the die area, and a cell's boundary far from the window, as the sign-off streams hold.
COLUMNS, ROWS = 3, 2


def sample_box(column, row):
    width = (DIE[2] - DIE[0]) / COLUMNS
    height = (DIE[3] - DIE[1]) / ROWS
    return (DIE[0] + column * width, DIE[1] + row * height, DIE[0] + (column + 1) * width, DIE[1] + (row + 1) * height)


def window_stream(path, column, row, die=DIE, spread=False):
    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell(TOP)
    layers = {name: layout.layer(*pair) for name, pair in LAYERS.items()}
    top.shapes(layers["DIEAREA"]).insert(box(*die))
    if spread:
        for y in (4.0, 4.5, 5.0, 5.5):
            top.shapes(layers["M5"]).insert(box(die[0], y, die[2], y + 0.032))
        layout.write(path)
        return
    x0, y0, x1, y1 = sample_box(column, row)
    x = x0 - MARGIN_UM
    while x < x1 + MARGIN_UM:
        y = y0 - MARGIN_UM
        while y < y1 + MARGIN_UM:
            top.shapes(layers["M1"]).insert(box(x - 0.1, y - 0.05, x, y))
            y += 0.5
        x += 0.5
    top.shapes(layers["M5"]).insert(box(die[0], (y0 + y1) / 2, die[2], (y0 + y1) / 2 + 0.032))
    far_x = die[2] - 1.0 if x0 < (die[2] - die[0]) / 2 else die[0] + 1.0
    top.shapes(layers["BOUNDARY"]).insert(box(far_x, 1.0, far_x + 0.216, 1.27))
    if column == 0 and row == 0:
        top.shapes(layers["DIEAREA"]).insert(box(2.0, 2.0, 8.0, 14.0))
    layout.write(path)


def run_folder(folder, name, windows, status="pass", sampled=True, stated=None, inputs=None, die=DIE,
               spread=()):
    run = os.path.join(folder, name)
    os.makedirs(os.path.join(run, "drc"), exist_ok=True)
    for index, (column, row) in enumerate(windows):
        window_stream(os.path.join(run, "drc", f"window{index}.gds"), column, row, die, (column, row) in spread)
    notes = []
    if sampled:
        notes.append(f"the deck ran on {stated or len(windows)} of the die's {COLUMNS * ROWS} windows; --seed draws others")
    report = {"name": TOP, "verdict": "PASS" if status == "pass" else "FAIL", "inputs": inputs or {},
              "checks": {"drc": {"status": status, "items": [], "notes": notes}}}
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)


def windows_file(folder, name, windows, die=DIE):
    lines = [f"# die {' '.join(f'{value:.4f}' for value in die)}"]
    lines += [f"{column} {row} {' '.join(f'{value:.4f}' for value in box_um)}" for column, row, box_um in windows]
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_runs(folder):
    change_hash = hashlib.sha256(open(os.path.join(folder, "change_allowed.gds"), "rb").read()).hexdigest()
    inputs = {"build/cassiopeia_me_eco/11_final.gds": change_hash}
    run_folder(folder, "run_a", [(0, 0), (1, 0)], inputs=inputs)
    run_folder(folder, "run_b", [(2, 1), (1, 1)], inputs=inputs)
    run_folder(folder, "run_failed", [(2, 0)], status="fail", inputs=inputs)
    run_folder(folder, "run_full", [(column, row) for row in range(ROWS) for column in range(COLUMNS)],
               sampled=False, inputs=inputs)
    run_folder(folder, "run_miscounted", [(0, 0), (1, 0)], stated=3, inputs=inputs)
    run_folder(folder, "run_unclear", [(0, 0), (1, 1)], spread=[(1, 1)], inputs=inputs)
    run_folder(folder, "run_other_die", [(0, 0)], die=(0.0, 0.0, 30.0, 20.0), inputs=inputs)
    run_folder(folder, "run_no_drc", [(0, 0)], inputs=inputs)
    report_path = os.path.join(folder, "run_no_drc", "report.json")
    report = json.load(open(report_path))
    del report["checks"]["drc"]
    json.dump(report, open(report_path, "w"), indent=1)
    # runs stopped once the deck began on their first window, as the seeds' scan leaves them
    run_folder(folder, "run_started", [(0, 0), (1, 0)], inputs=inputs)
    for name in ("run_started", "run_unclear"):
        open(os.path.join(folder, name, "drc", "window0.log.cmd"), "w").close()
    os.makedirs(os.path.join(folder, "run_no_report", "drc"), exist_ok=True)
    window_stream(os.path.join(folder, "run_no_report", "drc", "window0.gds"), 0, 0)

    samples = {(column, row): sample_box(column, row) for row in range(ROWS) for column in range(COLUMNS)}
    windows_file(folder, "changed_a.windows", [(0, 0, samples[(0, 0)]), (1, 0, samples[(1, 0)])])
    windows_file(folder, "changed_spread.windows", [(0, 0, samples[(0, 0)]), (2, 1, samples[(2, 1)])])
    windows_file(folder, "changed_failed.windows", [(2, 0, samples[(2, 0)])])
    windows_file(folder, "changed_square.windows", [(0, 0, (0.0, 0.0, 10.0, 10.0))])
    windows_file(folder, "changed_square_next.windows", [(1, 0, (10.0, 0.0, 20.0, 10.0))])
    windows_file(folder, "changed_other_die.windows", [(0, 0, samples[(0, 0)])], die=(0.0, 0.0, 25.0, 30.0))
    with open(os.path.join(folder, "unparsed.windows"), "w") as handle:
        handle.write(f"# die 0 0 25 20\n0 0 0.0 0.0 8.3333\n")


# APB CLOCK STUB
# A clock leaf whose changed DEF adds a stub (M3 up, then M2 east) to its M2 wire, a trunk under the clock
# rule, and streams with a neighbouring M2 wire 40 nm from the stub (between the default 18 nm and the
# rule's 36 nm would be closer) or 10 nm from it (under the default spacing).
def stub_def(path, stub):
    leaf = "    - leaf ( driver Y ) ( sink CLK ) + USE CLOCK\n      + ROUTED M2 ( 1000 1000 ) ( 3000 * )"
    if stub:
        leaf += "\n      NEW M3 ( 3000 1000 ) ( * 3000 )\n      NEW M2 ( 3000 3000 ) ( 6000 * )"
    text = ("VERSION 5.8 ;\nDESIGN cassiopeia_me ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 25000 20000 ) ;\n"
            "NONDEFAULTRULES 1 ;\n    - CTS_NDR_0\n      + LAYER M2 WIDTH 18 SPACING 36\n"
            "      + LAYER M3 WIDTH 18 SPACING 36\n    ;\nEND NONDEFAULTRULES\n"
            f"NETS 2 ;\n{leaf} ;\n"
            "    - trunk ( root Y ) ( leafbuf A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0\n"
            "      + ROUTED M2 ( 1000 5000 ) ( 8000 * ) ;\nEND NETS\nEND DESIGN\n")
    with open(path, "w") as handle:
        handle.write(text)


def stub_stream(path, neighbour_gap_um):
    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell(TOP)
    layers = {name: layout.layer(*pair) for name, pair in LAYERS.items()}
    top.shapes(layers["DIEAREA"]).insert(box(*DIE))
    half = 0.009
    top.shapes(layers["M2"]).insert(box(1.0 - half, 1.0 - half, 3.0 + half, 1.0 + half))
    top.shapes(layers["M3"]).insert(box(3.0 - half, 1.0 - half, 3.0 + half, 3.0 + half))
    top.shapes(layers["M2"]).insert(box(3.0 - half, 3.0 - half, 6.0 + half, 3.0 + half))
    top.shapes(layers["M2"]).insert(box(1.0 - half, 5.0 - half, 8.0 + half, 5.0 + half))
    low = 3.0 + half + neighbour_gap_um
    top.shapes(layers["M2"]).insert(box(4.0, low, 5.0, low + 0.018))
    layout.write(path)


def write_stub(folder):
    stub_def(os.path.join(folder, "stub_base.def"), False)
    stub_def(os.path.join(folder, "stub_changed.def"), True)
    stub_stream(os.path.join(folder, "stub_apart.gds"), 0.040)
    stub_stream(os.path.join(folder, "stub_close.gds"), 0.010)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the cases, which are not committed")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
write_streams(args.out)
write_runs(args.out)
write_stub(args.out)
