#!/usr/bin/env python3
"""Keeps the clock nets of a metal change edited rather than rerouted, and holds the change to its layers.

The touched nets are routed in two passes. prepare --stage signals: the changed DEF with each clock net that
gains sinks left as it was, so that the signal nets are routed around its whole wire. prepare --stage clocks:
the signal pass's DEF, in which each such net keeps only its driver, the new sinks and the part of its wire
that joins the driver's pin below V5, so that the router adds a stub on M2 to M5 to that part and cannot
reach the net's upper wires. The rest of the net is out of the router's sight in that pass, so the merge
checks that the stub keeps clear of it.
merge: puts each such net back together (its wire of the base with the router's stub added), and compares every
net of the routed DEF with the base: a net with a wire or via on V5 or above may not change, except by a stub
of a clock net that gains sinks, and no wire or via above V4 and M5 is added anywhere. Components, pins and
special nets must be those of the base. Exit 1 on any breach, 2 on a file that can't be read.
"""

import argparse
import json
import re
import sys

LOW_WIRE_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
LOW_VIAS = {"VIA12", "VIA23", "VIA34", "VIA45"}
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}


class DefError(Exception):
    pass


# DEF SECTIONS
def read_def(path):
    """The DEF as text before NETS, the nets in order (name, header, elements, raw text) and the text after."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error}")
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise DefError(f"{path}: no NETS section")
    nets = []
    body = text[start.end():end.start()]
    for block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        name = block.group(1)
        rest = block.group(2)
        routed = rest.find("+ ROUTED")
        if routed < 0:
            header, elements = rest, []
        else:
            header = rest[:routed]
            elements = [" ".join(part.split()) for part in rest[routed + len("+ ROUTED"):].split(" NEW ")]
            elements = [element for element in elements if element]
        nets.append({"name": name, "header": " ".join(header.split()), "elements": elements})
    return {"before": text[:start.start()], "nets": nets, "after": text[end.end():]}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise DefError(f"no {name} section")
    return match.group(1)


def write_def(design, path):
    with open(path, "w") as out:
        out.write(design["before"])
        out.write(f"NETS {len(design['nets'])} ;\n")
        for net in design["nets"]:
            out.write(f"    - {net['name']} {net['header']}".rstrip() + "\n")
            if net["elements"]:
                out.write("      + ROUTED " + net["elements"][0] + "\n")
                for element in net["elements"][1:]:
                    out.write("      NEW " + element + "\n")
            out.write("    ;\n" if not net["elements"] else "      ;\n")
        out.write("END NETS")
        out.write(design["after"])


# WIRE ELEMENTS
def parse_element(element):
    """Layer, points, via name and patch of one routing element."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points, via, patch = [], None, None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if patch == "pending":
                patch = tuple(int(value) for value in values)
            else:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            index = close + 1
            continue
        if token == "RECT":
            patch = "pending"
        elif re.fullmatch(r"VIA\d\d\w*", token):
            via = token
        index += 1
    return {"layer": layer, "points": points, "via": via, "patch": patch}


def element_layers(element):
    parsed = parse_element(element)
    layers = {parsed["layer"]}
    if parsed["via"]:
        layers |= set(VIA_LAYERS.get(parsed["via"], ("?", "?")))
    return layers


def is_high(element):
    parsed = parse_element(element)
    if parsed["via"]:
        return parsed["via"] not in LOW_VIAS
    return parsed["layer"] not in LOW_WIRE_LAYERS


def on_segment(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1)


def touches(first, second):
    """Two elements touch where they share a layer and a point of one lies on the other."""
    a, b = parse_element(first), parse_element(second)
    shared = element_layers(first) & element_layers(second)
    if not shared:
        return False

    def places(parsed, layer):
        points = parsed["points"]
        if parsed["via"] and layer in VIA_LAYERS.get(parsed["via"], ()):
            return [("point", points[-1])]
        if parsed["layer"] != layer:
            return []
        if len(points) == 1:
            return [("point", points[0])]
        return [("segment", (points[index], points[index + 1])) for index in range(len(points) - 1)]

    for layer in shared:
        for kind_a, place_a in places(a, layer):
            for kind_b, place_b in places(b, layer):
                if kind_a == "point" and kind_b == "point" and place_a == place_b:
                    return True
                if kind_a == "point" and kind_b == "segment" and on_segment(place_a, *place_b):
                    return True
                if kind_a == "segment" and kind_b == "point" and on_segment(place_b, *place_a):
                    return True
                if kind_a == "segment" and kind_b == "segment":
                    if any(on_segment(p, *place_b) for p in place_a) or any(on_segment(p, *place_a) for p in place_b):
                        return True
    return False


