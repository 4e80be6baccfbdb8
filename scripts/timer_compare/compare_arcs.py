import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
ARC_HEADER = re.compile(r"^(\S+) ([\^v]) -> (\S+) ([\^v])$")
DELAY_LINE = re.compile(r"^Delay = (-?\d+(\.\d+)?)$")
SECTIONS = ("launch", "data", "capture")
SUMMARY_LINES = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "check",
    "library hold time": "check",
}


class Unreadable(Exception):
    pass


def number(text):
    if not NUMBER.match(text):
        raise Unreadable(f"'{text}' is no number")
    return float(text)


# PATH REPORT
# One path as the timer's own report gives it, in its three sections. Each pin line ends an arc that
# starts at the pin above it: an output pin's line holds a cell arc, an input pin's a wire.
def read_path(lines, start, data_start, where):
    path = {"arcs": [], "summary": {}}
    section = None
    previous = None
    for offset, line in enumerate(lines):
        words = line.split()
        label = f"{where} line {start + offset}"
        if not words or line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Fanout", "---")):
            continue
        # The timer's warnings land in the captured report, for example on two clocks without a common period.
        if re.match(r"\[WARNING [A-Z]+-\d+\] ", line):
            continue
        if words[0].startswith("("):
            continue
        values = []
        while words and NUMBER.match(words[0]):
            values.append(float(words.pop(0)))
        text = " ".join(words)
        if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", text) and len(values) == 2:
            section = "launch" if section is None else "capture"
            previous = None
        elif text == "clock source latency" and len(values) == 2:
            pass
        elif text == "data arrival time" and len(values) == 1:
            if section == "data":
                path["summary"]["arrival"] = values[0]
        elif text == "data required time" and len(values) == 1:
            path["summary"]["required"] = values[0]
        elif text in SUMMARY_LINES and len(values) == 2:
            path["summary"][SUMMARY_LINES[text]] = values[0]
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", text) and len(values) == 1:
            path["summary"]["slack"] = values[0]
        elif len(words) == 3 and words[0] in ("^", "v") and len(values) in (3, 5) and section is not None:
            edge, pin, cell = words[0], words[1], words[2].strip("()")
            if section == "launch" and pin == data_start:
                section = "data"
            if len(values) == 5:
                fanout, load, slew, delay, time = values
            else:
                load = None
                slew, delay, time = values
            kind = "port" if cell in ("in", "out") and previous is None else "cell" if load is not None else "wire"
            path["arcs"].append({
                "section": section, "from": previous["pin"] if previous else "clock source", "to": pin,
                "cell": cell, "edge": edge, "from_edge": previous["edge"] if previous else None,
                "kind": kind, "in_slew": previous["slew"] if previous else None, "slew": slew,
                "load": load, "delay": delay, "time": time})
            previous = {"pin": pin, "edge": edge, "slew": slew}
        else:
            raise Unreadable(f"{label}: unparsed: {line.strip()}")
    for key in ("arrival", "required", "slack", "check"):
        if key not in path["summary"]:
            raise Unreadable(f"{where}: no '{key}' line in the path")
    path["summary"].setdefault("uncertainty", 0.0)
    path["summary"].setdefault("crpr", 0.0)
    for name in SECTIONS:
        if not any(arc["section"] == name for arc in path["arcs"]):
            raise Unreadable(f"{where}: the path has no {name} section")
    return path


# DELAY CALCULATION
# Only the arc headers and the first delay under each are read: that is the Liberty table's value.
def read_dcalc(lines, where):
    arcs = []
    waiting = None
    for line in lines:
        text = line.strip()
        header = ARC_HEADER.match(text)
        if header:
            waiting = (header.group(2), header.group(4))
            continue
        delay = DELAY_LINE.match(text)
        if delay and waiting:
            arcs.append((waiting[0], waiting[1], float(delay.group(1))))
            waiting = None
    if not arcs:
        raise Unreadable(f"{where}: no arc with a delay in the delay calculation")
    return arcs


