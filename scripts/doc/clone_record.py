import argparse
import os
import re
import sys

PLACES = {0.0: "at original", 0.25: "a quarter of the way", 0.5: "halfway", 1.0: "loads' centre"}
REGISTER_WIDTH = 40


class Unreadable(Exception):
    pass


def lines_of(name):
    if not os.path.isfile(name):
        raise Unreadable(f"no file at {name}")
    with open(name) as handle:
        return handle.read().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def register(name):
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]*?_$", "", name)


def endpoint(pin):
    instance = register(re.sub(r"_clone\d+$", "", pin.rsplit("/", 1)[0]))
    return instance.split(".")[-1]


# TRIAL REPORT
# "worst slack before W ps, margin M ps, at least L loads, gain at least G ps", two header lines, one line a
# candidate (register, loads, split, slack detail, before, split, tile before, tile split, legalized,
# verdict) and "worst slack after legalization A ps".
def read_trial(name):
    lines = lines_of(name)
    head = re.match(r"worst slack before (\S+) ps, margin (\S+) ps, at least (\d+) loads, gain at least (\S+) ps",
                    lines[0] if lines else "")
    tail = re.match(r"worst slack after legalization (\S+) ps", lines[-1] if lines else "")
    if not head or not tail:
        raise Unreadable(f"{name}: no first or last line")
    trial = {"before": number(head.group(1), name), "margin": number(head.group(2), name),
             "min_loads": int(head.group(3)), "min_gain": number(head.group(4), name),
             "after": number(tail.group(1), name), "candidates": []}
    for index, line in enumerate(lines[3:-1], start=4):
        where = f"{name}:{index}"
        fields = line.split()
        if len(fields) < 10:
            raise Unreadable(f"{where}: unparsed line: {line}")
        verdict = " ".join(fields[9:])
        place = None
        if fields[9:11] == ["kept", "at"] and len(fields) == 12:
            place = number(fields[11], where)
            if place not in PLACES:
                raise Unreadable(f"{where}: place {fields[11]} has no name")
            place = PLACES[place]
        elif fields[9] == "kept":
            raise Unreadable(f"{where}: unparsed line: {line}")
        slacks = [None if text == "-" else number(text, where) for text in fields[3:9]]
        trial["candidates"].append({"register": register(fields[0]), "loads": int(number(fields[1], where)), "split": fields[2],
                                    "detail": slacks[0], "before": slacks[1], "split_slack": slacks[2],
                                    "tile_before": slacks[3], "tile_split": slacks[4], "legalized": slacks[5],
                                    "place": place, "verdict": verdict})
    return trial


def reason(candidate, min_gain):
    if candidate["verdict"] != "rejected" or candidate["split_slack"] is None:
        return candidate["verdict"]
    gain = candidate["split_slack"] - candidate["before"]
    if gain < min_gain:
        return f"gains {gain:.1f} ps at its best place, under {min_gain:.1f} ps"
    return f"the tile's worst slack falls by {candidate['tile_before'] - candidate['tile_split']:.1f} ps"


# ROUTED REPORT
# "N registers with copies", a header line, then "register copy direct logic slack endpoint".
def read_routed(name):
    lines = lines_of(name)
    count = re.match(r"(\d+) registers with copies$", lines[0] if lines else "")
    if not count:
        raise Unreadable(f"{name}: no first line")
    rows = []
    for index, line in enumerate(lines[2:], start=3):
        fields = line.split()
        if len(fields) != 6:
            raise Unreadable(f"{name}:{index}: unparsed line: {line}")
        rows.append({"register": register(fields[0]), "copy": int(fields[1]), "direct": int(fields[2]),
                     "logic": int(fields[3]), "slack": number(fields[4], f"{name}:{index}"),
                     "endpoint": endpoint(fields[5])})
    if len({row["register"] for row in rows}) != int(count.group(1)):
        raise Unreadable(f"{name}: {count.group(1)} registers announced, {len({row['register'] for row in rows})} listed")
    return rows


# TABLES
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(*(header + rows))]
    widths[0] = max(widths[0], REGISTER_WIDTH)
    rule = " ".join("=" * width for width in widths)
    out = [rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in header]
    out.append(rule)
    out += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def trial_table(trial, kept):
    rows = []
    for candidate in trial["candidates"]:
        if (candidate["place"] is not None) != kept:
            continue
        row = [f"``{candidate['register']}``", str(candidate["loads"]), candidate["split"]]
        row += [figure(candidate[key]) for key in ("detail", "before", "split_slack", "tile_before", "tile_split")]
        row += [figure(candidate["legalized"]), candidate["place"]] if kept else [reason(candidate, trial["min_gain"])]
        rows.append(row)
    last = [["slack", "legalized"], ["copy placed", ""]] if kept else [["reason", ""]]
    header = [["register", "loads", "split", "slack", "slack", "slack", "tile", "tile"] + [pair[0] for pair in last],
              ["", "", "", "detail", "before", "split", "before", "split"] + [pair[1] for pair in last]]
    return table(header, rows) if rows else ["(none)"]


def routed_table(rows):
    header = [["register", "copy", "direct", "logic", "slack (ps)", "worst endpoint"],
              ["", "", "loads", "loads", "", ""]]
    body = [[f"``{row['register']}``", str(row["copy"]), str(row["direct"]), str(row["logic"]), f"{row['slack']:.1f}",
             f"``{row['endpoint']}``"] for row in rows]
    return table(header, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trial", help="the copying stage's reports/clone_trial.rpt")
    parser.add_argument("--routed", help="reports/clones.rpt of make LEVEL-clones on the final database")
    parser.add_argument("--table", choices=("kept", "rejected", "routed"), required=True)
    args = parser.parse_args()
    source = args.routed if args.table == "routed" else args.trial
    if source is None:
        print(f"FAIL clone record: the {args.table} table needs --{'routed' if args.table == 'routed' else 'trial'}",
              file=sys.stderr)
        return 2
    try:
        if args.table == "routed":
            lines = routed_table(read_routed(source))
        else:
            lines = trial_table(read_trial(source), args.table == "kept")
    except Unreadable as error:
        print(f"FAIL clone record: {error}", file=sys.stderr)
        return 1
    print(f".. Generated by scripts/doc/clone_record.py --table {args.table} from {source}.")
    print()
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
