#!/usr/bin/env python3
import argparse
import bisect
import glob
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_compare import CannotRun, Grid, LayerNames  # noqa: E402

LABEL = "DRC window coverage"
WINDOW_FILE = re.compile(r"window(\d+)\.gds$")
SAMPLE_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")

# The sign-off DRC splits each side of the die into as many windows as 10 um squares would need and
# stretches them to end at the die's edge (on the top 47 x 30 windows of 9.954 x 9.720 um). Each window's
# stream holds every shape that touches the window grown by 0.6 um, flattened and not clipped, so the
# window is found as the one grid cell whose grown box touches the stream's shapes. A few whole cells far
# from the window come along (0.01 % of the shapes in release 1.2's run), so a cell that touches all but
# STRAY_SHARE of them is taken. Coverage counts the window itself and not its margin.
MARGIN_UM = 0.6
STRAY_SHARE = 0.05
TOLERANCE_UM = 0.001


# WINDOW STREAMS
# A window stream that holds part of a tile holds the tile's die area too, inside the top's.
def die_of(layout, top, pair):
    index = layout.find_layer(*pair)
    if index is None or top.shapes(index).is_empty():
        raise CannotRun("no shape on the die area layer")
    box = pya.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
    return (box.left, box.bottom, box.right, box.top)


# Shapes that reach into [low, high] along one axis, counted from the sorted low and high edges.
def reaching(lows, highs, low, high):
    return len(lows) - bisect.bisect_left(highs, low) - (len(lows) - bisect.bisect_right(lows, high))


def locate(task):
    path, die_pair, die = task
    try:
        layout = pya.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise CannotRun(f"unreadable ({str(error).splitlines()[0]})")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{len(tops)} top cells")
        top = tops[0]
        if die is None:
            die = die_of(layout, top, die_pair)
        dbu = layout.dbu
        top.flatten(True)
        boxes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == die_pair:
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                boxes.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        if not boxes:
            raise CannotRun("no shapes beside the die area")
        grid = Grid(die, True)
        needed = (1 - STRAY_SHARE) * len(boxes)
        slack = MARGIN_UM + TOLERANCE_UM
        lefts, bottoms = sorted(box[0] for box in boxes), sorted(box[1] for box in boxes)
        rights, tops_y = sorted(box[2] for box in boxes), sorted(box[3] for box in boxes)
        columns = [column for column in range(grid.columns)
                   if reaching(lefts, rights, grid.box(column, 0)[0] - slack, grid.box(column, 0)[2] + slack) >= needed]
        rows = [row for row in range(grid.rows)
                if reaching(bottoms, tops_y, grid.box(0, row)[1] - slack, grid.box(0, row)[3] + slack) >= needed]
        found = []
        for column in columns:
            for row in rows:
                x0, y0, x1, y1 = grid.box(column, row)
                touching = sum(1 for left, bottom, right, top_y in boxes
                               if right >= x0 - slack and left <= x1 + slack and top_y >= y0 - slack and bottom <= y1 + slack)
                if touching >= needed:
                    found.append((column, row, touching))
        if len(found) != 1:
            places = " ".join(f"{column}/{row}" for column, row, _ in found) or "none"
            raise CannotRun(f"its {len(boxes)} shapes fit {len(found)} windows ({places}), so its place is unclear")
        column, row, touching = found[0]
        return path, die, column, row, len(boxes) - touching, None
    except CannotRun as error:
        return path, die, None, None, None, str(error)


# SIGN-OFF RUNS
class Run:
    def __init__(self, folder):
        self.folder = folder.rstrip("/")
        report_path = os.path.join(self.folder, "report.json")
        try:
            report = json.load(open(report_path))
        except OSError:
            raise CannotRun(f"no sign-off report at {report_path}")
        except ValueError as error:
            raise CannotRun(f"{report_path} is not JSON ({error})")
        drc = report.get("checks", {}).get("drc")
        if not isinstance(drc, dict) or "status" not in drc:
            raise CannotRun(f"{report_path} has no drc check")
        self.status = drc["status"]
        self.passed = self.status == "pass"
        self.inputs = report.get("inputs", {})
        self.sampled = None
        for note in drc.get("notes", []):
            match = SAMPLE_NOTE.search(note)
            if match:
                self.sampled = (int(match.group(1)), int(match.group(2)))
        self.streams = sorted(glob.glob(os.path.join(self.folder, "drc", "window*.gds")),
                              key=lambda path: int(WINDOW_FILE.search(path).group(1)))
        if not self.streams:
            raise CannotRun(f"no window streams in {self.folder}/drc")
        self.windows = {}               # (column, row) -> stream name

    def verdict(self):
        return f"drc {self.status}"


