#!/usr/bin/env python3
"""The APB clock leaf's stub in the changed top: its length and layers, and its least spacing to the
neighbouring wires on each layer, against the default spacing and the clock rule's.

The stub is every wire and via of the net in the changed DEF that the same net does not have in release
1.2's DEF. Wires are drawn from the DEF's centre lines at the layer's default width with half-width ends,
and vias by their cut layer's landing pads as found in the GDS (the shapes of the layer that touch the
stub). Neighbours are the GDS shapes of the same layer that do not touch the net's own shapes there. The
nets that carry the clock rule (NONDEFAULTRULE in the DEF) are drawn from their own routes too, so that the
least spacing to a wire under the rule is given on its own. A figure that cannot be found fails the run.
"""
import argparse
import re
import sys

import pya

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
LABEL = "APB clock stub"


class CannotRun(Exception):
    pass


def lef_layers(path):
    """Default width and least spacing of each routing layer, in um."""
    widths, spacings, layer = {}, {}, None
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer:
            layer = None
        elif layer in LAYERS and len(fields) >= 2 and fields[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(fields[1])
        elif layer in LAYERS and len(fields) >= 3 and fields[0] == "SPACING" and fields[2] == ";":
            spacings.setdefault(layer, float(fields[1]))
    for layer in LAYERS:
        if layer not in widths or layer not in spacings:
            raise CannotRun(f"{path}: no width or spacing for {layer}")
    return widths, spacings


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_nets(path, wanted):
    """Route elements of the nets in `wanted` (and the names of the nets with a non-default rule, with
    theirs): name -> list of ("wire", layer, x0, y0, x1, y1) or ("via", layer, x, y, name); plus units and
    the rules' widths and spacings."""
    units = None
    rules = {}
    nets = {}
    ruled = set()
    section = None
    current = None
    text = []
    rule = None

    def finish(name, body):
        elements = []
        if "+ ROUTED" not in body and "+ FIXED" not in body:
            nets[name] = elements
            return
        routed = re.split(r"\+\s*(?:ROUTED|FIXED)", body, maxsplit=1)[1]
        routed = re.split(r"\+\s*(?!ROUTED|FIXED)[A-Z]+", routed)[0]
        for part in re.split(r"\bNEW\b", routed):
            tokens = part.replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            rest = " ".join(tokens[1:])
            if "RECT" in rest:
                continue  # patch of a few nm on a pin: its shape is in the GDS
            points = POINT.findall(rest)
            tail = POINT.sub(" ", rest).split()
            if not points:
                raise CannotRun(f"{path}: net {name}: unparsed route element '{part.strip()}'")
            coords = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                coords.append(last)
            for first, second in zip(coords, coords[1:]):
                elements.append(("wire", layer, first[0], first[1], second[0], second[1]))
            for token in tail:
                elements.append(("via", layer, coords[-1][0], coords[-1][1], token))
        nets[name] = elements

    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("NONDEFAULTRULES"):
                section = "rules"
            elif stripped.startswith("NETS") and not stripped.startswith("NETS_"):
                section = "nets"
            continue
        if section == "rules":
            if stripped.startswith("END NONDEFAULTRULES"):
                section = None
            elif stripped.startswith("- "):
                rule = stripped.split()[1]
                rules[rule] = {}
            elif stripped.startswith("+ LAYER") and rule:
                fields = stripped.split()
                rules[rule][fields[2]] = (int(fields[4]), int(fields[6]))
            continue
        if section == "nets":
            if stripped.startswith("END NETS"):
                break
            if current is None:
                if not stripped.startswith("- "):
                    continue
                current = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                ndr = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
                if ndr:
                    ruled.add((current, ndr.group(1)))
                if current in wanted or ndr:
                    finish(current, body)
                current = None
    if units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    for name in wanted:
        if name not in nets:
            raise CannotRun(f"{path}: no net {name}")
    return units, rules, nets, ruled


def wire_boxes(elements, layer, width, scale):
    """Boxes in GDS units of a layer's wires, from DEF centre lines (DEF units times scale) and a width in
    GDS units."""
    half = width // 2
    boxes = []
    for element in elements:
        if element[0] != "wire" or element[1] != layer:
            continue
        x0, y0, x1, y1 = (value * scale for value in element[2:6])
        boxes.append(pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="changed_def", required=True, help="the changed top's DEF")
    parser.add_argument("--base-def", required=True, help="release 1.2's DEF")
    parser.add_argument("--gds", required=True, help="the changed top's GDS")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reach", type=float, default=0.2, help="how far to look for a neighbour, in um")
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []
    try:
        widths, spacings = lef_layers(args.tech_lef)
        units, rules, changed, ruled = def_nets(args.changed_def, {args.net})
        base_units, _, base, _ = def_nets(args.base_def, {args.net})
        if base_units != units:
            raise CannotRun("the two DEFs have different units")
        if not ruled:
            raise CannotRun(f"{args.changed_def}: no net carries a non-default rule")
        base_elements = set(base[args.net])
        stub = [element for element in changed[args.net] if element not in base_elements]
        removed = [element for element in base[args.net] if element not in set(changed[args.net])]
        if not stub:
            raise CannotRun(f"{args.net}: no element that release 1.2's DEF does not have")
        layout = pya.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise CannotRun(f"{args.gds}: {len(layout.top_cells())} top cells")
        top = layout.top_cell()
        scale = round(1.0 / (layout.dbu * units))
        if scale < 1 or abs(scale * layout.dbu * units - 1.0) > 1e-9:
            raise CannotRun(f"GDS unit {layout.dbu} um is no whole fraction of the DEF's 1/{units} um")
    except (CannotRun, OSError) as error:
        print(f"FAIL {LABEL}: cannot run: {error}")
        return 2

    um = 1.0 / units      # DEF units
    gum = layout.dbu      # GDS units
    layers = sorted({element[1] for element in stub if element[0] == "wire"}, key=lambda name: list(LAYERS).index(name))
    vias = sorted({element[4] for element in stub if element[0] == "via"})
    lengths = {}
    for element in stub:
        if element[0] == "wire":
            lengths[element[1]] = lengths.get(element[1], 0) + abs(element[4] - element[2]) + abs(element[5] - element[3])
    total = sum(lengths.values())
    lines.append(f"net {args.net}: {len(stub)} route elements added by the change, {len(removed)} removed")
    lines.append(f"stub length {total * um:.3f} um: " +
                 ", ".join(f"{layer} {lengths[layer] * um:.3f} um" for layer in layers) +
                 f"; vias {' '.join(vias) if vias else 'none'}")
    rule_names = sorted({rule for _, rule in ruled})
    lines.append(f"nets under a non-default rule: {len(ruled)} ({', '.join(rule_names)})")
    failures = []
    worst = None
    for layer in layers:
        if layer not in LAYERS:
            failures.append(f"{layer}: not a layer that this script reads")
            continue
        width = round(widths[layer] / gum)
        stub_region = pya.Region(wire_boxes(stub, layer, width, scale))
        area = stub_region.bbox().enlarged(round(args.reach / gum) * 2)
        index = layout.find_layer(pya.LayerInfo(*LAYERS[layer]))
        if index is None:
            failures.append(f"{layer}: not in {args.gds}")
            continue
        shapes = pya.Region(top.begin_shapes_rec_touching(index, area)).merged()
        # the net's own shapes on the layer: those that touch the stub's wires, with its via pads
        own = shapes.interacting(stub_region)
        if own.is_empty():
            failures.append(f"{layer}: the GDS has no shape under the stub's wires")
            continue
        others = shapes.not_interacting(stub_region)
        near = own & stub_region.sized(round(0.05 / gum))
        reach = round(args.reach / gum)
        pairs = near.separation_check(others, reach, False, pya.Region.Euclidian)
        if pairs.is_empty():
            lines.append(f"{layer}: no other shape within {args.reach:.3f} um of the stub")
            continue
        least = min(pair.distance() for pair in pairs.each())
        rule_spacing = None
        for _, rule in ruled:
            if layer in rules.get(rule, {}):
                rule_spacing = rules[rule][layer][1] * scale
        if rule_spacing is None:
            failures.append(f"{layer}: no clock rule spacing in the DEF")
            continue
        close = [pair for pair in pairs.each() if pair.distance() < rule_spacing]
        run_length = sum(min(pair.first.length(), pair.second.length()) for pair in close)
        # the nearest wire of a net under the clock rule
        ruled_boxes = []
        for name, rule in ruled:
            if name == args.net:
                continue
            rule_width = rules[rule][layer][0] * scale if layer in rules[rule] else width
            ruled_boxes += [box for box in wire_boxes(changed.get(name, []), layer, rule_width, scale)
                            if box.overlaps(area)]
        if ruled_boxes:
            ruled_pairs = near.separation_check(pya.Region(ruled_boxes), reach, False, pya.Region.Euclidian)
            ruled_least = min((pair.distance() for pair in ruled_pairs.each()), default=None)
        else:
            ruled_least = None
        ruled_text = (f"{ruled_least * gum * 1000:.0f} nm" if ruled_least is not None
                      else f"none within {args.reach:.3f} um")
        lines.append(f"{layer}: least spacing to a neighbouring shape {least * gum * 1000:.0f} nm, against the default "
                     f"{spacings[layer] * 1000:.0f} nm and the clock rule's {rule_spacing * gum * 1000:.0f} nm; "
                     f"{len(close)} edge pairs closer than the clock rule over {run_length * gum:.3f} um; nearest wire "
                     f"of a net under the clock rule: {ruled_text}")
        if least < round(spacings[layer] / gum):
            failures.append(f"{layer}: {least * gum * 1000:.0f} nm is under the default spacing")
        worst = least if worst is None else min(worst, least)
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL {LABEL}: {len(failures)} problems")
        return 1
    print(f"PASS {LABEL}: measured on {', '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
