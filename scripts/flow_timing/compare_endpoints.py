import argparse
import os
import statistics
import sys

SIDES = {"min": ("hold", "FF"), "max": ("setup", "SS")}
ROLES = {"min": ("hold", "output hold"), "max": ("setup", "output setup")}
CLASSES = ("input port", "SRAM input", "scan hop", "register hop", "output port")
SRAM_MASTER = "fakeram7_256x256"
# Row kinds of sign-off's timing list that the comparison passes over.
SIGNOFF_OTHER_ROWS = {"sdc", "call", "cell", "cell_arc", "clock", "loaded", "macro_pin", "port", "reference", "register",
                      "sink", "width", "worst", "nearest", "warning", "unannotated", "included", "no_view", "pad",
                      "diode", "derived", "pin_latency"}
FLOW_HEADER = ("mode", "database", "spef", "sdc", "units")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def lines_of(name):
    if not os.path.isfile(name):
        raise Unreadable(f"no file at {name}")
    with open(name) as handle:
        return handle.read().splitlines()


# Keeps each endpoint's worst path: {pin: (slack ps, startpoint, start is a port)}.
def keep_worst(table, pin, slack, start, start_port):
    if pin not in table or slack < table[pin][0]:
        table[pin] = (slack, start, start_port)


# FLOW LIST
# Header lines "key value", then "slack side role corner ps endpoint startpoint port", "worst" lines and "done".
def read_flow(name):
    lines = lines_of(name)
    if not lines or lines[-1].strip() != "done":
        raise Unreadable(f"{name} ends before 'done'")
    flow = {"name": name, "min": {}, "max": {}, "worst": {}}
    for index, line in enumerate(lines[:-1], start=1):
        where = f"{name}:{index}"
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 8:
            side, role, corner, slack, pin, start, port = fields[1:]
            if side not in SIDES or role not in ROLES[side] or port not in ("0", "1"):
                raise Unreadable(f"{where}: unparsed line: {line}")
            if corner != ("fast" if side == "min" else "slow"):
                raise Unreadable(f"{where}: {side} slack at the {corner} corner")
            keep_worst(flow[side], pin, number(slack, where), start, port == "1")
        elif fields[0] == "worst" and len(fields) == 5 and fields[1] in SIDES:
            flow["worst"][fields[1]] = number(fields[3], where)
        elif len(fields) == 1 and line.split(" ", 1)[0] in FLOW_HEADER and " " in line:
            key, value = line.split(" ", 1)
            flow[key] = value
        else:
            raise Unreadable(f"{where}: unparsed line: {line}")
    for key in FLOW_HEADER:
        if key not in flow:
            raise Unreadable(f"{name}: no '{key}' line")
    if flow["units"] != "ps":
        raise Unreadable(f"{name}: units '{flow['units']}', where ps are read")
    for side in SIDES:
        if not flow[side]:
            raise Unreadable(f"{name}: no {SIDES[side][0]} endpoint")
    return flow


# SIGN-OFF LIST
# Slacks in ns: "slack side role port ns endpoint startpoint". The ports, macro pins and SRAM instances come
# from the same list, which ends with "end".
def read_signoff(name, side):
    lines = lines_of(name)
    if not lines or lines[-1].split("\t")[0] != "end":
        raise Unreadable(f"{name} ends before its 'end' line")
    listed = {"name": name, "slacks": {}, "ports": set(), "srams": set()}
    for index, line in enumerate(lines[:-1], start=1):
        where = f"{name}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in SIDES or fields[2] not in ROLES[fields[1]] or fields[3] not in ("0", "1"):
                raise Unreadable(f"{where}: unparsed line: {line}")
            if fields[1] == side:
                keep_worst(listed["slacks"], fields[5], number(fields[4], where) * 1000.0, fields[6], None)
        elif kind == "port" and len(fields) >= 3:
            listed["ports"].add(fields[1])
        elif kind == "cell" and len(fields) >= 3:
            if fields[1] == SRAM_MASTER:
                listed["srams"].update(fields[3:])
        elif kind not in SIGNOFF_OTHER_ROWS:
            raise Unreadable(f"{where}: unparsed line: {line}")
    if not listed["slacks"]:
        raise Unreadable(f"{name}: no {SIDES[side][0]} endpoint")
    if not listed["ports"]:
        raise Unreadable(f"{name}: no port lines")
    return listed


