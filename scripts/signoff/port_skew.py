#!/usr/bin/env python3
import argparse
import statistics

from own_report import CannotRun, read_sessions, run

# The sign-off command's bar for one ASAP7 level: port registers lie within 5 % of the period or
# 30 ps of the mean clock arrival, whichever is larger.
SHARE = 0.05
LEAST_PS = 30.0


def spread(arrivals):
    times = [time for time, _ in arrivals]
    return f"{min(times):.1f} to {max(times):.1f} ps" if times else "none"


def check(results, arguments):
    sessions = read_sessions(results, arguments.reports)
    for session in sessions:
        label = session["label"]
        by_clock = {}
        for clock, kind, time, pin in session["arrivals"]:
            by_clock.setdefault(clock, []).append((kind, time, pin))
        if not by_clock:
            raise CannotRun(f"{session['path']}: no register clock arrival")
        if not any(kind == "tile" for rows in by_clock.values() for kind, _, _ in rows):
            raise CannotRun(f"{session['path']}: no tile port register, so the tiles' edges are not seen")
        for clock, rows in sorted(by_clock.items()):
            if clock not in session["clocks"]:
                raise CannotRun(f"{session['path']}: no period for {clock}")
            bar = max(SHARE * session["clocks"][clock], LEAST_PS)
            mean = statistics.mean(time for _, time, _ in rows)
            ports = [(abs(time - mean), time, pin) for kind, time, pin in rows if kind in ("top", "tile")]
            if not ports:
                raise CannotRun(f"{session['path']}: no port register on {clock}")
            off, time, pin = max(ports)
            over = sum(1 for gap, _, _ in ports if gap > bar)
            top = [(time, pin) for kind, time, pin in rows if kind == "top"]
            tile = [(time, pin) for kind, time, pin in rows if kind == "tile"]
            results.info(f"{label} {clock}: insertion delay {mean:.1f} ps over {len(rows)} registers; "
                         f"top port registers {spread(top)} ({len(top)}), tile port registers {spread(tile)} ({len(tile)})")
            results.line(off <= bar, f"{label} {clock}",
                         f"{off:.1f} ps from the mean at {pin} ({time:.1f} ps); {over} of {len(ports)} port registers over",
                         f"at most {bar:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers of both levels against the flat mean")
    parser.add_argument("reports", nargs="+", help="one flat timing report a corner and mode")
    arguments = parser.parse_args()
    run("port skew", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