def read_windows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise CannotRun(f"no changed windows file at {path}")
    die = None
    windows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "#" and len(fields) == 6 and fields[1] == "die":
                die = tuple(float(value) for value in fields[2:])
                continue
            if len(fields) != 6:
                raise ValueError
            windows.append((int(fields[0]), int(fields[1]), tuple(float(value) for value in fields[2:])))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line")
    return die, windows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs of the drc check")
    parser.add_argument("--windows", required=True, help="changed windows, one a line: column row x0 y0 x1 y1")
    parser.add_argument("--layer-map", default=os.environ.get("KIT_LAYERS"), help="the kit's KLayout technology file")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="die in um")
    parser.add_argument("--gds", help="the changed stream, which every run must have checked")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        if not args.layer_map:
            raise CannotRun("no layer map given (--layer-map or KIT_LAYERS)")
        names = LayerNames(args.layer_map)
        if "DIEAREA" not in names.numbers:
            raise CannotRun(f"{args.layer_map} names no DIEAREA layer")
        die_pair = names.numbers["DIEAREA"]
        changed_die, changed = read_windows(args.windows)
        runs = [Run(folder) for folder in args.runs]
        digest = None
        if args.gds:
            if not os.path.isfile(args.gds):
                raise CannotRun(f"no GDS at {args.gds}")
            digest = sha256(args.gds)
    except CannotRun as error:
        print(f"FAIL {LABEL}: cannot run: {error}")
        return 2
    lines = []
    failures = []

    # WINDOWS OF EACH RUN
    die = tuple(args.die) if args.die else None
    tasks = [(path, die_pair, die) for run in runs for path in run.streams]
    with multiprocessing.Pool(max(1, min(args.jobs, 4))) as pool:
        located = dict((result[0], result[1:]) for result in pool.imap_unordered(locate, tasks, chunksize=4))
    dies = set()
    grid = None
    for run in runs:
        strays = 0
        for path in run.streams:
            window_die, column, row, stray, error = located[path]
            name = os.path.basename(path)
            if error:
                failures.append(f"{run.folder}: {name}: {error}")
                continue
            dies.add(tuple(round(value, 4) for value in window_die))
            strays += stray
            if (column, row) in run.windows:
                failures.append(f"{run.folder}: {name} and {run.windows[(column, row)]} are both window {column} {row}")
            run.windows[(column, row)] = name
        lines.append(f"run {run.folder}: {run.verdict()}, {len(run.streams)} window streams, "
                     f"{strays} shapes beyond their windows' margins")
    if len(dies) != 1:
        listed = "; ".join(" ".join(f"{value:.4f}" for value in value_set) for value_set in sorted(dies)) or "none"
        failures.append(f"the runs' window streams give {len(dies)} dies ({listed})")
    else:
        die = dies.pop()
        grid = Grid(die, True)
        lines.append(f"sample grid: {grid.columns} columns of {grid.pitch_x:.4f} um and {grid.rows} rows of "
                     f"{grid.pitch_y:.4f} um over the die {' '.join(f'{value:.4f}' for value in die)}")
        if changed_die and any(abs(one - other) > TOLERANCE_UM for one, other in zip(die, changed_die)):
            failures.append(f"the changed windows are of the die {' '.join(f'{value:.4f}' for value in changed_die)}, "
                            f"and the runs' of {' '.join(f'{value:.4f}' for value in die)}")
        for run in runs:
            expected = run.sampled or (len(run.streams), grid.columns * grid.rows)
            if expected != (len(run.streams), grid.columns * grid.rows):
                failures.append(f"{run.folder}: {len(run.streams)} window streams of {grid.columns * grid.rows} "
                                f"windows, where its report gives {expected[0]} of {expected[1]}")
    for run in runs:
        if digest and digest not in run.inputs.values():
            failures.append(f"{run.folder}: its report names no input of the hash of {args.gds}, so the run "
                            f"did not check that stream")

    # COVERAGE
    # A changed window is checked where every sample window that it overlaps was checked by a passing run.
    unchecked = []
    if grid is not None:
        for column, row, box in changed:
            parts = []
            missing = []
            span_x = [index for index in range(grid.columns)
                      if grid.box(index, 0)[2] > box[0] + TOLERANCE_UM and grid.box(index, 0)[0] < box[2] - TOLERANCE_UM]
            span_y = [index for index in range(grid.rows)
                      if grid.box(0, index)[3] > box[1] + TOLERANCE_UM and grid.box(0, index)[1] < box[3] - TOLERANCE_UM]
            for sample_column in span_x:
                for sample_row in span_y:
                    checks = [f"{run.folder} ({run.verdict()}, {run.windows[(sample_column, sample_row)]})"
                              for run in runs if (sample_column, sample_row) in run.windows]
                    if not any(run.passed for run in runs if (sample_column, sample_row) in run.windows):
                        missing.append(f"{sample_column} {sample_row}")
                    parts.append(f"sample window {sample_column} {sample_row} checked by "
                                 f"{', '.join(checks) if checks else 'no run'}")
            box_text = " ".join(f"{value:.4f}" for value in box)
            lines.append(f"changed window {column} {row} {box_text}: {'; '.join(parts) or 'outside the die'}")
            if not parts:
                unchecked.append(f"{column} {row}")
                failures.append(f"changed window {column} {row} ({box_text}) lies outside the die")
            elif missing:
                unchecked.append(f"{column} {row}")
                failures.append(f"changed window {column} {row} ({box_text}) is not checked by a passing run: "
                                f"sample windows {', '.join(missing)}")
    else:
        unchecked = [f"{column} {row}" for column, row, _ in changed]
    lines.append(f"changed windows: {len(changed)}, {len(changed) - len(unchecked)} checked by a passing run"
                 + (f", unchecked: {'; '.join(unchecked)}" if unchecked else ""))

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
    print(f"PASS {LABEL}: every one of {len(changed)} changed windows is checked by a passing run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