# CLASSES
# In this order: a path from a top-level input port, an SRAM macro's input, a scan input (SI) or an endpoint
# that only shift mode times, a top-level output port, and every other register to register hop.
def endpoint_class(pin, start, signoff, shift_only):
    if start in signoff["ports"]:
        return "input port"
    instance = pin.rsplit("/", 1)[0] if "/" in pin else None
    if instance in signoff["srams"]:
        return "SRAM input"
    if pin.rsplit("/", 1)[-1] == "SI" or pin in shift_only:
        return "scan hop"
    if pin in signoff["ports"]:
        return "output port"
    return "register hop"


def join(flow, signoff, side, tolerance):
    flow_ends, signoff_ends = flow[side], signoff["slacks"]
    only_flow = sorted(set(flow_ends) - set(signoff_ends))
    only_signoff = sorted(set(signoff_ends) - set(flow_ends))
    for name, missing in ((signoff["name"], only_flow), (flow["name"], only_signoff)):
        if len(missing) > tolerance:
            raise Mismatch(f"{len(missing)} {SIDES[side][0]} endpoints are missing from {name} "
                           f"(at most {tolerance} allowed), the first {missing[0]}")
    return only_flow, only_signoff


class Mismatch(Exception):
    pass


def select(signoff_ends, flow_ends, side, count, below_ps, among=None):
    common = sorted((pin for pin in signoff_ends if pin in flow_ends and (among is None or pin in among)),
                    key=lambda pin: (signoff_ends[pin][0], pin))
    if side == "min":
        under = [pin for pin in common if signoff_ends[pin][0] < below_ps]
        return common[:max(count, len(under))]
    return common[:count]


def stats(values):
    return (len(values), statistics.fmean(values), min(values), max(values), max(values) - min(values))


def section(mode, side, flow, signoff, functional, options, required):
    check, corner = SIDES[side]
    flow_ends, signoff_ends = flow[side], signoff["slacks"]
    only_flow, only_signoff = join(flow, signoff, side, options.missing)
    count = options.hold_count if side == "min" else options.setup_count
    rule = (f"the worst {count}, or all under +{options.hold_below_ps:g} ps, whichever are more" if side == "min"
            else f"the worst {count}")
    shift_only, among = set(), None
    if functional is not None:
        shift_only = set(signoff_ends) - set(functional["slacks"])
        among = moved(functional, signoff)
        rule += f", among the {len(among)} that differ from func mode in sign-off"
    chosen = select(signoff_ends, flow_ends, side, count, options.hold_below_ps, among)
    print(f"{check} at {corner}, {mode} mode: {len(chosen)} endpoints ({rule}), by sign-off's slack")
    if not chosen:
        print()
        return list(required)
    print(f"  endpoints: {len(flow_ends)} in the flow, {len(signoff_ends)} in sign-off, "
          f"{len(only_flow)} only in the flow, {len(only_signoff)} only in sign-off")
    print(f"  worst slack: flow {min(value[0] for value in flow_ends.values()):+.2f} ps, "
          f"sign-off {min(value[0] for value in signoff_ends.values()):+.2f} ps")

    grouped = {}
    for pin in chosen:
        grouped.setdefault(endpoint_class(pin, signoff_ends[pin][1], signoff, shift_only), []).append(pin)
    print(f"  flow less sign-off, ps:")
    print(f"  {'class':<14}{'count':>6}{'mean':>9}{'min':>9}{'max':>9}{'spread':>9}")
    rows = [("all", chosen)] + [(name, grouped[name]) for name in CLASSES if name in grouped]
    for name, pins in rows:
        values = [flow_ends[pin][0] - signoff_ends[pin][0] for pin in pins]
        total, mean, low, high, spread = stats(values)
        print(f"  {name:<14}{total:>6}{mean:>+9.2f}{low:>+9.2f}{high:>+9.2f}{spread:>9.2f}")
    every = [flow_ends[pin][0] - signoff_ends[pin][0] for pin in signoff_ends if pin in flow_ends]
    total, mean, low, high, spread = stats(every)
    print(f"  {'(every one)':<14}{total:>6}{mean:>+9.2f}{low:>+9.2f}{high:>+9.2f}{spread:>9.2f}")
    print()

    print(f"  worst {options.show} of each class (slacks in ps):")
    for name in CLASSES:
        for pin in grouped.get(name, [])[:options.show]:
            flow_slack, signoff_slack = flow_ends[pin][0], signoff_ends[pin][0]
            start = signoff_ends[pin][1]
            other = "" if flow_ends[pin][1] == start else f" (flow's worst from {flow_ends[pin][1]})"
            print(f"  {name:<13} {pin}  from {start}{other}: flow {flow_slack:+.2f}, sign-off {signoff_slack:+.2f}, "
                  f"difference {flow_slack - signoff_slack:+.2f}")
    largest = max(chosen, key=lambda pin: abs(flow_ends[pin][0] - signoff_ends[pin][0]))
    print(f"  largest difference: {largest} from {signoff_ends[largest][1]}, "
          f"{flow_ends[largest][0] - signoff_ends[largest][0]:+.2f} ps")
    print()
    return [name for name in required if name not in grouped]


