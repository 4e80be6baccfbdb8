#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from own_report import CannotRun, Results, need_file

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
ROLE_NAME = re.compile(r"[a-z][a-z0-9]*$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "CORE FEEDTHRU", "ENDCAP")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
ROTATED = ("E", "W", "FE", "FW")
# A kind of finding prints this many lines and then one line with the rest, so that a flow that
# misses a rule in every group still gives a readable report.
LINES_A_KIND = 10


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.pins = {}                  # name -> [direction, use]

    def signal_pins(self, direction):
        return [name for name, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def clock_pins(self):
        return [name for name, (direction, use) in self.pins.items() if direction == "INPUT" and use == "CLOCK"]

    def kind(self):
        text = self.cell_class or ""
        if text == "CORE":
            return "logic"
        if text in ("CORE TIEHIGH", "CORE TIELOW"):
            return "tie"
        if text.startswith(PHYSICAL_CLASSES):
            return "physical"
        if text.startswith(MACRO_CLASSES):
            return "macro"
        raise CannotRun(f"LEF macro {self.name} has the class '{text}', which the check does not know")

    # One signal input, one output and no clock: buffers, inverters and delay cells.
    def is_repeater(self):
        return (self.kind() == "logic" and not self.clock_pins()
                and len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1)


def read_lef(path, masters):
    need_file(path, "LEF")
    macro = None
    pin = None
    in_obs = False
    in_properties = False
    found = 0                           # MACRO, LAYER and SITE statements
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if in_properties or key == "PROPERTYDEFINITIONS":
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if key == "MACRO":
                        macro = Master(words[1])
                        masters[macro.name] = macro
                    found += key in ("MACRO", "LAYER", "SITE")
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin[1][0] = words[1]
                    elif key == "USE":
                        pin[1][1] = words[1]
                    elif key == "END" and words[1:2] == [pin[0]]:
                        pin = None
                    continue
                if in_obs:
                    in_obs = words != ["END"]
                    continue
                if key == "CLASS":
                    macro.cell_class = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = (words[1], ["", "SIGNAL"])
                    macro.pins[words[1]] = pin[1]
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and words[1:2] == [macro.name]:
                    macro = None
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed LEF line: {line.strip()}")
    if macro is not None or in_properties:
        raise CannotRun(f"{path} ends inside {'MACRO ' + macro.name if macro else 'PROPERTYDEFINITIONS'}")
    if found == 0:
        raise CannotRun(f"{path} defines no MACRO, LAYER or SITE")


def master_of(masters, name, where):
    master = masters.get(name)
    if master is None:
        raise CannotRun(f"{where}: master {name} is in no LEF given")
    if master.cell_class is None or master.width is None:
        raise CannotRun(f"LEF macro {name} has no CLASS or no SIZE")
    return master


# GROUPS FILE
class Role:
    def __init__(self, name, master, kind):
        self.name = name
        self.master = master
        self.kind = kind                # tie, flop or gate


def read_groups(path, masters):
    need_file(path, "groups file")
    roles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 2 or not ROLE_NAME.match(fields[0]) or not fields[1]:
                raise CannotRun(f"{path}:{number}: unparsed line, where a line is 'role<TAB>master': {text}")
            name, master_name = fields
            if name in roles:
                raise CannotRun(f"{path}:{number}: role {name} is given twice")
            master = master_of(masters, master_name, f"{path}:{number}")
            if master.kind() == "tie":
                kind = "tie"
            elif master.clock_pins():
                kind = "flop"
                absent = [pin for pin in ("D", "SE", "SI") if pin not in master.signal_pins("INPUT")]
                if absent or len(master.clock_pins()) != 1 or len(master.signal_pins("OUTPUT")) != 1:
                    raise CannotRun(f"{path}:{number}: {master_name} is no scan flop with one clock and one output")
            elif master.kind() == "logic":
                kind = "gate"
            else:
                raise CannotRun(f"{path}:{number}: {master_name} is no logic cell")
            roles[name] = Role(name, master, kind)
    ties = [role for role in roles.values() if role.kind == "tie"]
    if len(ties) != 1 or len(ties[0].master.signal_pins("OUTPUT")) != 1:
        raise CannotRun(f"{path}: {len(ties)} tie roles, where a group has exactly one tie cell")
    if not any(role.kind == "flop" for role in roles.values()):
        raise CannotRun(f"{path}: no flop role")
    return roles


# DEF
class Cell:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, units):
        width, height = self.master.width, self.master.height
        if self.orient in ROTATED:
            width, height = height, width
        x0 = self.x / units
        y0 = self.y / units
        return x0, y0, x0 + width, y0 + height


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.cells = {}                 # standard cells, spares aside: name -> Cell
        self.spares = {}                # name -> Cell
        self.macros = {}                # name -> Cell
        self.counts = {"logic": 0, "tie": 0, "physical": 0, "macro": 0}
        self.components = 0
        self.ports = {}                 # name -> direction
        self.nets = {}                  # name -> [(instance or None, pin)]
        self.pin_net = {}               # (instance, pin) -> net
        self.sections = set()

    def component(self, name):
        return self.cells.get(name) or self.spares.get(name) or self.macros.get(name)


def statements(handle, path, first):
    words = []
    for line in handle:
        words += line.split()
        if words and words[-1].endswith(";"):
            if words[-1] != ";":
                words[-1] = words[-1][:-1]
                words.append(";")
            yield words
            words = []
        elif words[:1] == ["END"] and len(words) == 2:
            yield words
            words = []
    raise CannotRun(f"{path} ends inside its {first} section")


def read_components(handle, path, layout, masters):
    for words in statements(handle, path, "COMPONENTS"):
        if words[0] == "END":
            if words[1] != "COMPONENTS":
                raise CannotRun(f"{path}: END {words[1]} inside COMPONENTS")
            return
        if words[0] != "-" or len(words) < 4:
            raise CannotRun(f"{path}: unparsed component: {' '.join(words)[:160]}")
        layout.components += 1
        name = words[1]
        master = master_of(masters, words[2], f"{path}: component {name}")
        kind = master.kind()
        spare = name.startswith("spare_")
        if not spare and kind == "physical":
            layout.counts[kind] += 1
            continue
        status, x, y, orient = "UNPLACED", None, None, None
        for index in range(3, len(words)):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}: unparsed placement of {name}: {' '.join(words)[:160]}")
                break
        cell = Cell(name, master, status, x, y, orient)
        if spare:
            layout.spares[name] = cell
        elif kind == "macro":
            layout.counts[kind] += 1
            layout.macros[name] = cell
        else:
            layout.counts[kind] += 1
            layout.cells[name] = cell