def read_report(name):
    try:
        with open(name) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise Unreadable(f"no report at {name}")
    if not lines or lines[-1].strip() != "done":
        raise Unreadable(f"{name} ends before 'done'")
    report = {"name": name, "dcalc": {}}
    blocks = []
    for index, line in enumerate(lines[:-1], start=1):
        if line.startswith("== "):
            blocks.append((line[3:].split(), index, []))
        elif blocks:
            blocks[-1][2].append(line)
        else:
            key, _, value = line.partition(" ")
            if not value:
                raise Unreadable(f"{name} line {index}: unparsed: {line}")
            report[key] = value.strip()
    for key in ("timer", "units", "from", "to", "data_start", "slack_ps"):
        if key not in report:
            raise Unreadable(f"{name}: no '{key}' line")
    report.setdefault("delay", "max")
    if report["delay"] not in ("max", "min"):
        raise Unreadable(f"{name}: delay '{report['delay']}', where max or min is read")
    if report["units"] != "ps fF":
        raise Unreadable(f"{name}: units '{report['units']}', where ps fF are read")
    for words, index, body in blocks:
        where = f"{name} line {index}"
        if words[:1] == ["path"] and len(words) == 2 and words[1] in ("derated", "underated"):
            report[words[1]] = read_path(body, index + 1, report["data_start"], name)
        elif words[:1] == ["dcalc"] and len(words) == 4 and words[1] in ("max", "min"):
            report["dcalc"][(words[1], words[2], words[3])] = read_dcalc(body, where)
        else:
            raise Unreadable(f"{where}: unknown section '{' '.join(words)}'")
    for key in ("derated", "underated"):
        if key not in report:
            raise Unreadable(f"{name}: no {key} path")
    if abs(report["derated"]["summary"]["slack"] - number(report["slack_ps"])) > 0.001:
        raise Unreadable(f"{name}: the reported path's slack is not the slack of the session")
    attach(report)
    return report


def pins(path):
    return [(arc["section"], arc["to"]) for arc in path["arcs"]]


# Each arc gets its derate, from the delay without derates, and for cell arcs the table's delay.
def attach(report):
    derated, underated = report["derated"], report["underated"]
    if pins(derated) != pins(underated):
        raise Unreadable(f"{report['name']}: the path without derates runs through other pins")
    for arc, plain in zip(derated["arcs"], underated["arcs"]):
        arc["underated"] = plain["delay"]
        arc["derate"] = arc["delay"] / plain["delay"] if abs(plain["delay"]) >= 1.0 else None
        arc["table"] = None
        if arc["kind"] != "cell":
            continue
        late = (arc["section"] == "capture") == (report["delay"] == "min")
        side = "max" if late else "min"
        if (side, arc["from"], arc["to"]) not in report["dcalc"]:
            raise Unreadable(f"{report['name']}: no {side} delay calculation for the arc {arc['from']} to {arc['to']}")
        entries = report["dcalc"][(side, arc["from"], arc["to"])]
        delays = [delay for from_edge, to_edge, delay in entries if from_edge == arc["from_edge"] and to_edge == arc["edge"]]
        if not delays:
            raise Unreadable(f"{report['name']}: no {arc['from_edge']} to {arc['edge']} arc in the delay calculation "
                             f"of {arc['from']} to {arc['to']}")
        arc["table"] = max(delays) if side == "max" else min(delays)


# COMPARISON
def same_pins(reference, other):
    first, second = pins(reference["derated"]), pins(other["derated"])
    for index, (one, two) in enumerate(zip(first, second)):
        if one != two:
            return f"arc {index + 1} ends at {one[1]} ({one[0]}) in {reference['timer']} and at {two[1]} ({two[0]}) in {other['timer']}"
    if len(first) != len(second):
        return f"{len(first)} arcs in {reference['timer']} against {len(second)} in {other['timer']}"
    return None


def signed(value, digits=4):
    if value is None:
        return "-"
    return f"{(0.0 if round(value, digits) == 0 else value):+.{digits}f}"


