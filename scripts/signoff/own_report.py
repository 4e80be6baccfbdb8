import os
import sys


class CannotRun(Exception):
    pass


class Results:
    def __init__(self, check):
        self.check = check
        self.passed = 0
        self.failed = 0
        self.not_applicable = ""

    def line(self, passed, name, figure, target):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        word = "PASS" if passed else "FAIL"
        print(f"{word} {self.check} {name}: {figure}; target {target}", flush=True)

    def info(self, text):
        print(f"INFO {self.check} {text}", flush=True)

    def cannot_run(self, error):
        self.line(False, "input", f"cannot run: {error}", "every input present and read")

    # A check that judged nothing fails, so an empty input never reads as a pass, unless the check
    # stated why it has nothing to judge.
    def finish(self):
        if self.not_applicable and not self.passed and not self.failed:
            print(f"{self.check}: not applicable, {self.not_applicable}", flush=True)
            return 0
        print(f"{self.check}: {self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"no {what} at {path}")
    return path


def named_paths(pairs, what):
    found = {}
    for pair in pairs:
        name, separator, path = pair.partition("=")
        if not separator or not name or not path:
            raise CannotRun(f"{what} must be given as NAME=PATH, not '{pair}'")
        found[name] = path
    return found


def run(check, body):
    results = Results(check)
    try:
        body(results)
    except CannotRun as error:
        results.cannot_run(error)
    sys.exit(results.finish())


# FLAT TIMING SESSIONS
# One report a corner and mode, written by flat_timing.tcl. Times are in ps, the unit of the kit's
# Liberty.
SINGLE_WORDS = {"corner", "mode", "top_netlist", "tile_netlist", "top_spef", "tile_spef", "sdc"}
REQUIRED = {"corner", "mode", "top_netlist", "tile_netlist", "sdc", "tiles", "unannotated", "partial",
            "setup", "hold", "edge_setup", "edge_hold", "clock_slew"}


def read_session(path):
    need_file(path, "flat timing report")
    session = {"path": path, "missing": [], "clocks": {}, "arrivals": []}
    done = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            where = f"{path}:{number}"
            if done:
                raise CannotRun(f"{where}: text after 'done'")
            if not words:
                raise CannotRun(f"{where}: empty line")
            key = words[0]
            try:
                if key in SINGLE_WORDS and len(words) == 2:
                    session[key] = words[1]
                elif key == "tiles" and len(words) == 2:
                    session[key] = int(words[1])
                elif key in {"unannotated", "partial"} and len(words) == 4:
                    session[key] = (int(words[1]), int(words[2]), words[3])
                elif key == "missing" and len(words) == 3:
                    session["missing"].append((words[1], words[2]))
                elif key in {"setup", "hold", "edge_setup", "edge_hold"} and len(words) == 4:
                    session[key] = (float(words[1]), words[2], words[3])
                elif key == "clock" and len(words) == 3:
                    session["clocks"][words[1]] = float(words[2])
                elif key == "arrival" and len(words) == 5:
                    session["arrivals"].append((words[1], words[2], float(words[3]), words[4]))
                elif key == "clock_slew" and len(words) == 4:
                    session[key] = (float(words[1]), int(words[2]), words[3])
                elif key == "error":
                    raise CannotRun(f"{where}: the session stopped: {' '.join(words[1:])}")
                elif key == "done" and len(words) == 1:
                    done = True
                else:
                    raise CannotRun(f"{where}: unparsed line: {text.strip()}")
            except ValueError:
                raise CannotRun(f"{where}: unparsed number: {text.strip()}")
    if not done:
        raise CannotRun(f"{path}: the report ends before 'done'")
    absent = sorted(REQUIRED - session.keys())
    if absent:
        raise CannotRun(f"{path}: no {', '.join(absent)}")
    session["label"] = f"{session['corner']}/{session['mode']}"
    return session


# The sessions that could be read. Each one that could not is a failed line of its own, so that one
# stopped session hides none of the others.
def read_sessions(results, paths):
    sessions = []
    for path in paths:
        try:
            sessions.append(read_session(path))
        except CannotRun as error:
            results.line(False, "session", f"cannot run: {error}", "a complete session report")
    return sessions
