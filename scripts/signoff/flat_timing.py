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
        unannotated, partial = session["unannotated"], session["partial"]
        results.line(unannotated == 0 and partial == 0, f"{label} annotation",
                     f"{unannotated} drivers without parasitics, {partial} with part of them",
                     "every driver annotated")
        for side in ("setup", "hold"):
            slack, start, end = session[side]
            results.line(slack >= 0, f"{label} {side}", f"WNS {slack:+.1f} ps, {start} to {end}",
                         "at least 0 ps")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold over both levels, flat, from each session's report")
    parser.add_argument("reports", nargs="+", help="one flat timing report a corner and mode")
    arguments = parser.parse_args()
    run("flat timing", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
