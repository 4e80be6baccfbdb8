#!/usr/bin/env python3
import argparse

from own_report import read_sessions, run


def check(results, arguments):
    sessions = read_sessions(results, arguments.reports)
    for session in sessions:
        label = session["label"]
        results.info(f"{label}: top {session['top_netlist']}, tile {session['tile_netlist']} "
                     f"({session['tiles']} instances), constraints {session['sdc']}")
        for kind, path in session["missing"]:
            results.line(False, f"{label} parasitics", f"no {kind.replace('_', ' ')} at {path}",
                         "extracted SPEF of both levels")
        (unannotated, unannotated_all, first), (partial, partial_all, first_partial) = session["unannotated"], session["partial"]
        example = first if first != "-" else first_partial
        results.line(unannotated == 0 and partial == 0, f"{label} annotation",
                     f"{unannotated} loaded drivers without parasitics, {partial} with part of them"
                     + (f", first {example}" if example != "-" else "")
                     + f" ({unannotated_all - unannotated + partial_all - partial} unloaded drivers aside)",
                     "every loaded driver annotated")
        for side in ("setup", "hold"):
            slack, start, end = session[side]
            results.line(slack >= 0, f"{label} {side}", f"WNS {slack:+.1f} ps, {start} to {end}",
                         "at least 0 ps")
            slack, start, end = session[f"edge_{side}"]
            results.info(f"{label} {side} across a tile's edge: worst {slack:+.1f} ps, {start} to {end}")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold over both levels, flat, from each session's report")
    parser.add_argument("reports", nargs="+", help="one flat timing report a corner and mode")
    arguments = parser.parse_args()
    run("flat timing", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
