#!/usr/bin/env python3
"""Clock arrivals at the sinks of the edited clock nets and hold slack of the changed scan hops, before and
after the metal change, as one report. Exit 2 on a missing or unreadable table."""

import argparse
import csv
import sys


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise ValueError(f"{path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        raise ValueError(f"{path}: no rows with the columns {', '.join(columns)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs="+", required=True)
    parser.add_argument("--hops", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        arrivals = [row for path in args.arrivals
                    for row in read_table(path, ("layout", "corner", "pin", "net", "late_ps", "early_ps"))]
        hops = [row for path in args.hops for row in read_table(path, ("layout", "corner", "from", "to", "hold_slack_ps"))]
    except ValueError as error:
        print(f"FAIL clock arrivals: {error}")
        return 2

    table = {}
    for row in arrivals:
        table.setdefault(row["pin"], {})[(row["layout"], row["corner"])] = row
    lines = ["clock arrival at each sink of the edited clock nets, ps (late / early), release 1.2 (base) and 1.3 (eco)",
             f"{'pin':58s} {'net base':24s} {'net eco':24s} {'corner':6s} {'base':>15s} {'eco':>15s} {'change':>13s}"]
    largest = 0.0
    for pin in sorted(table):
        for corner in ("slow", "fast"):
            base, eco = table[pin].get(("base", corner)), table[pin].get(("eco", corner))
            text = [f"{pin:58s}", f"{(base or {}).get('net', '-'):24s}", f"{(eco or {}).get('net', '-'):24s}", f"{corner:6s}"]
            for row in (base, eco):
                text.append(f"{row['late_ps']:>7s} /{row['early_ps']:>6s}" if row else f"{'-':>15s}")
            if base and eco and base["net"] == eco["net"]:
                late = float(eco["late_ps"]) - float(base["late_ps"])
                early = float(eco["early_ps"]) - float(base["early_ps"])
                largest = max(largest, abs(late), abs(early))
                text.append(f"{late:+6.1f} /{early:+5.1f}")
            else:
                text.append(f"{'moved':>13s}")
            lines.append(" ".join(text))
    lines.append(f"\nlargest change at a sink that stays on its net: {largest:.1f} ps")
    lines.append("\nhold slack of the changed scan hops, shift mode, ps")
    lines.append(f"{'layout':6s} {'corner':6s} {'from':58s} {'to':58s} {'slack':>7s}")
    for row in hops:
        lines.append(f"{row['layout']:6s} {row['corner']:6s} {row['from']:58s} {row['to']:58s} {row['hold_slack_ps']:>7s}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