def read_pins(handle, path, layout):
    for words in statements(handle, path, "PINS"):
        if words[0] == "END":
            if words[1] != "PINS":
                raise CannotRun(f"{path}: END {words[1]} inside PINS")
            return
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed pin: {' '.join(words)[:160]}")
        direction = "INPUT"
        for index, word in enumerate(words):
            if word == "DIRECTION" and index + 1 < len(words):
                direction = words[index + 1]
        layout.ports[words[1]] = direction


# Only the connections of a net are kept. Its routing follows the first '+' and runs to the ';' that ends
# the statement, so those lines are passed over without being split, which keeps a routed top fast.
def read_nets(handle, path, layout):
    net = None
    skipping = False
    for line in handle:
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            elif line.lstrip().startswith("- "):
                raise CannotRun(f"{path}: net {net} has no ';' before the next net")
            continue
        words = line.split()
        if not words:
            continue
        index = 0
        if net is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise CannotRun(f"{path}: END {' '.join(words[1:])} inside NETS")
                return
            if words[0] != "-" or len(words) < 2:
                raise CannotRun(f"{path}: unparsed line in NETS: {line.strip()[:160]}")
            net = words[1]
            if net in layout.nets:
                raise CannotRun(f"{path}: net {net} is given twice")
            layout.nets[net] = []
            index = 2
        connections = layout.nets[net]
        while index < len(words):
            word = words[index]
            if word == "(":
                # ( instance pin ), or ( instance pin + SYNTHESIZED )
                close = index + 3
                if words[close:close + 1] == ["+"] and words[close + 2:close + 3] == [")"]:
                    close += 2
                if words[close:close + 1] != [")"] or "(" in words[index + 1:close] or ")" in words[index + 1:close]:
                    raise CannotRun(f"{path}: unparsed connection of net {net}: {line.strip()[:160]}")
                instance, pin = words[index + 1], words[index + 2]
                if instance == "*":
                    raise CannotRun(f"{path}: net {net} connects '* {pin}', which the check does not expand")
                if instance == "PIN":
                    connections.append((None, pin))
                else:
                    connections.append((instance, pin))
                    layout.pin_net[(instance, pin)] = net
                index = close + 1
            elif word == "+":
                skipping = not words[-1].endswith(";")
                net = None
                break
            elif word == ";":
                net = None
                break
            else:
                raise CannotRun(f"{path}: unparsed word '{word}' in net {net}: {line.strip()[:160]}")
    raise CannotRun(f"{path} ends inside its NETS section")


