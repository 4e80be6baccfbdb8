#!/usr/bin/env python3
import argparse
import os
import re
import shlex

from own_report import CannotRun, need_file, read_session, run


# Each file an SDC reads, with the files that it sources from the project's root.
def sdc_files(paths):
    seen = []
    queue = list(paths)
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.append(path)
        for line in open(need_file(path, "SDC")):
            words = line.split()
            if len(words) == 2 and words[0] == "source" and not words[1].startswith("/"):
                queue.append(words[1])
    return seen


# The clock-path slew limits, in ps, of every set_max_transition with -clock_path.
def clock_path_limits(paths):
    limits = []
    for path in sdc_files(paths):
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if not re.search(r"\bset_max_transition\b", code) or "-clock_path" not in code:
                continue
            try:
                words = shlex.split(code)
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed set_max_transition")
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if len(values) != 1:
                raise CannotRun(f"{path}:{number}: set_max_transition -clock_path without one plain value")
            limits.append((float(values[0]), f"{path}:{number}"))
    return limits


def check(results, arguments):
    limits = clock_path_limits(arguments.sdc)
    if not limits:
        results.info(f"no SDC sets set_max_transition -clock_path: {', '.join(sdc_files(arguments.sdc))}")
        for path in arguments.reports:
            session = read_session(path)
            slew, pins, pin = session["clock_slew"]
            results.info(f"{session['label']}: worst {slew:.1f} ps at {pin} over {pins} clock tree pins, judged against no limit")
        results.not_applicable = "no clock-path slew limit is set"
        return
    limit, where = min(limits)
    if not arguments.reports:
        raise CannotRun(f"a clock-path limit is set ({where}), and no flat timing session measured the trees")
    for path in arguments.reports:
        session = read_session(path)
        slew, pins, pin = session["clock_slew"]
        if pins == 0:
            raise CannotRun(f"{path}: no clock tree pin")
        results.line(slew <= limit, session["label"], f"worst {slew:.1f} ps at {pin} over {pins} clock tree pins",
                     f"at most {limit:g} ps ({where})")


def main():
    parser = argparse.ArgumentParser(description="Slew on the clock trees of both levels against an SDC's clock-path limit")
    parser.add_argument("--sdc", nargs="+", required=True, help="every mode's SDC of every level")
    parser.add_argument("--reports", nargs="*", default=[], help="one flat timing report a corner and mode")
    arguments = parser.parse_args()
    run("clock-path slew", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