NEAR = 100                  # DEF units (nm): a margin over every spacing rule of M1 to M5
HALF_WIDTH = 40


def box_of(element):
    parsed = parse_element(element)
    xs = [point[0] for point in parsed["points"]]
    ys = [point[1] for point in parsed["points"]]
    if parsed["patch"] and parsed["patch"] != "pending":
        dx0, dy0, dx1, dy1 = parsed["patch"]
        return min(xs) + dx0, min(ys) + dy0, max(xs) + dx1, max(ys) + dy1
    return min(xs) - HALF_WIDTH, min(ys) - HALF_WIDTH, max(xs) + HALF_WIDTH, max(ys) + HALF_WIDTH


def near(first, second):
    a, b = box_of(first), box_of(second)
    return a[0] - NEAR <= b[2] and b[0] - NEAR <= a[2] and a[1] - NEAR <= b[3] and b[1] - NEAR <= a[3]


def track_segment(element):
    """Layer, fixed coordinate, axis and span of a wire element of two points, else None."""
    parsed = parse_element(element)
    if parsed["via"] or parsed["patch"] or len(parsed["points"]) != 2:
        return None
    (x0, y0), (x1, y1) = parsed["points"]
    if x0 == x1:
        return parsed["layer"], "x", x0, min(y0, y1), max(y0, y1)
    if y0 == y1:
        return parsed["layer"], "y", y0, min(x0, x1), max(x0, x1)
    return None


def covers(first, second):
    a, b = track_segment(first), track_segment(second)
    return bool(a and b and a[:3] == b[:3] and a[3] <= b[3] and b[4] <= a[4])


def overlaps(first, second):
    a, b = track_segment(first), track_segment(second)
    return bool(a and b and a[:3] == b[:3] and a[3] < b[4] and b[3] < a[4])


def driver_part(elements, pin_box):
    """The elements joined to the driver's pin through wires and vias below V5."""
    x0, y0, x1, y1 = pin_box
    low = [element for element in elements if not is_high(element)]
    seeds = []
    for element in low:
        parsed = parse_element(element)
        if parsed["via"] == "VIA12" and parsed["points"]:
            x, y = parsed["points"][-1]
            if x0 <= x <= x1 and y0 <= y <= y1:
                seeds.append(element)
    if not seeds:
        raise DefError(f"no via lands on the driver pin {pin_box}")
    part = list(dict.fromkeys(seeds))
    front = list(part)
    while front:
        current = front.pop()
        for element in low:
            if element not in part and touches(current, element):
                part.append(element)
                front.append(element)
    return part


def landing(element, boxes):
    parsed = parse_element(element)
    if parsed["via"] != "VIA12" or not parsed["points"]:
        return False
    x, y = parsed["points"][-1]
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def touches_point(element, layer, point):
    parsed = parse_element(element)
    if parsed["via"]:
        return layer in VIA_LAYERS.get(parsed["via"], ()) and parsed["points"][-1] == point
    points = parsed["points"]
    if parsed["layer"] != layer:
        return False
    if len(points) == 1:
        return points[0] == point
    return any(on_segment(point, points[index], points[index + 1]) for index in range(len(points) - 1))


def open_end(element, others):
    """A wire whose one end meets nothing that stays: the rest of a branch beyond its junction."""
    parsed = parse_element(element)
    if parsed["via"] or len(parsed["points"]) != 2:
        return False
    ends = parsed["points"]
    met = [any(touches_point(other, parsed["layer"], end) for other in others) for end in ends]
    return not all(met)


def cut_branch(elements, pin_box, kept_boxes):
    """The wire from a moved pin back to the first junction: the pin's via, and then each element that
    touches one other element alone, until a junction or the landing of a pin that stays."""
    removed = [element for element in elements if landing(element, [pin_box])]
    if not removed:
        raise DefError(f"no via lands on the moved pin {pin_box}")
    wires = [element for element in elements if not parse_element(element)["patch"]]
    changed = True
    while changed:
        changed = False
        for element in wires:
            if element in removed or landing(element, kept_boxes):
                continue
            if not any(touches(element, gone) for gone in removed):
                continue
            others = [other for other in wires if other is not element and other not in removed
                      and touches(element, other)]
            if len(others) <= 1 or open_end(element, others):
                removed.append(element)
                changed = True
    # Patches go with the wire that they sit on.
    for element in elements:
        if parse_element(element)["patch"] and element not in removed:
            anchors = [other for other in wires if touches(element, other)]
            if anchors and all(anchor in removed for anchor in anchors):
                removed.append(element)
    return removed


