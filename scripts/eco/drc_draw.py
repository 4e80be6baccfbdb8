#!/usr/bin/env python3
"""Which of the changed windows a sign-off DRC run's draw holds.

The sign-off DRC writes the window streams of its sample before its deck starts, so a run that is stopped
once its first window's deck has begun still shows its whole draw. This script finds the window of each
stream as drc_windows.py does and lists the changed windows among them, so that a seed whose draw holds no
changed window not yet checked can be stopped early. It judges no run: coverage is drc_windows.py's.
"""
import argparse
import glob
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import WINDOW_FILE, locate, read_windows  # noqa: E402
from gds_compare import CannotRun, LayerNames  # noqa: E402

LABEL = "DRC draw"


def streams_of(folder):
    streams = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                     key=lambda path: int(WINDOW_FILE.search(path).group(1)))
    if not streams:
        raise CannotRun(f"no window streams in {folder}/drc")
    # The deck starts on the first window only once every stream is written.
    if not glob.glob(os.path.join(folder, "drc", "window*.log*")):
        raise CannotRun(f"{folder}/drc: no window's deck has started, so its streams may be incomplete")
    return streams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off DRC runs, finished or stopped")
    parser.add_argument("--windows", required=True, help="changed windows, one a line: column row x0 y0 x1 y1")
    parser.add_argument("--layer-map", default=os.environ.get("KIT_LAYERS"), help="the kit's KLayout technology file")
    parser.add_argument("--expect", type=int, help="number of streams that each run's draw must hold")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    try:
        if not args.layer_map:
            raise CannotRun("no layer map given (--layer-map or KIT_LAYERS)")
        names = LayerNames(args.layer_map)
        if "DIEAREA" not in names.numbers:
            raise CannotRun(f"{args.layer_map} names no DIEAREA layer")
        die_pair = names.numbers["DIEAREA"]
        changed_die, changed = read_windows(args.windows)
        runs = [(folder.rstrip("/"), streams_of(folder)) for folder in args.runs]
    except CannotRun as error:
        print(f"FAIL {LABEL}: cannot run: {error}")
        return 2
    failures = []
    tasks = [(path, die_pair, None) for _, streams in runs for path in streams]
    with multiprocessing.Pool(max(1, min(args.jobs, 8))) as pool:
        located = dict((result[0], result[1:]) for result in pool.imap_unordered(locate, tasks, chunksize=4))
    wanted = {(column, row) for column, row, _ in changed}
    for folder, streams in runs:
        drawn = {}
        for path in streams:
            window_die, column, row, _, error = located[path]
            if error:
                failures.append(f"{folder}: {os.path.basename(path)}: {error}")
                continue
            if changed_die and any(abs(one - other) > 0.001 for one, other in zip(window_die, changed_die)):
                failures.append(f"{folder}: {os.path.basename(path)} is of another die")
            if (column, row) in wanted:
                drawn[(column, row)] = os.path.basename(path)
        if args.expect is not None and len(streams) != args.expect:
            failures.append(f"{folder}: {len(streams)} streams, not {args.expect}")
        listed = ", ".join(f"{column} {row} ({name})" for (column, row), name in sorted(drawn.items())) or "none"
        print(f"{folder}: {len(streams)} window streams; changed windows drawn: {listed}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL {LABEL}: {len(failures)} streams could not be placed")
        return 1
    print(f"PASS {LABEL}: {len(runs)} runs' draws listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