def read_def(path, masters):
    need_file(path, "DEF")
    layout = Layout()
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif key == "UNITS" and len(words) >= 4:
                try:
                    layout.units = int(words[3])
                except ValueError:
                    raise CannotRun(f"{path}: unparsed UNITS line: {line.strip()}")
            elif key in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                if layout.units is None:
                    raise CannotRun(f"{path}: {key} before UNITS")
                try:
                    declared[key] = int(words[1])
                except ValueError:
                    raise CannotRun(f"{path}: unparsed line: {line.strip()}")
                if key == "COMPONENTS":
                    read_components(handle, path, layout, masters)
                elif key == "PINS":
                    read_pins(handle, path, layout)
                else:
                    read_nets(handle, path, layout)
                layout.sections.add(key)
            elif key in ("SPECIALNETS", "VIAS", "GROUPS", "REGIONS", "BLOCKAGES", "FILLS", "NONDEFAULTRULES",
                         "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS"):
                for skipped in handle:
                    if skipped.split()[:2] == ["END", key]:
                        break
                else:
                    raise CannotRun(f"{path} ends inside its {key} section")
            elif key == "END" and words[1:2] == ["DESIGN"]:
                layout.sections.add("END DESIGN")
                break
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in layout.sections:
            raise CannotRun(f"{path} has no {section} section")
    if "END DESIGN" not in layout.sections:
        raise CannotRun(f"{path} ends before END DESIGN")
    counted = {"COMPONENTS": layout.components, "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for section, count in counted.items():
        if count != declared[section]:
            raise CannotRun(f"{path}: {section} declares {declared[section]} entries and holds {count}")
    return layout


# NET QUERIES
def drivers(layout, net):
    found = []
    for instance, pin in layout.nets[net]:
        if instance is None:
            if layout.ports.get(pin) == "INPUT":
                found.append(("port", pin, None))
        else:
            cell = layout.component(instance)
            if cell is not None and cell.master.pins.get(pin, ["", ""])[0] == "OUTPUT":
                found.append(("cell", instance, cell))
    return found


# Every pin that a net reaches through buffers and inverters, its own pins aside.
def reached(layout, net, own):
    found = []
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for instance, pin in layout.nets[current]:
            if (instance, pin) == own:
                continue
            if instance is None:
                if layout.ports.get(pin) != "INPUT":
                    found.append(f"port {pin}")
                continue
            cell = layout.component(instance)
            if cell is None or cell.master.pins.get(pin, ["", ""])[0] != "INPUT":
                continue
            if cell.master.is_repeater() and not instance.startswith("spare_"):
                output = layout.pin_net.get((instance, cell.master.signal_pins("OUTPUT")[0]))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append(output)
                    continue
            found.append(f"{instance}/{pin}")
    return found


# CHECK
class Findings:
    def __init__(self, results, level):
        self.results = results
        self.level = level
        self.kinds = {}

    def add(self, kind, text, target):
        self.kinds.setdefault(kind, ([], target))[0].append(text)

    def report(self):
        for kind, (texts, target) in self.kinds.items():
            for text in texts[:LINES_A_KIND]:
                self.results.line(False, self.level, text, target)
            if len(texts) > LINES_A_KIND:
                self.results.line(False, self.level, f"{len(texts) - LINES_A_KIND} more findings like the last", target)
        return bool(self.kinds)


def check_group(findings, layout, roles, group, members, used):
    tie_role = next(role for role in roles.values() if role.kind == "tie")
    tie_net = None
    for name in sorted(roles):
        role = roles[name]
        cell = members.get(name)
        if cell is None:
            findings.add("role", f"group {group} has no {name} ({role.master.name})",
                         "every role of the groups file in every group")
            continue
        if cell.master is not role.master:
            findings.add("master", f"{cell.name} is {cell.master.name}, where the groups file gives {role.master.name}",
                         "each spare of its role's master")
            members[name] = None
        if cell.status != "FIXED":
            findings.add("fixed", f"{cell.name} is {cell.status}, not FIXED", "every spare cell FIXED")
    tie = members.get(tie_role.name)
    if tie is not None:
        output = tie.master.signal_pins("OUTPUT")[0]
        tie_net = layout.pin_net.get((tie.name, output))
        if tie_net is None:
            findings.add("tie", f"{tie.name} {output} is on no net", "the tie cell driving every data input of its group")

    for name in sorted(roles):
        role = roles[name]
        cell = members.get(name)
        if cell is None or role.kind == "tie" or cell.name in used:
            continue
        master = cell.master
        inputs = ["D"] if role.kind == "flop" else master.signal_pins("INPUT")
        for pin in inputs:
            net = layout.pin_net.get((cell.name, pin))
            if tie_net is not None and net != tie_net:
                where = f"on net {net}" if net else "on no net"
                findings.add("tied", f"{cell.name} {pin} is {where}, not on the tie net {tie_net} of group {group}",
                             "every data input of a group on its tie cell's net")
        if role.kind == "gate":
            for pin in master.signal_pins("OUTPUT"):
                net = layout.pin_net.get((cell.name, pin))
                if net is not None and len(layout.nets[net]) > 1:
                    others = counted(len(layout.nets[net]) - 1, "other pin")
                    findings.add("open", f"{cell.name} {pin} drives {others} on net {net}",
                                 "every spare gate's output open")
        else:
            check_flop(findings, layout, cell)


def check_flop(findings, layout, cell):
    clock = cell.master.clock_pins()[0]
    net = layout.pin_net.get((cell.name, clock))
    target = "the flop clock on a clock tree leaf (buffer or inverter)"
    if net is None:
        findings.add("clock", f"{cell.name} {clock} is on no net", target)
    else:
        sources = drivers(layout, net)
        if not sources:
            findings.add("clock", f"{cell.name} {clock} is on net {net}, which has no driver", target)
        for kind, name, source in sources:
            if kind == "port":
                findings.add("clock", f"{cell.name} {clock} is on the port {name} directly, not on a clock tree leaf",
                             target)
            elif not source.master.is_repeater():
                findings.add("clock", f"{cell.name} {clock} is driven by {name} ({source.master.name}), "
                              "which is no buffer or inverter", target)

    for pin in ("SE", "SI"):
        net = layout.pin_net.get((cell.name, pin))
        target = "the flop on a scan chain (SE and SI driven, QN reaching another pin)"
        if net is None:
            findings.add("chain", f"{cell.name} {pin} is on no net, so the flop is on no scan chain", target)
            continue
        if not drivers(layout, net):
            findings.add("chain", f"{cell.name} {pin} is on net {net}, which has no driver", target)

    output = cell.master.signal_pins("OUTPUT")[0]
    net = layout.pin_net.get((cell.name, output))
    if net is None or not reached(layout, net, (cell.name, output)):
        where = f"net {net}" if net else "no net"
        findings.add("chain", f"{cell.name} {output} is on {where}, which reaches no other pin, so the chain stops at "
                     "this flop", "the flop on a scan chain (SE and SI driven, QN reaching another pin)")


def read_used(path):
    """Spare instances that a change list wires into the logic (instance, pin and net a line, tab-separated,
    # for comments)."""
    need_file(path, "change list")
    used = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise CannotRun(f"{path}:{number}: not instance, pin and net")
        # A spare whose scan input alone moves, as a chain is rejoined around a used flop, stays a spare.
        if SPARE_NAME.match(fields[0]) and fields[1] not in ("SI", "SE"):
            used.add(fields[0])
    return used


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def check(results, arguments):
    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    roles = read_groups(arguments.groups, masters)
    layout = read_def(arguments.def_path, masters)
    used = read_used(arguments.used) if arguments.used else set()
    level = arguments.level
    findings = Findings(results, level)

    standard = layout.counts["logic"] + layout.counts["tie"]
    results.info(f"{level}: {arguments.def_path}: {layout.components} components, {standard} standard cells "
                 f"(LEF class CORE, {layout.counts['tie']} tie cells among them), {len(layout.spares)} spare cells, "
                 f"{layout.counts['physical']} fill, decap and tap cells and {layout.counts['macro']} macros not counted")
    if standard == 0:
        raise CannotRun(f"{arguments.def_path} has no standard cell")

    # USED SPARES
    # Spares that a metal change has wired into the logic keep their master and place, and leave the other
    # spare rules. Each must be a spare of the layout.
    for name in sorted(used):
        if name not in layout.spares:
            findings.add("used", f"the change list uses {name}, which is no spare cell of {arguments.def_path}",
                         "every used spare a spare cell of the layout")
    if used:
        results.info(f"{level}: {counted(len(used), 'spare cell')} used by the change list {arguments.used}: "
                     f"{', '.join(sorted(used))}")

    # GROUPS
    groups = {}
    for name, cell in layout.spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in roles or (match.group(1) != "0" and match.group(1).startswith("0")):
            findings.add("name", f"{name} is not named spare_<group>_<role> with a role of {arguments.groups}",
                         "spare cells named spare_<group>_<role>")
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = cell
    if not layout.spares:
        findings.add("none", f"no spare cells (no component named spare_*) among {standard} standard cells",
                     f"{arguments.min_pct:g} to {arguments.max_pct:g} % of the standard cells in groups of {len(roles)}")

    boxes = {}
    for group in sorted(groups):
        members = groups[group]
        check_group(findings, layout, roles, group, dict(members), used)
        placed = [cell.box(layout.units) for cell in members.values() if cell.x is not None]
        if not placed:
            continue
        box = (min(b[0] for b in placed), min(b[1] for b in placed), max(b[2] for b in placed), max(b[3] for b in placed))
        boxes[group] = (box, len(members))
        width, height = box[2] - box[0], box[3] - box[1]
        if max(width, height) > arguments.span_um:
            findings.add("span", f"group {group} spans {width:.2f} x {height:.2f} um", f"each group within a "
                         f"{arguments.span_um:g} um square")

    # SHARE
    # Used spares count as logic, not as spares.
    free = len([name for name in layout.spares if name not in used])
    share = 100.0 * free / standard
    if layout.spares and not arguments.min_pct <= share <= arguments.max_pct:
        findings.add("share", f"{free} spare cells are {share:.2f} % of {standard} standard cells",
                     f"{arguments.min_pct:g} to {arguments.max_pct:g} %")

    # REACH
    unplaced = [cell.name for cell in layout.cells.values() if cell.x is None]
    if unplaced:
        findings.add("unplaced", f"{counted(len(unplaced), 'standard cell')} not placed ({unplaced[0]} first), so the "
                     "reach is unknown", "every standard cell placed")
    farthest, farthest_cell, beyond = 0.0, "-", 0
    if boxes:
        group_boxes = [box for box, _ in boxes.values()]
        for cell in layout.cells.values():
            if cell.x is None:
                continue
            x0, y0, x1, y1 = cell.box(layout.units)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            nearest = math.inf
            for box in group_boxes:
                distance = distance_to_box(x, y, box)
                # A cell that is nearer than the farthest so far and within reach can change neither figure.
                if distance < nearest:
                    nearest = distance
                    if nearest <= min(farthest, arguments.reach_um):
                        break
            if nearest > arguments.reach_um:
                beyond += 1
            if nearest > farthest:
                farthest, farthest_cell = nearest, cell.name
        if beyond:
            findings.add("reach", f"{counted(beyond, 'standard cell')} beyond {arguments.reach_um:g} um of every group, "
                         f"the farthest {farthest:.1f} um ({farthest_cell})",
                         f"every standard cell within {arguments.reach_um:g} um of a group")

    if arguments.list:
        write_list(arguments.list, level, boxes)
    if findings.report():
        return
    figure = (f"{counted(len(groups), 'group')}, {free} free cells ({share:.2f} % of {standard} standard cells"
              f"{f', {len(used)} more used' if used else ''}), "
              f"farthest cell {farthest:.1f} um ({farthest_cell})")
    results.line(True, level, figure, f"{arguments.min_pct:g} to {arguments.max_pct:g} %, every standard cell within "
                 f"{arguments.reach_um:g} um of a group")


def write_list(path, level, boxes):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write(f"spare cell groups of {level}, lower left corner and size in um\n")
        report.write(f"{'group':>5} {'x':>9} {'y':>9} {'width':>7} {'height':>7} {'cells':>5}\n")
        for group in sorted(boxes):
            (x0, y0, x1, y1), cells = boxes[group]
            report.write(f"{group:>5} {x0:9.3f} {y0:9.3f} {x1 - x0:7.3f} {y1 - y0:7.3f} {cells:>5}\n")


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a level's final DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="role<TAB>master lines of one group")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach-um", type=float, default=30.0)
    parser.add_argument("--span-um", type=float, default=15.0, help="largest side of a group's box")
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=2.0)
    parser.add_argument("--list", help="table of the groups")
    parser.add_argument("--used", help="change list whose spare instances are in use")
    arguments = parser.parse_args()
    if arguments.list and os.path.exists(arguments.list):
        os.remove(arguments.list)
    results = Results("spare cells")
    try:
        check(results, arguments)
    except CannotRun as error:
        results.line(False, arguments.level, f"cannot run: {error}", "every input present and read")
    sys.exit(results.finish())


if __name__ == "__main__":
    main()