# Default wire widths of the kit's routing layers, in DEF units (technology LEF). The clock trunks' rule
# keeps these widths and doubles the spacing.
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def special_statements(elements):
    """The shapes of regular routing elements as special wiring: each wire with its width and the half-width
    extension of regular wiring at both ends, each via on its layer, each patch as a short wire."""
    statements = []
    for element in elements:
        parsed = parse_element(element)
        layer, points = parsed["layer"], parsed["points"]
        width = WIDTHS.get(layer)
        if width is None:
            raise DefError(f"no width for layer {layer} in '{element}'")
        if parsed["patch"]:
            # A special wire's width must be even, so an odd patch grows by one unit.
            (x, y), (dx0, dy0, dx1, dy1) = points[0], parsed["patch"]
            if dx1 - dx0 >= dy1 - dy0:
                middle, across = y + (dy0 + dy1) // 2, dy1 - dy0 + (dy1 - dy0) % 2
                statements.append(f"{layer} {across} ( {x + dx0} {middle} 0 ) ( {x + dx1} {middle} 0 )")
            else:
                middle, across = x + (dx0 + dx1) // 2, dx1 - dx0 + (dx1 - dx0) % 2
                statements.append(f"{layer} {across} ( {middle} {y + dy0} 0 ) ( {middle} {y + dy1} 0 )")
            continue
        if len(points) >= 2:
            path = " ".join(f"( {x} {y} {width // 2} )" for x, y in points)
            statements.append(f"{layer} {width} {path}")
        if parsed["via"]:
            x, y = points[-1]
            statements.append(f"{layer} 0 ( {x} {y} ) {parsed['via']}")
    return statements


def hold_as_special(design, keep):
    """Every net but those of keep moves to the special nets, whose wires the router neither moves nor
    routes, and which it keeps clear of."""
    match = re.search(r"^SPECIALNETS (\d+) ;\s*$", design["before"], re.M)
    end = re.search(r"^END SPECIALNETS\s*$", design["before"], re.M)
    if not match or not end:
        raise DefError("no SPECIALNETS section before NETS")
    held = [net for net in design["nets"] if net["name"] not in keep]
    lines = []
    for net in held:
        statements = special_statements(net["elements"])
        # A special net takes no non-default rule; its wires are drawn at their widths all the same.
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", net["header"]).strip()
        lines.append(f"    - {net['name']} {header}".rstrip())
        if statements:
            lines.append("      + ROUTED " + "\n      NEW ".join(statements))
        lines.append("      ;")
    count = int(match.group(1)) + len(held)
    design["before"] = (design["before"][:match.start()] + f"SPECIALNETS {count} ;\n"
                        + design["before"][match.end():end.start()].lstrip("\n") + "\n".join(lines) + "\n"
                        + design["before"][end.start():])
    design["nets"] = [net for net in design["nets"] if net["name"] in keep]
    return len(held)


def pins_of(header):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])


def header_with_pins(header, pins):
    properties = header[header.find("+"):] if "+" in header else ""
    return " ".join([f"( {inst} {pin} )" for inst, pin in pins] + [properties]).strip()


