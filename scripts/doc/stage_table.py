import argparse
import os
import re
import sys

STAGES = [f"s{number}" for number in range(1, 11)]
WORK = {
    "s1": "input port registers",
    "s2": "forcing, levels, alpha, ranks, slot selects",
    "s3": "crossbar",
    "s4": "level 1 products",
    "s5": "level 1 sums",
    "s6": "level 2 products",
    "s7": "level 2 sums",
    "s8": "level 3 products",
    "s9": "level 3 sums",
    "s10": "offsets, saturation, output port registers",
    "ports": "``mix_*`` and ``scan_out``",
    "gates": "clock gate enables",
    "scan": "scan inputs (SI) of every flop",
}
FLOW_GROUPS = {"clock_gates": "gates"}
CHECKS = (("func", "SS", "max", "setup"), ("func", "FF", "min", "hold"),
          ("shift", "SS", "max", "setup"), ("shift", "FF", "min", "hold"))
WORK_WIDTH = 34


class Unreadable(Exception):
    pass


def lines_of(name):
    if not os.path.isfile(name):
        raise Unreadable(f"no file at {name}")
    with open(name) as handle:
        return handle.read().splitlines()


# SIGN-OFF LIST
# "slack side role port ns endpoint startpoint" lines of one mode and corner, which end with "end".
def read_signoff(folder, mode, corner, side):
    name = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    lines = lines_of(name)
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{name} ends before 'end'")
    ends = []
    for index, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7 or fields[3] not in ("0", "1"):
            raise Unreadable(f"{name}:{index}: unparsed line: {line}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise Unreadable(f"{name}:{index}: '{fields[4]}' is no number")
        ends.append((slack, fields[5], fields[6], fields[3] == "1"))
    if not ends:
        raise Unreadable(f"{name}: no {side} slack")
    return name, ends


# GROUPS
# A register's D pin counts in the stage of its name's prefix, a copy in its original's. SI pins form
# the scan group, clock gate enables the gates group and output ports the ports group.
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def register_name(pin):
    instance = instance_of(pin)
    copy = re.search(r"_clone(\d+)$", instance)
    instance = re.sub(r"_clone\d+$", "", instance)
    instance = re.sub(r"\$_[A-Z0-9_]*?_$", "", instance)
    return instance, (int(copy.group(1)) if copy else 0)


def group_of(pin, port):
    if port:
        return "ports"
    if pin.endswith("/SI"):
        return "scan"
    if pin.endswith("/ENA"):
        return "gates"
    if pin.endswith("/D"):
        last = register_name(pin)[0].split(".")[-1]
        stage = re.match(r"(s\d+)_", last)
        if stage and stage.group(1) in STAGES:
            return stage.group(1)
    raise Unreadable(f"endpoint {pin} belongs to no group")


def short_name(pin):
    if "/" not in pin:
        return f"``{pin}``"
    instance, copy = register_name(pin)
    parts = instance.split(".")
    key = next((re.match(r"g_key\[(\d+)\]", part).group(1) for part in parts if part.startswith("g_key[")), None)
    if "u_bank_gate" in parts:
        return f"bank gate {key}"
    text = f"``{parts[-1]}``"
    if key is not None:
        text += f" of key {key}"
    if copy:
        text += f" (copy {copy})"
    return text


def path_text(end, start):
    if end.endswith("/SI"):
        return f"{short_name(start)} to the scan input of {short_name(end)}"
    return f"{short_name(start)} to {short_name(end)}"


def worst_by_group(ends):
    groups = {}
    for slack, pin, start, port in ends:
        group = group_of(pin, port)
        count, worst = groups.get(group, (0, None))
        if worst is None or slack < worst[0]:
            worst = (slack, pin, start)
        groups[group] = (count + 1, worst)
    return groups


# FLOW REPORT
# The final stage's table "group endpoints failing wns tns hold worst endpoint".
def read_flow(name):
    lines = lines_of(name)
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["group", "endpoints"]), None)
    if start is None:
        raise Unreadable(f"{name}: no group table")
    groups = {}
    for line in lines[start + 1:]:
        fields = line.split()
        if not fields:
            break
        if len(fields) != 7:
            raise Unreadable(f"{name}: unparsed line: {line}")
        try:
            groups[FLOW_GROUPS.get(fields[0], fields[0])] = (int(fields[1]), float(fields[3]))
        except ValueError:
            raise Unreadable(f"{name}: unparsed line: {line}")
    return groups


# TABLES
def wrap(text, width):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


# A simple table whose column wrapped is folded onto lines of its own width.
def table(widths, header, rows, wrapped=None):
    rule = " ".join("=" * width for width in widths)
    out = [rule]
    for line in header:
        out.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    for row in rows:
        cells = [wrap(cell, width) if index == wrapped else [cell] for index, (cell, width) in enumerate(zip(row, widths))]
        for depth in range(max(len(cell) for cell in cells)):
            out.append(" ".join((cell[depth] if depth < len(cell) else "").ljust(width)
                                for cell, width in zip(cells, widths)).rstrip())
    out.append(rule)
    return out


def stage_rows(signoff, flow):
    groups = worst_by_group(signoff)
    rows = []
    for group in STAGES + ["ports", "gates", "scan"]:
        if group not in groups:
            raise Unreadable(f"no sign-off endpoint in group {group}")
        count, (slack, pin, start) = groups[group]
        if flow is not None:
            if group not in flow:
                raise Unreadable(f"the flow's report has no group {group}")
            if flow[group][0] != count:
                raise Unreadable(f"group {group}: {count} endpoints in sign-off, {flow[group][0]} in the flow's report")
        flow_slack = f"{flow[group][1]:.1f}" if flow is not None else "n/a"
        rows.append([group, WORK[group], f"{count:,}", f"{slack:.1f}", flow_slack, path_text(pin, start)])
    return rows


def stages_table(folder, flow_name):
    name, ends = read_signoff(folder, "func", "SS", "max")
    flow = read_flow(flow_name) if flow_name else None
    rows = stage_rows(ends, flow)
    sources = name + (f" and {flow_name}" if flow_name else "")
    out = [f".. Generated by scripts/doc/stage_table.py from {sources}.", ""]
    widths = [11, WORK_WIDTH, 9, 10, 8, max(24, max(len(row[5]) for row in rows))]
    header = [["stage", "work", "endpoints", "sign-off", "flow", "worst path (start to end)"],
              ["", "", "", "slack (ps)", "(ps)", ""]]
    return out + table(widths, header, rows, wrapped=1)


def checks_table(folder):
    rows = []
    names = []
    for mode, corner, side, check in CHECKS:
        name, ends = read_signoff(folder, mode, corner, side)
        names.append(name)
        slack, pin, start, port = min(ends)
        rows.append([mode, f"{check} at {corner}", f"{slack:+,.1f}", group_of(pin, port), path_text(pin, start)])
    out = [f".. Generated by scripts/doc/stage_table.py --checks from {', '.join(names)}.", ""]
    header = [["mode", "check", "slack (ps)", "group", "worst path (start to end)"]]
    widths = [max(len(cell) for cell in column) for column in zip(*(header + rows))]
    return out + table(widths, header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--flow-report", help="the flow's final stage report, for its column")
    parser.add_argument("--checks", action="store_true", help="worst setup and hold of each mode instead")
    args = parser.parse_args()
    try:
        lines = checks_table(args.signoff) if args.checks else stages_table(args.signoff, args.flow_report)
    except Unreadable as error:
        print(f"FAIL stage table: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