# Endpoints whose sign-off slack in another mode is more than 0.1 ps from the functional one, or whose worst
# path starts elsewhere.
def moved(functional, other):
    found = set()
    for pin, (slack, start, _) in other["slacks"].items():
        if pin not in functional["slacks"]:
            found.add(pin)
        elif abs(functional["slacks"][pin][0] - slack) > 0.1 or functional["slacks"][pin][1] != start:
            found.add(pin)
    return found


def main():
    parser = argparse.ArgumentParser(description="Joins the flow's endpoint slacks with sign-off's.")
    parser.add_argument("--flow", nargs="+", required=True, metavar="MODE=TSV", help="the flow's endpoint list of each mode")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--hold-count", type=int, default=200)
    parser.add_argument("--hold-below-ps", type=float, default=15.0)
    parser.add_argument("--setup-count", type=int, default=200)
    parser.add_argument("--missing", type=int, default=0, help="endpoints that one list may lack")
    parser.add_argument("--show", type=int, default=5)
    parser.add_argument("--hold-classes", default="input port,SRAM input,scan hop,register hop",
                        help="classes that must not be empty in the functional hold selection")
    parser.add_argument("--setup-classes", default="input port,register hop",
                        help="classes that must not be empty in the functional setup selection")
    options = parser.parse_args()
    required = {}
    for side, text in (("min", options.hold_classes), ("max", options.setup_classes)):
        required[side] = [name.strip() for name in text.split(",") if name.strip()]
        unknown = [name for name in required[side] if name not in CLASSES]
        if unknown:
            print(f"FAIL flow against sign-off: unknown class '{unknown[0]}'")
            return 1

    modes = {}
    for item in options.flow:
        mode, _, name = item.partition("=")
        if not name:
            print(f"FAIL flow against sign-off: '{item}' is not MODE=TSV")
            return 1
        modes[mode] = name
    if "func" not in modes:
        print("FAIL flow against sign-off: no func list")
        return 1

    try:
        flows = {mode: read_flow(name) for mode, name in modes.items()}
        signoff = {(mode, side): read_signoff(os.path.join(options.signoff, mode, SIDES[side][1], "sta.tsv"), side)
                   for mode in modes for side in SIDES}
    except Unreadable as error:
        print(f"FAIL flow against sign-off: {error}")
        return 1
    for mode, flow in flows.items():
        if flow["mode"] != mode:
            print(f"FAIL flow against sign-off: {flow['name']} holds mode {flow['mode']}, given as {mode}")
            return 1

    listed = ", ".join(f"{mode} {flow['name']}" for mode, flow in flows.items())
    print(f"flow: {listed}")
    print(f"  database {flows['func']['database']}")
    print(f"  parasitics {flows['func']['spef']}")
    print(f"sign-off: {options.signoff}")
    print()
    empty = []
    try:
        for mode in modes:
            for side in ("min", "max"):
                functional = None if mode == "func" else signoff["func", side]
                missing = section(mode, side, flows[mode], signoff[mode, side], functional, options,
                                  required[side] if mode == "func" else [])
                empty += [f"{SIDES[side][0]} {mode} {name}" for name in missing]
    except Mismatch as error:
        print(f"FAIL flow against sign-off: {error}")
        return 1
    if empty:
        print(f"FAIL flow against sign-off: empty class: {', '.join(empty)}")
        return 1
    print("flow against sign-off: every endpoint joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