# PREPARE
def prepare(args):
    """The routing input of one pass: signals (new clock sinks held back) or clocks (stubs)."""
    design = read_def(args.changed)
    clocks = json.load(open(args.clocks))
    nets = {net["name"]: net for net in design["nets"]}
    if args.stage == "clocks":
        # The clock pass sees the signal pass's routes and the cut clock nets without their branches.
        if not args.signals:
            raise DefError("the clock pass needs the signal pass's DEF (--signals)")
        for name, routed in {net["name"]: net for net in read_def(args.signals)["nets"]}.items():
            if name in nets:
                nets[name]["elements"] = routed["elements"]
        for cut in clocks["cut"]:
            net = nets[cut["net"]]
            branch = cut_branch(net["elements"], cut["pin_box"], cut["kept_boxes"])
            net["elements"] = [element for element in net["elements"] if element not in branch]
    saved = {}
    for gain in clocks["gain"]:
        net = nets.get(gain["net"])
        if net is None:
            raise DefError(f"{args.changed}: no net {gain['net']}")
        sinks = [tuple(sink) for sink in gain["sinks"]]
        if args.stage == "signals":
            # The clock net keeps its wire and loses its new sinks for this pass, so that it is not routed.
            net["header"] = header_with_pins(net["header"], [pin for pin in pins_of(net["header"]) if pin not in sinks])
            print(f"{gain['net']}: {len(sinks)} new sinks held back from the signal pass")
            continue
        part = driver_part(net["elements"], gain["driver_box"])
        saved[gain["net"]] = {"part": part}
        # Sinks whose landing lies on that part stay, so that the router sees them joined already.
        joined = [(inst, pin) for inst, pin, box in gain["pins"]
                  if [inst, pin] != gain["driver"] and (inst, pin) not in sinks
                  and any(landing(element, [box]) for element in part)]
        # The router keeps a clock net to the clock layers whatever range it is given, so in this pass the
        # net is routed as a signal; the merge gives it back its clock header.
        net["header"] = header_with_pins(net["header"], [tuple(gain["driver"])] + joined + sinks)
        net["header"] = net["header"].replace("+ USE CLOCK", "+ USE SIGNAL")
        net["elements"] = part
        print(f"{gain['net']}: the router sees the driver, {len(sinks)} new sinks and the {len(part)} "
              f"wire elements below V5 at the driver")
    if args.stage == "signals" and clocks["cut"]:
        for cut in clocks["cut"]:
            net = nets.get(cut["net"])
            if net is None:
                raise DefError(f"{args.changed}: no net {cut['net']}")
            branch = cut_branch(net["elements"], cut["pin_box"], cut["kept_boxes"])
            net["elements"] = [element for element in net["elements"] if element not in branch]
            print(f"{cut['net']}: cut at the moved pin, {len(branch)} wire elements of its branch removed")
    # The nets that this pass does not route become special wiring: the router keeps clear of them and
    # moves none of them.
    if args.stage == "clocks":
        keep = set(saved)
    else:
        keep = set(clocks["touched"]) - {gain["net"] for gain in clocks["gain"]} - {cut["net"] for cut in clocks["cut"]}
    held = hold_as_special(design, keep)
    print(f"{held} other nets held as special wiring for the {args.stage} pass")
    write_def(design, args.out)
    if args.stage == "clocks":
        json.dump(saved, open(args.state, "w"), indent=1)
    return 0