def plain(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def compare(reference, other, threshold):
    names = (reference["timer"], other["timer"])
    first, second = reference["derated"], other["derated"]
    hold = reference["delay"] == "min"
    print(f"timer comparison: {reference['from']} to {reference['to']}, {'hold' if hold else 'setup'} path")
    print(f"slack: {names[0]} {signed(first['summary']['slack'])} ps, {names[1]} {signed(second['summary']['slack'])} ps")
    print()

    # Shares of the slack difference. On a setup path launch and data arcs take slack, and capture arcs
    # and the pessimism removed give it. On a hold path every share changes sign.
    shares = {}
    for name in SECTIONS:
        change = sum(two["delay"] - one["delay"] for one, two in zip(first["arcs"], second["arcs"]) if one["section"] == name)
        shares[name] = change if name == "capture" else -change
    for key in ("crpr", "uncertainty"):
        shares[key] = second["summary"][key] - first["summary"][key]
    shares["check"] = second["summary"]["check"] - first["summary"]["check"]
    if hold:
        shares = {key: -value for key, value in shares.items()}
    total = sum(shares.values())
    difference = second["summary"]["slack"] - first["summary"]["slack"]
    print(f"slack of {names[1]} less that of {names[0]}, by part (ps):")
    for key, text in (("launch", "launch clock path"), ("data", "data path"), ("capture", "capture clock path"),
                      ("crpr", "clock reconvergence pessimism"), ("uncertainty", "clock uncertainty"),
                      ("check", f"library {'hold' if hold else 'setup'} time")):
        print(f"  {text:<32}{signed(shares[key]):>9}")
    print(f"  {'sum':<32}{total:+9.4f}   (slack difference {difference:+.4f})")
    print()

    columns = ("section", "arc end", "cell", "kind", "in slew", "load fF", "delay", "change", "derate", "off table")
    print(f"arcs whose delay differs by {threshold} ps or more ({names[0]} / {names[1]}, ps):")
    rows = []
    for one, two in zip(first["arcs"], second["arcs"]):
        change = two["delay"] - one["delay"]
        if abs(change) < threshold:
            continue
        rows.append((one["section"], f"{one['to']} {one['edge']}", one["cell"], one["kind"],
                     f"{plain(one['in_slew'])}/{plain(two['in_slew'])}", f"{plain(one['load'], 3)}/{plain(two['load'], 3)}",
                     f"{plain(one['delay'])}/{plain(two['delay'])}", signed(change, 2),
                     f"{plain(one['derate'], 3)}/{plain(two['derate'], 3)}",
                     f"{signed(off_table(one), 2)}/{signed(off_table(two), 2)}"))
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    for row in [columns] + rows:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if not rows:
        print("  none")
    print()

    for report in (reference, other):
        found = {}
        for arc in report["derated"]["arcs"]:
            if arc["derate"] is not None:
                found.setdefault((arc["section"], arc["kind"]), []).append(arc["derate"])
        listed = ", ".join(f"{section} {kind} {spread(values)}" for (section, kind), values in
                           sorted(found.items(), key=lambda item: (SECTIONS.index(item[0][0]), item[0][1])))
        print(f"derates in {report['timer']}: {listed}")
    for report in (reference, other):
        away = [arc for arc in report["derated"]["arcs"] if abs(off_table(arc) or 0.0) >= 0.01]
        listed = ", ".join(f"{arc['to']} {off_table(arc):+.2f} ps" for arc in away) or "none"
        print(f"cell delays beyond the Liberty table in {report['timer']}: {listed}")
    print()

    if abs(total - difference) > 0.01:
        print(f"FAIL timer comparison: the parts add up to {total:+.4f} ps, the slack difference is {difference:+.4f} ps")
        return 1
    print(f"timer comparison: the slack of {names[1]} is {difference:+.4f} ps from that of {names[0]}, "
          f"{len(rows)} arc{'' if len(rows) == 1 else 's'} differ{'s' if len(rows) == 1 else ''} by {threshold} ps or more")
    return 0


def spread(values):
    low, high = f"{min(values):.3f}", f"{max(values):.3f}"
    return low if low == high else f"{low} to {high}"


# The cell delay beyond its Liberty table, without derates.
def off_table(arc):
    return None if arc["table"] is None else arc["underated"] - arc["table"]


def main():
    parser = argparse.ArgumentParser(description="Lines up one timing path as two timers report it.")
    parser.add_argument("reference", help="session report of the reference timer")
    parser.add_argument("other", help="session report of the timer compared with it")
    parser.add_argument("--threshold-ps", type=float, default=0.1)
    options = parser.parse_args()
    try:
        reference = read_report(options.reference)
        other = read_report(options.other)
    except Unreadable as error:
        print(f"FAIL timer comparison: {error}")
        return 1
    if reference["delay"] != other["delay"]:
        print(f"FAIL timer comparison: a {reference['delay']} path against a {other['delay']} path")
        return 1
    mismatch = same_pins(reference, other)
    if mismatch:
        print(f"FAIL timer comparison: the two paths do not have the same pins: {mismatch}")
        return 1
    return compare(reference, other, options.threshold_ps)


if __name__ == "__main__":
    sys.exit(main())