# MERGE
def merge(args):
    base = read_def(args.base)
    changed = read_def(args.changed)
    signal_nets = {net["name"]: net for net in read_def(args.signals)["nets"]}
    stub_nets = {net["name"]: net for net in read_def(args.stubs)["nets"]}
    saved = json.load(open(args.state))
    clocks = json.load(open(args.clocks))
    changed_nets = {net["name"]: net for net in changed["nets"]}
    faults = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(base["before"] + base["after"], name) != section(changed["before"] + changed["after"], name):
            faults.append(f"the {name} section differs from the base")

    # THE CHANGED LAYOUT
    # The changed DEF's nets, with the signal pass's routes of the touched signal nets, each cut clock net
    # without its moved pin's branch, and each clock net that gains sinks as its base wire and its stub.
    cuts = {cut["net"]: cut for cut in clocks["cut"]}
    for net in changed["nets"]:
        name = net["name"]
        if name in cuts:
            cut = cuts[name]
            branch = cut_branch(net["elements"], cut["pin_box"], cut["kept_boxes"])
            net["elements"] = [element for element in net["elements"] if element not in branch]
        elif name in saved:
            if name not in stub_nets:
                raise DefError(f"{args.stubs}: no net {name}")
            net["elements"] = stub_nets[name]["elements"]
        elif name in signal_nets:
            net["elements"] = signal_nets[name]["elements"]
    signal_keep = set(clocks["touched"]) - set(saved) - set(cuts)
    for name in sorted(set(signal_nets) - signal_keep):
        faults.append(f"the signal pass routed {name}, which is no touched signal net")
    for name in sorted(set(stub_nets) - set(saved)):
        faults.append(f"the clock pass routed {name}, which is no clock net that gains sinks")
    unrouted = [name for name in clocks["touched"] if name in changed_nets and name not in signal_nets
                and name not in saved and name not in cuts]
    if unrouted:
        faults.append(f"{len(unrouted)} touched nets are not in the signal pass, such as {unrouted[0]}")
    routed = changed

    base_nets = {net["name"]: net for net in base["nets"]}
    routed_nets = {net["name"]: net for net in routed["nets"]}
    cut_nets = set(cuts)
    rows = []
    for name, net in routed_nets.items():
        if name in saved:
            part = saved[name]["part"]
            stub = [element for element in net["elements"] if element not in part]
            # The router trims the cut-back wire where it ends under the removed upper wires. Those elements
            # come back from the base, and each must lie on layers that the stub leaves alone or join the
            # stub's metal on every layer that they share.
            # Those, and the elements that the router never saw, must keep clear of the stub on the layers
            # that they share, or join it.
            for element in base_nets[name]["elements"]:
                if element in net["elements"]:
                    continue
                for other in stub:
                    shared = element_layers(element) & element_layers(other)
                    if shared and near(element, other) and not touches(element, other):
                        faults.append(f"{name}: {element} of the base lies within {NEAR} of the stub's {other}")
            high = [element for element in stub if is_high(element)]
            if high:
                faults.append(f"{name}: the stub has {len(high)} elements on V5 or above, such as {high[0]}")
            net["header"] = changed_nets[name]["header"]
            restored = [element for element in base_nets[name]["elements"] if element not in stub]
            # A wire of the base that a stub wire covers on its track gives way to it, since the router
            # reads two overlapping wires of one net as a fault.
            kept = []
            for element in restored:
                cover = [other for other in stub if covers(other, element)]
                if cover:
                    continue
                partial = [other for other in stub if overlaps(other, element)]
                if partial:
                    faults.append(f"{name}: {element} of the base overlaps the stub's {partial[0]} in part")
                kept.append(element)
            net["elements"] = kept + stub
        old = base_nets.get(name)
        old_elements = set(old["elements"]) if old else set()
        new_elements = set(net["elements"])
        if old and old_elements == new_elements and old["header"] == net["header"]:
            continue
        removed, added = old_elements - new_elements, new_elements - old_elements
        layers = sorted(set().union(*[element_layers(element) for element in removed | added])) if removed | added else []
        if name in saved:
            kind = "clock net, stub added"
        elif name in cut_nets:
            kind = "clock net, cut at the moved pin"
            if added:
                faults.append(f"{name}: the cut clock net gained {len(added)} elements")
        elif old is None:
            kind = "new"
        elif name in clocks["touched"]:
            kind = "pins changed"
        else:
            kind = "neighbour moved by the router"
        if old and any(is_high(element) for element in old_elements) and name not in saved and (removed or added):
            if name in args.high_nets and name in signal_nets:
                kind = "pins changed, wires above M5 removed"
            else:
                faults.append(f"{name} has wires on V5 or above and was rerouted ({kind})")
        high_added = [element for element in added if is_high(element)]
        if high_added:
            faults.append(f"{name}: {len(high_added)} elements added on V5 or above, such as {high_added[0]}")
        rows.append((name, kind, len(removed), len(added), " ".join(layers)))
    for name in base_nets:
        if name not in routed_nets:
            if any(is_high(element) for element in base_nets[name]["elements"]):
                faults.append(f"{name} has wires on V5 or above and was removed")
            rows.append((name, "removed", len(base_nets[name]["elements"]), 0, ""))

    write_def(routed, args.out)
    with open(args.report, "w") as out:
        out.write(f"nets whose wires or pins differ from {args.base}\n")
        out.write(f"{'net':40s} {'change':34s} {'removed':>7s} {'added':>6s}  layers\n")
        for row in sorted(rows, key=lambda row: (row[1], row[0])):
            out.write(f"{row[0]:40s} {row[1]:34s} {row[2]:7d} {row[3]:6d}  {row[4]}\n")
        out.write(f"\n{len(rows)} nets changed\n")
        for fault in faults:
            out.write(f"FAIL {fault}\n")
        out.write("route edit: pass\n" if not faults else f"route edit: {len(faults)} faults\n")
    print(open(args.report).read())
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--stage", choices=("signals", "clocks"), required=True)
    first.add_argument("--changed", required=True)
    first.add_argument("--clocks", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--state")
    first.add_argument("--signals", help="the signal pass's DEF, for the clock pass")
    second = commands.add_parser("merge")
    second.add_argument("--base", required=True)
    second.add_argument("--changed", required=True)
    second.add_argument("--signals", required=True, help="the signal pass's DEF")
    second.add_argument("--stubs", required=True, help="the clock pass's DEF")
    second.add_argument("--clocks", required=True)
    second.add_argument("--state", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--high-nets", nargs="*", default=[],
                        help="touched signal nets whose wires on V5 and above may be removed")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else merge(args)
    except (DefError, OSError, ValueError, KeyError) as error:
        print(f"FAIL route edit: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
